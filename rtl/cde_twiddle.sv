// Four-step twiddle multiply between the column and row transforms. A position
// counter started by in_first gives b and j of each sample, the exponent
// b * bitrev6(j) selects a factor of W4096 from the eighth-wave table, and the
// sample is rotated by it (CONJUGATE = 0) or by its conjugate (CONJUGATE = 1).
// The 18 x 18 products are split on bit 9 of the coefficient, so the multiply
// takes one stage for partial products and one for their sum.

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

  localparam int DELAY = 5;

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

  // frame position
  logic [11:0] position;

  always_ff @(posedge clk) begin
    if (!run) begin
      position <= 12'd0;
    end
    else if (capture_first) begin
      position <= 12'd0;
    end
    else begin
      position <= position + 12'd1;
    end
  end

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

  // symmetry to the full circle
  logic signed [17:0] octant_cosine;
  logic signed [17:0] octant_sine;
  logic signed [17:0] coefficient_cos;
  logic signed [17:0] coefficient_sin;

  always_comb begin
    octant_cosine = base_swap ? {2'b00, base_sine} : {1'b0, base_cosine};
    octant_sine = base_swap ? {1'b0, base_cosine} : {2'b00, base_sine};
  end

  always_ff @(posedge clk) begin
    case (base_quadrant)
      2'd0: begin
        coefficient_cos <= octant_cosine;
        coefficient_sin <= octant_sine;
      end
      2'd1: begin
        coefficient_cos <= -octant_sine;
        coefficient_sin <= octant_cosine;
      end
      2'd2: begin
        coefficient_cos <= -octant_cosine;
        coefficient_sin <= -octant_sine;
      end
      default: begin
        coefficient_cos <= octant_sine;
        coefficient_sin <= -octant_cosine;
      end
    endcase
  end

  // data and markers wait for the coefficient
  logic [35:0] data_delay [DELAY];
  logic [DELAY-1:0] first_delay;
  logic [DELAY-1:0] live_delay;

  always_ff @(posedge clk) begin
    data_delay[0] <= capture_data;
    for (int stage = 1; stage < DELAY; stage++) begin
      data_delay[stage] <= data_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      first_delay <= '0;
      live_delay <= '0;
    end
    else begin
      first_delay <= {first_delay[DELAY-2:0], capture_first};
      live_delay <= {live_delay[DELAY-2:0], capture_live};
    end
  end

  // partial products
  logic signed [17:0] sample_real;
  logic signed [17:0] sample_imag;
  logic signed [8:0] cos_high;
  logic signed [9:0] cos_low;
  logic signed [8:0] sin_high;
  logic signed [9:0] sin_low;

  always_comb begin
    sample_real = data_delay[DELAY-1][17:0];
    sample_imag = data_delay[DELAY-1][35:18];
    cos_high = coefficient_cos[17:9];
    cos_low = {1'b0, coefficient_cos[8:0]};
    sin_high = coefficient_sin[17:9];
    sin_low = {1'b0, coefficient_sin[8:0]};
  end

  logic signed [26:0] real_cos_high;
  logic signed [27:0] real_cos_low;
  logic signed [26:0] imag_sin_high;
  logic signed [27:0] imag_sin_low;
  logic signed [26:0] imag_cos_high;
  logic signed [27:0] imag_cos_low;
  logic signed [26:0] real_sin_high;
  logic signed [27:0] real_sin_low;
  logic product_first;
  logic product_live;

  always_ff @(posedge clk) begin
    real_cos_high <= sample_real * cos_high;
    real_cos_low <= sample_real * cos_low;
    imag_sin_high <= sample_imag * sin_high;
    imag_sin_low <= sample_imag * sin_low;
    imag_cos_high <= sample_imag * cos_high;
    imag_cos_low <= sample_imag * cos_low;
    real_sin_high <= sample_real * sin_high;
    real_sin_low <= sample_real * sin_low;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      product_first <= 1'b0;
      product_live <= 1'b0;
    end
    else begin
      product_first <= first_delay[DELAY-1];
      product_live <= live_delay[DELAY-1];
    end
  end

  // rnd(v, 16) of the exact sums
  localparam logic signed [36:0] ROUNDING = 37'sd32768;

  logic signed [20:0] real_sum;
  logic signed [20:0] imag_sum;
  logic sum_first;
  logic sum_live;

  if (CONJUGATE) begin : g_conjugate
    always_ff @(posedge clk) begin
      real_sum <= 21'(((37'(real_cos_high) <<< 9) - (37'(imag_sin_high) <<< 9) + 37'(real_cos_low) - 37'(imag_sin_low) + ROUNDING) >>> 16);
      imag_sum <= 21'(((37'(imag_cos_high) <<< 9) + (37'(real_sin_high) <<< 9) + 37'(imag_cos_low) + 37'(real_sin_low) + ROUNDING) >>> 16);
    end
  end
  else begin : g_forward
    always_ff @(posedge clk) begin
      real_sum <= 21'(((37'(real_cos_high) <<< 9) + (37'(imag_sin_high) <<< 9) + 37'(real_cos_low) + 37'(imag_sin_low) + ROUNDING) >>> 16);
      imag_sum <= 21'(((37'(imag_cos_high) <<< 9) - (37'(real_sin_high) <<< 9) + 37'(imag_cos_low) - 37'(real_sin_low) + ROUNDING) >>> 16);
    end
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
