// Per-bin multiply by the dispersion response H(k). The stream position
// p = 64j + m carries bin k = bitrev6(j) + 64 bitrev6(m), which is bitrev12(p),
// so the bank read is issued from the position counter while the sample waits
// in a delay line. The banks, their address, data and read flops and the access
// port run on the ungated clock, because firmware loads the response while the
// data path clock is stopped.

module cde_response (
  input logic clk,
  input logic bank_clk,
  input logic run,
  input logic [4:0] shift,
  input logic in_first,
  input logic in_live,
  input logic [35:0] in_data,
  output logic out_first,
  output logic out_live,
  output logic [35:0] out_data,
  output logic sat,
  input logic access_request,
  input logic access_write,
  input logic [11:0] access_bin,
  input logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata
);

  localparam int DELAY = 4;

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

  // frame position and bin
  logic started;
  logic [11:0] next_position;
  logic reading;
  logic [11:0] position;
  logic [11:0] bin;

  always_comb begin
    reading = started || capture_first;
    position = capture_first ? 12'd0 : next_position;
    bin = {<<{position}};
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      started <= 1'b0;
      next_position <= 12'd0;
    end
    else begin
      started <= reading;
      next_position <= position + 12'd1;
    end
  end

  // frames follow each other every 4,096 cycles (checked while run is known
  // to be high: in four-state simulation it is unknown until the reset
  // synchronizer has flushed after power-up)
  frame_period: assert property (@(posedge clk) !(run === 1'b1 && capture_first && started && next_position != 12'd0));

  // bank control flops, shared by the stream and the access port
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [10:0] bank0_address;
  logic [10:0] bank1_address;
  logic [31:0] bank_write_data;
  logic [2:0] read_bank_pipe;
  logic [2:0] access_pipe;

  always_ff @(posedge bank_clk) begin
    if (access_request) begin
      bank_enable <= {access_bin[11], !access_bin[11]};
      bank_write <= {access_write && access_bin[11], access_write && !access_bin[11]};
      bank0_address <= access_bin[10:0];
      bank1_address <= access_bin[10:0];
      read_bank_pipe[0] <= access_bin[11];
    end
    else begin
      bank_enable <= {reading && bin[11], reading && !bin[11]};
      bank_write <= 2'b00;
      bank0_address <= bin[10:0];
      bank1_address <= bin[10:0];
      read_bank_pipe[0] <= bin[11];
    end
  end

  always_ff @(posedge bank_clk) begin
    bank_write_data <= access_wdata;
    read_bank_pipe[2:1] <= read_bank_pipe[1:0];
  end

  // The access pipeline has no reset of its own. It is empty four cycles after
  // the controller drops access_request, which it holds low in reset.
  always_ff @(posedge bank_clk) begin
    access_pipe <= {access_pipe[1:0], access_request};
    access_done <= access_pipe[2];
  end

  // banks
  // Bits [38:32] are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] bank0_read_data;
  logic [38:0] bank1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  cde_sram_2048x39 u_bank0 (
    .clk(bank_clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank0_address),
    .write_data({7'd0, bank_write_data}),
    .read_data(bank0_read_data)
  );

  cde_sram_2048x39 u_bank1 (
    .clk(bank_clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank1_address),
    .write_data({7'd0, bank_write_data}),
    .read_data(bank1_read_data)
  );

  // read registers beside the macros
  logic [31:0] bank0_read_register;
  logic [31:0] bank1_read_register;
  logic [31:0] selected;

  always_ff @(posedge bank_clk) begin
    bank0_read_register <= bank0_read_data[31:0];
    bank1_read_register <= bank1_read_data[31:0];
  end

  always_comb begin
    selected = read_bank_pipe[2] ? bank1_read_register : bank0_read_register;
  end

  always_ff @(posedge bank_clk) begin
    access_rdata <= selected;
  end

  // response weights
  // Three real products give X H: k1 = hr(xr + xi), k2 = xr(hi - hr) and
  // k3 = xi(hr + hi), with the real part k1 - k3 and the imaginary part k1 + k2.
  logic signed [15:0] weight_common;
  logic signed [16:0] weight_real;
  logic signed [16:0] weight_imag;
  logic signed [15:0] stored_real;
  logic signed [15:0] stored_imag;

  always_comb begin
    stored_real = selected[15:0];
    stored_imag = selected[31:16];
  end

  always_ff @(posedge clk) begin
    weight_common <= stored_real;
    weight_real <= 17'(stored_imag) - 17'(stored_real);
    weight_imag <= 17'(stored_real) + 17'(stored_imag);
  end

  // data and markers wait for H(k)
  logic [35:0] data_delay [DELAY];
  logic signed [18:0] sample_sum;
  logic [DELAY-1:0] first_delay;
  logic [DELAY-1:0] live_delay;

  always_ff @(posedge clk) begin
    data_delay[0] <= capture_data;
    for (int stage = 1; stage < DELAY; stage++) begin
      data_delay[stage] <= data_delay[stage-1];
    end
    sample_sum <= 19'(signed'(data_delay[DELAY-2][17:0])) + 19'(signed'(data_delay[DELAY-2][35:18]));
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

  // partial products, weights split at bit 8
  logic signed [17:0] sample_real;
  logic signed [17:0] sample_imag;
  logic signed [7:0] common_high;
  logic signed [8:0] common_low;
  logic signed [8:0] real_high;
  logic signed [8:0] real_low;
  logic signed [8:0] imag_high;
  logic signed [8:0] imag_low;

  always_comb begin
    sample_real = data_delay[DELAY-1][17:0];
    sample_imag = data_delay[DELAY-1][35:18];
    common_high = weight_common[15:8];
    common_low = {1'b0, weight_common[7:0]};
    real_high = weight_real[16:8];
    real_low = {1'b0, weight_real[7:0]};
    imag_high = weight_imag[16:8];
    imag_low = {1'b0, weight_imag[7:0]};
  end

  logic signed [26:0] common_product_high;
  logic signed [27:0] common_product_low;
  logic signed [26:0] real_product_high;
  logic signed [26:0] real_product_low;
  logic signed [26:0] imag_product_high;
  logic signed [26:0] imag_product_low;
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
      product_first <= first_delay[DELAY-1];
      product_live <= live_delay[DELAY-1];
    end
  end

  // exact product X H
  logic signed [34:0] real_product;
  logic signed [34:0] imag_product;
  logic sum_first;
  logic sum_live;

  always_ff @(posedge clk) begin
    real_product <= (35'(common_product_high) <<< 8) + 35'(common_product_low) - (35'(imag_product_high) <<< 8) - 35'(imag_product_low);
    imag_product <= (35'(common_product_high) <<< 8) + 35'(common_product_low) + (35'(real_product_high) <<< 8) + 35'(real_product_low);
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

  // shift by sh
  // We compute rnd(v, sh) as ((2v >>> sh) + 1) >>> 1, which also gives v for sh = 0.
  logic signed [35:0] real_doubled;
  logic signed [35:0] imag_doubled;
  logic signed [35:0] real_shifted;
  logic signed [35:0] imag_shifted;
  logic shifted_first;
  logic shifted_live;

  always_comb begin
    real_doubled = {real_product, 1'b0};
    imag_doubled = {imag_product, 1'b0};
  end

  always_ff @(posedge clk) begin
    real_shifted <= real_doubled >>> shift;
    imag_shifted <= imag_doubled >>> shift;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      shifted_first <= 1'b0;
      shifted_live <= 1'b0;
    end
    else begin
      shifted_first <= sum_first;
      shifted_live <= sum_live;
    end
  end

  // rounding, sat18 and output
  logic signed [34:0] real_rounded;
  logic signed [34:0] imag_rounded;
  logic real_clamped;
  logic imag_clamped;
  logic [17:0] real_result;
  logic [17:0] imag_result;

  always_comb begin
    real_rounded = 35'((real_shifted + 36'sd1) >>> 1);
    imag_rounded = 35'((imag_shifted + 36'sd1) >>> 1);
    real_clamped = real_rounded[34:17] != {18{real_rounded[34]}};
    imag_clamped = imag_rounded[34:17] != {18{imag_rounded[34]}};
    real_result = real_clamped ? {real_rounded[34], {17{!real_rounded[34]}}} : real_rounded[17:0];
    imag_result = imag_clamped ? {imag_rounded[34], {17{!imag_rounded[34]}}} : imag_rounded[17:0];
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
      out_first <= shifted_first;
      out_live <= shifted_live;
      sat <= shifted_live && (real_clamped || imag_clamped);
    end
  end

endmodule
