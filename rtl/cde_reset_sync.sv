// Reset synchronizer. The pin clears the two capture flops at once; their
// output is then retimed by two plain flops, so that the domain's registers,
// handshakes and clock gates see the reset assert and release on a clock edge,
// on a timed path. Only the AXI outputs use the early copy, which falls with
// the pin.

module cde_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_early,
  output logic reset_n_out
);

  logic [1:0] stages;
  logic [1:0] aligned;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    aligned <= {aligned[0], stages[1]};
  end

  // the tester drives the reset pin straight in scan mode
  assign reset_n_early = scan_mode ? reset_n_in : stages[1];
  assign reset_n_out = scan_mode ? reset_n_in : aligned[1];

endmodule
