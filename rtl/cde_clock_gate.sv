// Clock gate around the ASAP7 integrated clock gating cell

module cde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic hold,
  input  logic test_enable,
  output logic gated_clk
);

  // held open in reset, so that synchronous resets reach every gated flop
  logic open;

  assign open = enable | hold;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
