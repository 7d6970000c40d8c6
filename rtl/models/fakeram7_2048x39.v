// Behavioural model of the kit's 2048x39 single-port SRAM macro

module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input [10:0] addr_in;
  input we_in;
  input [38:0] wd_in;
  input clk;
  input ce_in;

  reg [38:0] memory [0:2047];

  // A write replaces the word and the read port returns the old word, as
  // the macro does. The kit's own model ORs the new word into the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
