// Multiplier by the constant W8^k (or its conjugate), with k from two position bits.
// The factor applies where position bit 4-STAGE is set, and k = bit (6-STAGE)
// + 2 bit (5-STAGE). Odd k multiplies a sum or difference of the components by
// 46341 in the second cycle, k = 2 is a quarter turn and k = 0 passes the sample.

module cde_w8_multiplier #(
  parameter bit CONJUGATE = 0,
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        run,
  input  logic        in_first,
  input  logic        in_live,
  input  logic [35:0] in_data,
  output logic        out_first,
  output logic        out_live,
  output logic [35:0] out_data,
  output logic        sat
);

  localparam int ENABLE_BIT = 4 - STAGE;

  // position in the row
  logic [ENABLE_BIT+2:0] count;
  logic [ENABLE_BIT+2:0] position;
  logic [1:0] power;
  logic rotate;

  assign position = in_first ? '0 : count;
  assign power = {position[ENABLE_BIT+1], position[ENABLE_BIT+2]};
  assign rotate = position[ENABLE_BIT];

  always_ff @(posedge clk) begin
    if (!run) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // operands of the two constant products
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [19:0] sum;
  logic signed [19:0] difference;
  logic signed [19:0] negated_sum;
  logic signed [19:0] real_operand;
  logic signed [19:0] imaginary_operand;

  assign a = in_data[17:0];
  assign b = in_data[35:18];
  assign sum = 20'(a) + 20'(b);
  assign negated_sum = -20'(a) - 20'(b);

  if (CONJUGATE) begin : g_conjugate
    assign difference = 20'(a) - 20'(b);
    assign real_operand = power[1] ? negated_sum : difference;
    assign imaginary_operand = power[1] ? difference : sum;
  end else begin : g_forward
    assign difference = 20'(b) - 20'(a);
    assign real_operand = power[1] ? difference : sum;
    assign imaginary_operand = power[1] ? negated_sum : difference;
  end

  // quarter turn for k = 2, where only -2^17 clamps
  logic [17:0] turned;
  logic [17:0] negated;
  logic turn_clamped;
  logic [35:0] bypass;

  assign turned = CONJUGATE ? b : a;
  assign turn_clamped = (turned == 18'h20000);
  assign negated = turn_clamped ? 18'h1FFFF : 18'(-turned);

  always_comb begin
    if (!(rotate && power == 2'd2)) begin
      bypass = in_data;
    end else if (CONJUGATE) begin
      bypass = {a, negated};
    end else begin
      bypass = {negated, b};
    end
  end

  // stage 1: operands
  logic signed [19:0] operand [2];
  logic [35:0] bypass_1;

  always_ff @(posedge clk) begin
    operand[0] <= real_operand;
    operand[1] <= imaginary_operand;
    bypass_1 <= bypass;
  end

  // stage 2: product by 46341, rounded at bit 16 and clamped to 18 bits
  logic signed [18:0] rounded [2];
  logic [17:0] product [2];
  logic [1:0] clamped;

  for (genvar c = 0; c < 2; c++) begin : g_product
    assign rounded[c] = 19'((36'(operand[c]) * 36'sd46341 + 36'sd32768) >>> 16);
    assign clamped[c] = rounded[c][18] != rounded[c][17];
    assign product[c] = clamped[c] ? {rounded[c][18], {17{~rounded[c][18]}}} : rounded[c][17:0];
  end

  // control: product select and live saturation flags
  logic product_1;
  logic product_live_1;
  logic turn_sat_1;

  always_ff @(posedge clk) begin
    if (!run) begin
      product_1 <= 1'b0;
      product_live_1 <= 1'b0;
      turn_sat_1 <= 1'b0;
      sat <= 1'b0;
    end else begin
      product_1 <= rotate & power[0];
      product_live_1 <= in_live & rotate & power[0];
      turn_sat_1 <= in_live & rotate & (power == 2'd2) & turn_clamped;
      sat <= turn_sat_1 | (product_live_1 & (|clamped));
    end
  end

  always_ff @(posedge clk) begin
    out_data <= product_1 ? {product[1], product[0]} : bypass_1;
  end

  cde_marker_delay #(
    .LATENCY(2)
  ) u_markers (
    .clk(clk),
    .run(run),
    .in_first(in_first),
    .in_live(in_live),
    .out_first(out_first),
    .out_live(out_live)
  );

endmodule
