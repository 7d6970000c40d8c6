// Stand-in for the SRAM macro in the equivalence proofs. The proof script
// makes macro_read_word and macro_unknown_word inputs of the top, shared by
// both designs, and the other macro_* wires outputs, on which the two designs
// are compared: the address in every cycle, the write enable, and the write
// data while writing. Equal writes keep both memories equal, so a read gives
// both designs the same word. After an edge with the chip enable low the read
// port gives the other input, as the macro's output is unknown then, so a read
// that one design makes and the other doesn't gives them unrelated words.

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] macro_read_word;
  logic [38:0] macro_unknown_word;
  logic        enabled;
  logic [10:0] macro_address;
  logic        macro_write;
  logic [38:0] macro_write_data;

  always_ff @(posedge clk) begin
    enabled <= ce_in;
  end

  assign rd_out = enabled ? macro_read_word : macro_unknown_word;

  assign macro_address = addr_in;
  assign macro_write = ce_in & we_in;
  assign macro_write_data = ce_in & we_in ? wd_in : 39'd0;

endmodule
