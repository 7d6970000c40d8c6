// General rotator by W64^e (or W64^-e when CONJUGATE), e set by the position in the row.
// The exponent follows the factor of forward stage STAGE, and the coefficient comes
// from a nine-entry table of the first eighth of a turn and its symmetries. We
// form aC + bS as C (a + b) - b (C - S), and bC - aS as C (a + b) - a (C + S),
// so three real products take one cycle, and their exact sums are rounded and
// clamped in the next.

module cde_rotator #(
  parameter bit CONJUGATE = 0,
  parameter int STAGE = 2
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

  localparam int TOP_BIT = (STAGE == 3) ? 3 : 5;

  // position in the row
  logic [TOP_BIT:0] count;
  logic [TOP_BIT:0] position;

  assign position = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (!run) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // exponent of W64
  logic [5:0] exponent;

  if (STAGE == 1) begin : g_stage_1
    assign exponent = 6'(position[3:0] * {position[4], position[5]});
  end else if (STAGE == 2) begin : g_stage_2
    assign exponent = 6'(position[2:0] * {position[3], position[4], position[5]});
  end else begin : g_stage_3
    assign exponent = {4'(position[1:0] * {position[2], position[3]}), 2'b00};
  end

  // stage 1: operands and coefficients
  logic signed [17:0] in_real;
  logic signed [17:0] in_imaginary;
  logic signed [17:0] table_cosine;
  logic signed [17:0] table_sine;
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [18:0] a_plus_b;
  logic signed [17:0] cosine;
  logic signed [17:0] cosine_minus_sine;
  logic signed [17:0] cosine_plus_sine;

  assign in_real = in_data[17:0];
  assign in_imaginary = in_data[35:18];
  assign {table_cosine, table_sine} = coefficient(exponent);

  // |C| + |S| is at most 92,682, so C - S and C + S fit 18 bits
  always_ff @(posedge clk) begin
    a <= in_real;
    b <= in_imaginary;
    a_plus_b <= 19'(in_real) + 19'(in_imaginary);
    cosine <= table_cosine;
    cosine_minus_sine <= table_cosine - table_sine;
    cosine_plus_sine <= table_cosine + table_sine;
  end

  // stage 2: three real products, C (a + b) shared by both parts
  logic signed [35:0] shared;
  logic signed [35:0] real_term;
  logic signed [35:0] imaginary_term;

  always_ff @(posedge clk) begin
    shared <= cosine * a_plus_b;
  end

  if (CONJUGATE) begin : g_conjugate
    always_ff @(posedge clk) begin
      real_term <= b * cosine_plus_sine;
      imaginary_term <= a * cosine_minus_sine;
    end
  end else begin : g_forward
    always_ff @(posedge clk) begin
      real_term <= b * cosine_minus_sine;
      imaginary_term <= a * cosine_plus_sine;
    end
  end

  // stage 3: exact sums, rounded at bit 16 and clamped to 18 bits
  logic signed [19:0] rounded [2];
  logic [17:0] result [2];
  logic [1:0] clamped;

  assign rounded[0] = 20'((shared - real_term + 36'sd32768) >>> 16);
  assign rounded[1] = 20'((shared - imaginary_term + 36'sd32768) >>> 16);

  for (genvar c = 0; c < 2; c++) begin : g_clamp
    assign clamped[c] = (rounded[c][19:17] != 3'b000) && (rounded[c][19:17] != 3'b111);
    assign result[c] = clamped[c] ? {rounded[c][19], {17{~rounded[c][19]}}} : rounded[c][17:0];
  end

  always_ff @(posedge clk) begin
    out_data <= {result[1], result[0]};
  end

  // live saturation flag
  logic live_1;
  logic live_2;

  always_ff @(posedge clk) begin
    if (!run) begin
      live_1 <= 1'b0;
      live_2 <= 1'b0;
      sat <= 1'b0;
    end else begin
      live_1 <= in_live;
      live_2 <= live_1;
      sat <= live_2 & (|clamped);
    end
  end

  cde_marker_delay #(
    .LATENCY(3)
  ) u_markers (
    .clk(clk),
    .run(run),
    .in_first(in_first),
    .in_live(in_live),
    .out_first(out_first),
    .out_live(out_live)
  );

  // W64^e as {C, S}, from the table for e = 0 to 8 and the symmetries of a turn
  function automatic logic [35:0] coefficient(input logic [5:0] value);
    logic [3:0] step;
    logic [3:0] folded;
    logic signed [17:0] base_cosine;
    logic signed [17:0] base_sine;
    logic signed [17:0] first_cosine;
    logic signed [17:0] first_sine;
    step = value[3:0];
    folded = (step <= 4'd8) ? step : 4'd0 - step;
    case (folded)
      4'd0: {base_cosine, base_sine} = {18'sd65536, 18'sd0};
      4'd1: {base_cosine, base_sine} = {18'sd65220, 18'sd6424};
      4'd2: {base_cosine, base_sine} = {18'sd64277, 18'sd12785};
      4'd3: {base_cosine, base_sine} = {18'sd62714, 18'sd19024};
      4'd4: {base_cosine, base_sine} = {18'sd60547, 18'sd25080};
      4'd5: {base_cosine, base_sine} = {18'sd57798, 18'sd30893};
      4'd6: {base_cosine, base_sine} = {18'sd54491, 18'sd36410};
      4'd7: {base_cosine, base_sine} = {18'sd50660, 18'sd41576};
      default: {base_cosine, base_sine} = {18'sd46341, 18'sd46341};
    endcase
    if (step <= 4'd8) begin
      first_cosine = base_cosine;
      first_sine = base_sine;
    end else begin
      first_cosine = base_sine;
      first_sine = base_cosine;
    end
    case (value[5:4])
      2'd0: return {first_cosine, first_sine};
      2'd1: return {-first_sine, first_cosine};
      2'd2: return {-first_cosine, -first_sine};
      default: return {first_sine, -first_cosine};
    endcase
  endfunction

endmodule
