// Block acceptance and frame timing for the data path.
// A block-start is accepted when ENABLE is set and either the engine is idle,
// which sets the frame phase, or the start falls on a frame boundary. While busy,
// a new frame starts every 4,096 cycles, live only if it carries an accepted block,
// and busy ends DRAIN_FRAMES frames after the last acceptance.

module cde_frame_control
  import cde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            in_valid,
  input  logic            in_start,
  input  logic [19:0]     in_sample,
  output logic            in_accept,
  output logic            out_first,
  output logic            out_live,
  output logic [WORD-1:0] out_data,
  output logic            run,
  output logic            clock_enable,
  output logic            idle,
  output logic            accepted_event,
  output logic            refused_event,
  output logic            gap_event
);

  // frames a block keeps the engine busy, its own included
  localparam int DRAIN_FRAMES = 6;

  // port flops
  logic        valid_port;
  logic        start_port;
  logic [19:0] sample_port;

  always_ff @(posedge clk) begin
    valid_port <= in_valid;
    start_port <= in_start;
    sample_port <= in_sample;
  end

  // accept decision
  logic busy;
  logic frame_end;
  logic accept;

  assign accept = enable & start_port & (~busy | frame_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_accept <= 1'b0;
      accepted_event <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      in_accept <= accept;
      accepted_event <= accept;
      refused_event <= start_port & ~accept;
    end
  end

  // frame position of the sample in the stage register
  logic [11:0] position;
  logic        frame_start;
  logic        frame_live;
  logic [2:0]  frames_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      position <= '0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_live <= 1'b0;
      frames_left <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      position <= '0;
      frame_start <= 1'b1;
      frame_end <= 1'b0;
      frame_live <= 1'b1;
      frames_left <= 3'(DRAIN_FRAMES - 1);
    end else if (frame_end) begin
      busy <= frames_left != 0;
      position <= '0;
      frame_start <= frames_left != 0;
      frame_end <= 1'b0;
      frame_live <= 1'b0;
      frames_left <= frames_left - 3'(frames_left != 0);
    end else if (busy) begin
      position <= position + 12'd1;
      frame_start <= 1'b0;
      frame_end <= position == 12'(FRAME - 2);
    end
  end

  // stage register
  logic        valid_stage;
  logic [19:0] sample_stage;

  always_ff @(posedge clk) begin
    valid_stage <= valid_port;
    sample_stage <= sample_port;
  end

  // stream into the input corner turn
  logic              take_sample;
  logic [WIDTH-1:0]  scaled_i;
  logic [WIDTH-1:0]  scaled_q;

  assign take_sample = frame_live & valid_stage;
  assign scaled_i = {{(WIDTH - 10 - INPUT_SHIFT){sample_stage[9]}}, sample_stage[9:0], {INPUT_SHIFT{1'b0}}};
  assign scaled_q = {{(WIDTH - 10 - INPUT_SHIFT){sample_stage[19]}}, sample_stage[19:10], {INPUT_SHIFT{1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_live <= 1'b0;
      gap_event <= 1'b0;
    end else begin
      out_first <= busy & frame_start;
      out_live <= busy & frame_live;
      gap_event <= busy & frame_live & ~valid_stage;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= take_sample ? {scaled_q, scaled_i} : '0;
  end

  // run drops at once when the core reset asserts, so that every unit clears
  // on the first edge of the reset
  logic run_last;

  assign run = busy & rst_n;
  assign idle = ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_last <= 1'b0;
    end else begin
      run_last <= busy;
    end
  end

  // one more edge after run falls, so that the units see it
  assign clock_enable = busy | run_last;

endmodule
