// Four-step twiddle multiply between the column and row transforms. A position
// counter gives b and j of each sample, the exponent b * bitrev6(j) selects a
// factor of W4096 from the eighth-wave table, and the sample is rotated by it
// (CONJUGATE = 0) or by its conjugate (CONJUGATE = 1). The counter runs as many
// samples ahead as the factor takes to compute, so the samples need no delay
// line, and the complex product takes three real multiplies split on bit 9.

module cde_twiddle #(
  parameter bit CONJUGATE = 0
) (
  input logic clk,
  input logic run,
  input logic in_first,
  input logic in_live,
  input logic [35:0] in_data,
  output logic out_first,
  output logic out_live,
  output logic [35:0] out_data,
  output logic sat
);

  localparam int LEAD = 5;
  localparam logic [11:0] LEAD_POSITION = 12'(LEAD);

  // stream capture
  logic capture_first;
  logic capture_live;
  logic [35:0] capture_data;

  always_ff @(posedge clk) begin
    capture_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      capture_first <= 1'b0;
      capture_live <= 1'b0;
    end
    else begin
      capture_first <= in_first;
      capture_live <= in_live;
    end
  end

  // position of the sample LEAD cycles ahead
  // Until the first frame the counter holds LEAD, whose exponent is 0 like that
  // of every position in row 0, so the first samples of a frame get the right
  // factor although its start was not known in advance.
  logic started;
  logic [11:0] position;

  always_ff @(posedge clk) begin
    if (!run) begin
      started <= 1'b0;
      position <= LEAD_POSITION;
    end
    else if (capture_first) begin
      started <= 1'b1;
      position <= LEAD_POSITION;
    end
    else if (started) begin
      position <= position + 12'd1;
    end
  end

  // frames follow each other every 4,096 cycles (checked while run is known
  // to be high: in four-state simulation it is unknown until the reset
  // synchronizer has flushed after power-up)
  frame_period: assert property (@(posedge clk) !(run === 1'b1 && capture_first && started && position != LEAD_POSITION - 12'd1));

  // exponent b * bitrev6(j)
  logic [5:0] column;
  logic [5:0] frequency;
  logic [11:0] exponent;

  always_comb begin
    if (CONJUGATE) begin
      column = position[5:0];
      frequency = {<<{position[11:6]}};
    end
    else begin
      column = position[11:6];
      frequency = {<<{position[5:0]}};
    end
  end

  always_ff @(posedge clk) begin
    exponent <= 12'(column * frequency);
  end

  // eighth-wave fold
  logic [1:0] fold_quadrant;
  logic fold_swap;
  logic [9:0] fold_index;

  always_ff @(posedge clk) begin
    fold_quadrant <= exponent[11:10];
    fold_swap <= exponent[9:0] > 10'd512;
    fold_index <= exponent[9:0] > 10'd512 ? 10'(11'd1024 - {1'b0, exponent[9:0]}) : exponent[9:0];
  end

  // table lookup
  logic [16:0] table_cosine;
  logic [15:0] table_sine;
  logic [16:0] base_cosine;
  logic [15:0] base_sine;
  logic [1:0] base_quadrant;
  logic base_swap;

  cde_coefficient_table u_table (
    .index(fold_index),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  always_ff @(posedge clk) begin
    base_cosine <= table_cosine;
    base_sine <= table_sine;
    base_quadrant <= fold_quadrant;
    base_swap <= fold_swap;
  end

  // factor C + jD on the full circle, D = -S forward and S conjugate
  logic signed [17:0] octant_cosine;
  logic signed [17:0] octant_sine;
  logic signed [17:0] factor_real;
  logic signed [17:0] factor_imag;

  always_comb begin
    octant_cosine = base_swap ? {2'b00, base_sine} : {1'b0, base_cosine};
    octant_sine = base_swap ? {1'b0, base_cosine} : {2'b00, base_sine};
  end

  always_ff @(posedge clk) begin
    case (base_quadrant)
      2'd0: begin
        factor_real <= octant_cosine;
        factor_imag <= CONJUGATE ? octant_sine : -octant_sine;
      end
      2'd1: begin
        factor_real <= -octant_sine;
        factor_imag <= CONJUGATE ? octant_cosine : -octant_cosine;
      end
      2'd2: begin
        factor_real <= -octant_cosine;
        factor_imag <= CONJUGATE ? -octant_sine : octant_sine;
      end
      default: begin
        factor_real <= octant_sine;
        factor_imag <= CONJUGATE ? -octant_cosine : octant_cosine;
      end
    endcase
  end

  // Three real products give the complex one: k1 = C(a + b), k2 = a(D - C)
  // and k3 = b(C + D), with aC - bD = k1 - k3 and aD + bC = k1 + k2. Both sums
  // of C and D stay within 18 bits, because |C| + |D| is at most 92,682.
  logic signed [17:0] weight_common;
  logic signed [17:0] weight_real;
  logic signed [17:0] weight_imag;

  always_ff @(posedge clk) begin
    weight_common <= factor_real;
    weight_real <= factor_imag - factor_real;
    weight_imag <= factor_real + factor_imag;
  end

  // sample stage
  logic [35:0] sample;
  logic signed [18:0] sample_sum;
  logic sample_first;
  logic sample_live;

  always_ff @(posedge clk) begin
    sample <= capture_data;
    sample_sum <= 19'(signed'(capture_data[17:0])) + 19'(signed'(capture_data[35:18]));
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      sample_first <= 1'b0;
      sample_live <= 1'b0;
    end
    else begin
      sample_first <= capture_first;
      sample_live <= capture_live;
    end
  end

  // partial products, weights split at bit 9
  logic signed [17:0] sample_real;
  logic signed [17:0] sample_imag;
  logic signed [8:0] common_high;
  logic signed [9:0] common_low;
  logic signed [8:0] real_high;
  logic signed [9:0] real_low;
  logic signed [8:0] imag_high;
  logic signed [9:0] imag_low;

  always_comb begin
    sample_real = sample[17:0];
    sample_imag = sample[35:18];
    common_high = weight_common[17:9];
    common_low = {1'b0, weight_common[8:0]};
    real_high = weight_real[17:9];
    real_low = {1'b0, weight_real[8:0]};
    imag_high = weight_imag[17:9];
    imag_low = {1'b0, weight_imag[8:0]};
  end

  logic signed [27:0] common_product_high;
  logic signed [28:0] common_product_low;
  logic signed [26:0] real_product_high;
  logic signed [27:0] real_product_low;
  logic signed [26:0] imag_product_high;
  logic signed [27:0] imag_product_low;
  logic product_first;
  logic product_live;

  always_ff @(posedge clk) begin
    common_product_high <= sample_sum * common_high;
    common_product_low <= sample_sum * common_low;
    real_product_high <= sample_real * real_high;
    real_product_low <= sample_real * real_low;
    imag_product_high <= sample_imag * imag_high;
    imag_product_low <= sample_imag * imag_low;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      product_first <= 1'b0;
      product_live <= 1'b0;
    end
    else begin
      product_first <= sample_first;
      product_live <= sample_live;
    end
  end

  // rnd(v, 16) of the exact sums
  localparam logic signed [36:0] ROUNDING = 37'sd32768;

  logic signed [20:0] real_sum;
  logic signed [20:0] imag_sum;
  logic sum_first;
  logic sum_live;

  always_ff @(posedge clk) begin
    real_sum <= 21'(((37'(common_product_high) <<< 9) + 37'(common_product_low) - (37'(imag_product_high) <<< 9) - 37'(imag_product_low) + ROUNDING) >>> 16);
    imag_sum <= 21'(((37'(common_product_high) <<< 9) + 37'(common_product_low) + (37'(real_product_high) <<< 9) + 37'(real_product_low) + ROUNDING) >>> 16);
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      sum_first <= 1'b0;
      sum_live <= 1'b0;
    end
    else begin
      sum_first <= product_first;
      sum_live <= product_live;
    end
  end

  // sat18 and output
  logic real_clamped;
  logic imag_clamped;
  logic [17:0] real_result;
  logic [17:0] imag_result;

  always_comb begin
    real_clamped = real_sum[20:17] != {4{real_sum[20]}};
    imag_clamped = imag_sum[20:17] != {4{imag_sum[20]}};
    real_result = real_clamped ? {real_sum[20], {17{!real_sum[20]}}} : real_sum[17:0];
    imag_result = imag_clamped ? {imag_sum[20], {17{!imag_sum[20]}}} : imag_sum[17:0];
  end

  always_ff @(posedge clk) begin
    out_data <= {imag_result, real_result};
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      out_first <= 1'b0;
      out_live <= 1'b0;
      sat <= 1'b0;
    end
    else begin
      out_first <= sum_first;
      out_live <= sum_live;
      sat <= sum_live && (real_clamped || imag_clamped);
    end
  end

endmodule
