// Clock gating cell for the four-state reset check

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // An unknown enable passes no edge, so that no flop behind the gate takes
  // its reset from an unknown clock pulse. The cell itself may pass none.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
