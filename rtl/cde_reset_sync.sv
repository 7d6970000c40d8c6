// Reset synchronizer: asynchronous assertion, release after two flops

module cde_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // the tester drives the reset pin straight in shift mode
  assign reset_n_out = scan_mode ? reset_n_in : stages[1];

endmodule
