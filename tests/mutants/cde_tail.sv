// The column inverse FFT, the output corner turn and the output stage, as in
// cde_engine, on one gated clock, for the equivalence proof of mutant 91

module cde_tail (
  input  logic        clk,
  input  logic        run,
  input  logic [5:0]  scale,
  input  logic [11:0] overlap,
  input  logic        in_first,
  input  logic        in_live,
  input  logic [35:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [19:0] out_sample,
  output logic        ifft_sat,
  output logic        output_sat
);

  logic        ifft_first;
  logic        ifft_live;
  logic [35:0] ifft_data;
  logic        ct3_first;
  logic        ct3_live;
  logic [35:0] ct3_data;

  cde_fft64 #(
    .INVERSE  (1),
    .ROTATORS (1)
  ) u_ifft_col (
    .clk       (clk),
    .run       (run),
    .scale     (scale),
    .in_first  (in_first),
    .in_live   (in_live),
    .in_data   (in_data),
    .out_first (ifft_first),
    .out_live  (ifft_live),
    .out_data  (ifft_data),
    .sat       (ifft_sat)
  );

  cde_corner_turn u_ct3 (
    .clk       (clk),
    .run       (run),
    .in_first  (ifft_first),
    .in_live   (ifft_live),
    .in_data   (ifft_data),
    .out_first (ct3_first),
    .out_live  (ct3_live),
    .out_data  (ct3_data)
  );

  cde_output_stage u_output (
    .clk        (clk),
    .run        (run),
    .overlap    (overlap),
    .in_first   (ct3_first),
    .in_live    (ct3_live),
    .in_data    (ct3_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_sample (out_sample),
    .sat        (output_sat)
  );

endmodule
