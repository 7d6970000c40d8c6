// Radix-2 butterfly with a single-path delay feedback line.
// The first half of every block of 2 x DELAY samples goes into the delay line.
// During the second half the butterfly adds each arriving sample to the one
// stored DELAY cycles earlier, sends the sum on and stores the difference, which
// leaves during the first half of the next block.

module cde_sdf_butterfly #(
  parameter int HALF_BIT = 0
) (
  input  logic        clk,
  input  logic        run,
  input  logic        scale,
  input  logic        in_first,
  input  logic        in_live,
  input  logic [35:0] in_data,
  output logic        out_first,
  output logic        out_live,
  output logic [35:0] out_data,
  output logic        sat
);

  localparam int DELAY = 1 << HALF_BIT;

  // position in the row
  logic [HALF_BIT:0] count;
  logic [HALF_BIT:0] position;
  logic second_half;

  assign position = in_first ? '0 : count;
  assign second_half = position[HALF_BIT];

  always_ff @(posedge clk) begin
    if (!run) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // delay line
  // Each flop holds the complement of the one before it, so the library's
  // flops, which have only an inverted output, chain without inverters.
  logic [35:0] delay_line [DELAY];
  logic [35:0] stored;

  assign stored = (DELAY % 2 == 1) ? delay_line[DELAY-1] : ~delay_line[DELAY-1];

  // sum and difference per component, halved or saturated
  logic signed [19:0] sum_wide [2];
  logic signed [19:0] difference_wide [2];
  logic signed [19:0] sum_scaled [2];
  logic signed [19:0] difference_scaled [2];
  logic [17:0] sum [2];
  logic [17:0] difference [2];
  logic [3:0] clamped;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [17:0] u;
    logic signed [17:0] v;

    assign u = stored[18*c +: 18];
    assign v = in_data[18*c +: 18];

    // the carry-in rounds a halved result
    assign sum_wide[c] = 20'(u) + 20'(v) + 20'(scale);
    assign difference_wide[c] = 20'(u) - 20'(v) + 20'(scale);
    assign sum_scaled[c] = scale ? sum_wide[c] >>> 1 : sum_wide[c];
    assign difference_scaled[c] = scale ? difference_wide[c] >>> 1 : difference_wide[c];

    // a halved difference of 2^17 is clamped too
    assign sum[c] = clamp(sum_scaled[c]);
    assign difference[c] = clamp(difference_scaled[c]);
    assign clamped[2*c] = overflow(sum_scaled[c][19:17]);
    assign clamped[2*c+1] = overflow(difference_scaled[c][19:17]);
  end

  always_ff @(posedge clk) begin
    delay_line[0] <= second_half ? {difference[1], difference[0]} : in_data;
    for (int i = 1; i < DELAY; i++) begin
      delay_line[i] <= ~delay_line[i-1];
    end
    out_data <= second_half ? {sum[1], sum[0]} : stored;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      sat <= 1'b0;
    end else begin
      sat <= in_live & second_half & (|clamped);
    end
  end

  cde_marker_delay #(
    .LATENCY(DELAY + 1)
  ) u_markers (
    .clk(clk),
    .run(run),
    .in_first(in_first),
    .in_live(in_live),
    .out_first(out_first),
    .out_live(out_live)
  );

  function automatic logic overflow(input logic [2:0] top);
    return (top != 3'b000) && (top != 3'b111);
  endfunction

  function automatic logic [17:0] clamp(input logic signed [19:0] value);
    if (!overflow(value[19:17])) begin
      return value[17:0];
    end
    return value[19] ? 18'h20000 : 18'h1FFFF;
  endfunction

endmodule
