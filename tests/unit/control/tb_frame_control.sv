// Frame control testbench: accept timing, frame phase, refusals, gaps, drain and reset

module tb_frame_control;

  localparam int FRAME = 4096;
  localparam int DRAIN = 6 * FRAME;
  localparam int CYCLES = 16 * FRAME;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [19:0] in_sample = '0;
  logic in_accept;
  logic out_first;
  logic out_live;
  logic [35:0] out_data;
  logic run;
  logic clock_enable;
  logic idle;
  logic accepted_event;
  logic refused_event;
  logic gap_event;

  always #0.588 clk = ~clk;

  cde_frame_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_sample(in_sample),
    .in_accept(in_accept),
    .out_first(out_first),
    .out_live(out_live),
    .out_data(out_data),
    .run(run),
    .clock_enable(clock_enable),
    .idle(idle),
    .accepted_event(accepted_event),
    .refused_event(refused_event),
    .gap_event(gap_event)
  );

  // pin values per cycle, driven at the negative edge
  logic valid_pin[CYCLES];
  logic start_pin[CYCLES];
  logic [19:0] sample_pin[CYCLES];
  logic enable_pin[CYCLES];
  logic reset_pin[CYCLES];

  // reference: pin cycle of the latest accepted start at or before each pin cycle
  localparam int NONE = -1000000;
  int latest[CYCLES];
  int accepted_total = 0;
  int refused_total = 0;
  int gap_total = 0;
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  function automatic logic busy_at(input int pin_cycle);
    return pin_cycle >= 0 && pin_cycle - latest[pin_cycle] < DRAIN;
  endfunction

  function automatic logic live_at(input int pin_cycle);
    return pin_cycle >= 0 && pin_cycle - latest[pin_cycle] < FRAME;
  endfunction

  function automatic logic first_at(input int pin_cycle);
    return busy_at(pin_cycle) && (pin_cycle - latest[pin_cycle]) % FRAME == 0;
  endfunction

  function automatic logic [17:0] widen(input logic [9:0] value);
    return {value[9], value, 7'd0};
  endfunction

  task automatic expect_bit(input int now, input string name, input logic actual, input logic wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      if (errors < 20) begin
        $display("cycle %0d: %s is %b, expected %b", now, name, actual, wanted);
      end
    end
  endtask

  // monitor, just after the edge that ends the pin cycle now - 1
  always @(posedge clk) begin
    logic accept;
    logic start_seen;
    logic in_reset;
    logic [35:0] wanted_data;
    int now;
    int stream_cycle;
    #0.2;
    now = cycle + 1;
    if (now >= 4) begin
      // decision on the start at the pin two cycles earlier
      in_reset = !reset_pin[now - 1];
      start_seen = start_pin[now - 2] && !in_reset;
      accept = start_seen && enable_pin[now - 1]
             && (!busy_at(now - 3) || (now - 2 - latest[now - 3]) % FRAME == 0);
      latest[now - 2] = in_reset ? NONE : accept ? now - 2 : latest[now - 3];
      expect_bit(now, "in_accept", in_accept, accept);
      expect_bit(now, "accepted_event", accepted_event, accept);
      expect_bit(now, "refused_event", refused_event, start_seen && !accept);
      expect_bit(now, "run", run, busy_at(now - 2) && !in_reset);
      expect_bit(now, "idle", idle, !busy_at(now - 2));
      expect_bit(now, "clock_enable", clock_enable, busy_at(now - 2) || busy_at(now - 3) && !in_reset);

      stream_cycle = now - 3;
      expect_bit(now, "out_first", out_first, first_at(stream_cycle) && !in_reset);
      expect_bit(now, "out_live", out_live, live_at(stream_cycle) && !in_reset);
      expect_bit(now, "gap_event", gap_event, live_at(stream_cycle) && !in_reset && !valid_pin[stream_cycle]);
      if (live_at(stream_cycle) && !in_reset) begin
        wanted_data = valid_pin[stream_cycle]
                    ? {widen(sample_pin[stream_cycle][19:10]), widen(sample_pin[stream_cycle][9:0])}
                    : 36'd0;
        checks++;
        if (out_data !== wanted_data) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: out_data %h, expected %h", now, out_data, wanted_data);
          end
        end
      end
      accepted_total += int'(accepted_event);
      refused_total += int'(refused_event);
      gap_total += int'(gap_event);
    end
  end

  // stimulus: drive the pins for the next cycle
  logic reset_next = 1'b0;
  logic enable_next = 1'b0;

  task automatic step(input logic start, input logic valid);
    @(negedge clk);
    cycle++;
    rst_n = reset_next;
    enable = enable_next;
    in_start = start;
    in_valid = valid;
    in_sample = 20'($urandom);
    start_pin[cycle] = start;
    valid_pin[cycle] = valid;
    sample_pin[cycle] = in_sample;
    enable_pin[cycle] = enable;
    reset_pin[cycle] = rst_n;
  endtask

  task automatic send_block(input int gaps);
    for (int index = 0; index < FRAME; index++) begin
      step(index == 0, !(gaps > 0 && index % 512 == 37));
    end
  endtask

  task automatic wait_cycles(input int count);
    for (int index = 0; index < count; index++) begin
      step(1'b0, 1'b0);
    end
  endtask

  task automatic reset_for(input int count);
    reset_next = 1'b0;
    for (int index = 0; index < count; index++) begin
      step(1'b0, 1'b1);
    end
    reset_next = 1'b1;
  endtask

  initial begin
    for (int index = 0; index < 4; index++) begin
      start_pin[index] = 1'b0;
      valid_pin[index] = 1'b0;
      sample_pin[index] = '0;
      enable_pin[index] = 1'b0;
      reset_pin[index] = 1'b0;
      latest[index] = NONE;
    end
    wait_cycles(6);
    reset_next = 1'b1;
    wait_cycles(4);

    // refused while ENABLE is clear
    send_block(0);
    enable_next = 1'b1;
    wait_cycles(10);

    // three blocks back to back, the second with gaps
    send_block(0);
    send_block(8);
    send_block(0);

    // off the frame phase while blocks are in flight, then a bubble and a block on the phase
    wait_cycles(5);
    send_block(0);
    wait_cycles(FRAME - 5);
    send_block(0);

    // a start inside an accepted block, away from its boundary
    for (int index = 0; index < FRAME; index++) begin
      step(index == 0 || index == 1000, 1'b1);
    end

    // drain to idle, then a new phase
    wait_cycles(DRAIN + 200);
    send_block(0);

    // core reset in mid-block, then a start in the first cycle after it
    reset_for(9);
    send_block(0);
    wait_cycles(DRAIN + 10);

    $display("frame control: %0d checks, %0d accepted, %0d refused, %0d gap events, %0d errors",
             checks, accepted_total, refused_total, gap_total, errors);
    if (errors != 0 || accepted_total != 7 || refused_total != 3 || gap_total != 8) begin
      $error("FAIL frame control");
    end else begin
      $display("PASS frame control");
    end
    $finish;
  end

endmodule
