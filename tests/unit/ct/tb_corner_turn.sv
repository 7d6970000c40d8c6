// Corner turn testbench: transpose, bubbles and run restarts

`timescale 1ns / 1ps

module tb_corner_turn;

  logic clk = 1'b0;
  logic run = 1'b0;
  logic in_first = 1'b0;
  logic in_live = 1'b0;
  logic [35:0] in_data = '0;
  logic out_first;
  logic out_live;
  logic [35:0] out_data;

  always #0.588 clk = ~clk;

  cde_corner_turn dut (
    .clk(clk),
    .run(run),
    .in_first(in_first),
    .in_live(in_live),
    .in_data(in_data),
    .out_first(out_first),
    .out_live(out_live),
    .out_data(out_data)
  );

  // expected output, {live, data} in output order
  logic [36:0] expected[$];
  int unsigned first_cycles[$];
  int unsigned cycle = 0;
  int errors = 0;
  int frames_complete = 0;
  int live_checked = 0;
  int latency = -1;

  typedef enum int {ALL_LIVE, BUBBLE, MIXED} frame_kind_t;

  // Sample (r, c) of a row-order frame leaves at c * 64 + r.
  task automatic send_frame(input frame_kind_t kind, input int stop_at);
    logic [36:0] frame[4096];
    for (int index = 0; index < 4096; index++) begin
      logic live;
      case (kind)
        ALL_LIVE: live = 1'b1;
        BUBBLE: live = 1'b0;
        default: live = 1'($urandom_range(1));
      endcase
      frame[index] = {live, 4'($urandom), $urandom};
    end
    for (int index = 0; index < 4096; index++) begin
      expected.push_back(frame[(index % 64) * 64 + index / 64]);
    end
    for (int index = 0; index < 4096; index++) begin
      if (index == stop_at) begin
        return;
      end
      @(negedge clk);
      in_first = (index == 0);
      in_live = frame[index][36];
      in_data = frame[index][35:0];
    end
  endtask

  task automatic stop_run();
    @(negedge clk);
    run = 1'b0;
    in_first = 1'b0;
    in_live = 1'b0;
  endtask

  task automatic start_run(input int delay);
    @(negedge clk);
    run = 1'b1;
    repeat (delay) @(negedge clk);
  endtask

  // output checker
  int out_index = 4096;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (run && in_first) begin
      first_cycles.push_back(cycle);
    end

    if (out_first) begin
      if (out_index != 4096) begin
        $error("frame cut short at index %0d", out_index);
        errors++;
      end
      if (first_cycles.size() == 0 || expected.size() < 4096) begin
        $error("out_first with no frame in flight at cycle %0d", cycle);
        errors++;
      end
      else begin
        int unsigned measured;
        measured = cycle - first_cycles.pop_front();
        if (latency < 0) begin
          latency = int'(measured);
        end
        else if (latency != int'(measured)) begin
          $error("latency %0d, earlier %0d", measured, latency);
          errors++;
        end
      end
      out_index = 0;
    end

    if (out_index < 4096) begin
      logic [36:0] want;
      want = expected.pop_front();
      if (out_live !== want[36] || (want[36] && out_data !== want[35:0])) begin
        if (errors < 10) begin
          $error("index %0d: got live %b data %h, expected live %b data %h", out_index, out_live, out_data, want[36], want[35:0]);
        end
        errors++;
      end
      if (want[36]) begin
        live_checked++;
      end
      out_index++;
      if (out_index == 4096) begin
        frames_complete++;
      end
    end
    else if (out_live) begin
      $error("out_live outside a frame at cycle %0d", cycle);
      errors++;
    end

    // Frames not yet read when run falls are dropped.
    if (!run) begin
      if (out_index < 4096 && out_index > 0) begin
        out_index = 4096;
      end
      expected.delete();
      first_cycles.delete();
    end
  end

  initial begin
    repeat (5) @(negedge clk);

    // back-to-back frames, bubbles, then run drops in the middle of a frame
    start_run(2);
    send_frame(ALL_LIVE, 4096);
    send_frame(ALL_LIVE, 4096);
    send_frame(BUBBLE, 4096);
    send_frame(ALL_LIVE, 4096);
    send_frame(MIXED, 4096);
    send_frame(BUBBLE, 4096);
    send_frame(ALL_LIVE, 4096);
    send_frame(ALL_LIVE, 1000);
    stop_run();
    repeat (20) @(negedge clk);

    // restart, with the old contents still in the banks
    start_run(1);
    send_frame(ALL_LIVE, 4096);
    send_frame(ALL_LIVE, 4096);
    send_frame(BUBBLE, 4096);
    send_frame(ALL_LIVE, 4096);
    send_frame(BUBBLE, 4096);
    send_frame(BUBBLE, 4096);
    stop_run();
    repeat (10) @(negedge clk);

    if (frames_complete != 11) begin
      $error("%0d frames complete, expected 11", frames_complete);
      errors++;
    end
    $display("corner turn: %0d frames complete, %0d live samples checked, latency %0d cycles", frames_complete, live_checked, latency);
    if (errors == 0) begin
      $display("PASS tb_corner_turn");
    end
    else begin
      $display("FAIL tb_corner_turn: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
