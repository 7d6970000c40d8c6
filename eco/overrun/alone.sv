// The logic that the OVERRUN patch adds to release 1.3, as a block of its own,
// from which the metal fix is mapped onto spare cells (make SPARES=1
// revision1-alone). Inputs are nets that the 1.3 netlist already has.

module cde_overrun_alone (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic start_port,
  input  logic enable,
  input  logic busy,
  input  logic frame_end,
  input  logic status_clear,
  input  logic request_data_11,
  input  logic is_status,
  output logic overrun_event,
  output logic overrun,
  output logic read_term
);

  // status_clear is execute & request_clear & ~request_bin[3], the clear
  // condition that the other three sticky bits share
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overrun_event <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun_event <= start_port & enable & busy & ~frame_end;
      overrun <= (overrun & ~(status_clear & request_data_11)) | overrun_event;
    end
  end

  assign read_term = is_status & overrun;

endmodule
