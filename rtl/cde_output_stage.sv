// Overlap drop, rounding to 10 bits and the east port flops.
// Samples arrive in natural order from the output corner turn. The position
// counter restarts on first, and only live samples at or past the overlap leave,
// as sat10(rnd(y, 7)) per component. Saturation counts in the dropped overlap
// too, as in the model.

module cde_output_stage
  import cde_pkg::*;
(
  input  logic            clk,
  input  logic            run,
  input  logic [11:0]     overlap,
  input  logic            in_first,
  input  logic            in_live,
  // the bits below the rounding point never reach the output
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD-1:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            out_valid,
  output logic            out_start,
  output logic [19:0]     out_sample,
  output logic            sat
);

  // input flops
  logic            first_input;
  logic            live_input;
  logic [WIDTH-7:0] upper_i;
  logic [WIDTH-7:0] upper_q;

  always_ff @(posedge clk) begin
    if (!run) begin
      first_input <= 1'b0;
      live_input <= 1'b0;
    end else begin
      first_input <= in_first;
      live_input <= in_live;
    end
  end

  always_ff @(posedge clk) begin
    upper_i <= in_data[WIDTH - 1:6];
    upper_q <= in_data[WORD - 1:WIDTH + 6];
  end

  // position and rounding
  logic        live_rounded;
  logic [11:0] position;
  logic [11:0] rounded_i;
  logic [11:0] rounded_q;
  // rnd(y, 7) needs bit 6 and above only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-6:0] biased_i;
  logic [WIDTH-6:0] biased_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign biased_i = {upper_i[WIDTH - 7], upper_i} + (WIDTH - 5)'(1);
  assign biased_q = {upper_q[WIDTH - 7], upper_q} + (WIDTH - 5)'(1);

  always_ff @(posedge clk) begin
    if (!run) begin
      live_rounded <= 1'b0;
      position <= '0;
    end else begin
      live_rounded <= live_input;
      position <= first_input ? 12'd0 : position + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    rounded_i <= biased_i[WIDTH - 6:1];
    rounded_q <= biased_q[WIDTH - 6:1];
  end

  // saturation to 10 bits
  logic       keep;
  logic       clamp_i;
  logic       clamp_q;
  logic [9:0] limited_i;
  logic [9:0] limited_q;

  assign keep = live_rounded & (position >= overlap);
  assign clamp_i = rounded_i[11:9] != {3{rounded_i[11]}};
  assign clamp_q = rounded_q[11:9] != {3{rounded_q[11]}};
  assign limited_i = clamp_i ? {rounded_i[11], {9{~rounded_i[11]}}} : rounded_i[9:0];
  assign limited_q = clamp_q ? {rounded_q[11], {9{~rounded_q[11]}}} : rounded_q[9:0];

  // port flops
  always_ff @(posedge clk) begin
    if (!run) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      sat <= 1'b0;
    end else begin
      out_valid <= keep;
      out_start <= live_rounded & (position == overlap);
      sat <= live_rounded & (clamp_i | clamp_q);
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= run & keep ? {limited_q, limited_i} : '0;
  end

endmodule
