// 64-point FFT as a single-path delay feedback pipeline, one sample per cycle.
// The forward transform (decimation in frequency) takes a row in natural order
// and runs the butterfly delays 32 down to 1, the inverse (decimation in time)
// takes bit-reversed order and runs them 1 up to 32, with the conjugate factor
// in front of each butterfly. ROTATORS = 1 is radix-2^3 with one general rotator,
// ROTATORS = 2 is radix-2^2 with two.

module cde_fft64 #(
  parameter bit INVERSE = 0,
  parameter int ROTATORS = 1
) (
  input  logic        clk,
  input  logic        run,
  input  logic [5:0]  scale,
  input  logic        in_first,
  input  logic        in_live,
  input  logic [35:0] in_data,
  output logic        out_first,
  output logic        out_live,
  output logic [35:0] out_data,
  output logic        sat
);

  // stream between elements: even nodes enter a butterfly, odd nodes a factor
  logic        first [12];
  logic        live [12];
  logic [35:0] data [12];
  logic [10:0] element_sat;

  // input flops
  always_ff @(posedge clk) begin
    if (!run) begin
      first[0] <= 1'b0;
      live[0] <= 1'b0;
    end else begin
      first[0] <= in_first;
      live[0] <= in_live;
    end
  end

  always_ff @(posedge clk) begin
    data[0] <= in_data;
  end

  for (genvar k = 0; k < 6; k++) begin : g_stage
    cde_sdf_butterfly #(
      .HALF_BIT(INVERSE ? k : 5 - k)
    ) u_butterfly (
      .clk(clk),
      .run(run),
      .scale(scale[k]),
      .in_first(first[2*k]),
      .in_live(live[2*k]),
      .in_data(data[2*k]),
      .out_first(first[2*k+1]),
      .out_live(live[2*k+1]),
      .out_data(data[2*k+1]),
      .sat(element_sat[2*k])
    );

    // factor of forward stage k, or the conjugate of stage 4 - k in front of the next inverse butterfly
    if (k < 5) begin : g_factor
      localparam int FACTOR = INVERSE ? 4 - k : k;
      localparam bit QUARTER_TURN = (FACTOR == 0) || (ROTATORS == 1 ? FACTOR == 3 : FACTOR != 1 && FACTOR != 3);
      localparam bit W8_CONSTANT = (ROTATORS == 1) && (FACTOR == 1 || FACTOR == 4);

      if (QUARTER_TURN) begin : g_quarter
        cde_j_multiplier #(
          .CONJUGATE(INVERSE),
          .STAGE(FACTOR)
        ) u_multiplier (
          .clk(clk),
          .run(run),
          .in_first(first[2*k+1]),
          .in_live(live[2*k+1]),
          .in_data(data[2*k+1]),
          .out_first(first[2*k+2]),
          .out_live(live[2*k+2]),
          .out_data(data[2*k+2]),
          .sat(element_sat[2*k+1])
        );
      end else if (W8_CONSTANT) begin : g_w8
        cde_w8_multiplier #(
          .CONJUGATE(INVERSE),
          .STAGE(FACTOR)
        ) u_multiplier (
          .clk(clk),
          .run(run),
          .in_first(first[2*k+1]),
          .in_live(live[2*k+1]),
          .in_data(data[2*k+1]),
          .out_first(first[2*k+2]),
          .out_live(live[2*k+2]),
          .out_data(data[2*k+2]),
          .sat(element_sat[2*k+1])
        );
      end else begin : g_general
        cde_rotator #(
          .CONJUGATE(INVERSE),
          .STAGE(FACTOR)
        ) u_rotator (
          .clk(clk),
          .run(run),
          .in_first(first[2*k+1]),
          .in_live(live[2*k+1]),
          .in_data(data[2*k+1]),
          .out_first(first[2*k+2]),
          .out_live(live[2*k+2]),
          .out_data(data[2*k+2]),
          .sat(element_sat[2*k+1])
        );
      end
    end
  end

  // outputs straight from the last butterfly's flops
  assign out_first = first[11];
  assign out_live = live[11];
  assign out_data = data[11];

  always_ff @(posedge clk) begin
    if (!run) begin
      sat <= 1'b0;
    end else begin
      sat <= |element_sat;
    end
  end

endmodule
