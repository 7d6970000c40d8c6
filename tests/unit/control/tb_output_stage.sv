// Output stage testbench: overlap drop, rounding, saturation and the run clear

module tb_output_stage;

  localparam int FRAME = 4096;
  // three flop stages, seen two stimulus cycles later
  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic run = 1'b0;
  logic [11:0] overlap = 12'd1024;
  logic in_first = 1'b0;
  logic in_live = 1'b0;
  logic [35:0] in_data = '0;
  logic out_valid;
  logic out_start;
  logic [19:0] out_sample;
  logic sat;

  always #0.588 clk = ~clk;

  cde_output_stage dut (
    .clk(clk),
    .run(run),
    .overlap(overlap),
    .in_first(in_first),
    .in_live(in_live),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_sample(out_sample),
    .sat(sat)
  );

  // expected port values per cycle
  localparam int CYCLES = 8 * FRAME;
  logic expected_valid[CYCLES];
  logic expected_start[CYCLES];
  logic [19:0] expected_sample[CYCLES];
  logic expected_sat[CYCLES];
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int kept = 0;
  int saturated = 0;

  function automatic logic [9:0] round10(input logic [17:0] value, output logic clamped);
    int wide;
    wide = (int'($signed(value)) + 64) >>> 7;
    clamped = wide > 511 || wide < -512;
    if (wide > 511) begin
      wide = 511;
    end
    if (wide < -512) begin
      wide = -512;
    end
    return 10'(wide);
  endfunction

  always @(posedge clk) begin
    #0.2;
    if (cycle >= 2) begin
      checks++;
      if (out_valid !== expected_valid[cycle] || out_start !== expected_start[cycle]
          || out_sample !== expected_sample[cycle] || sat !== expected_sat[cycle]) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: valid %b start %b sample %h sat %b, expected %b %b %h %b", cycle,
                   out_valid, out_start, out_sample, sat, expected_valid[cycle], expected_start[cycle],
                   expected_sample[cycle], expected_sat[cycle]);
        end
      end
      kept += int'(out_valid);
      saturated += int'(sat);
    end
  end

  task automatic clear_expectation(input int at);
    expected_valid[at] = 1'b0;
    expected_start[at] = 1'b0;
    expected_sample[at] = '0;
    expected_sat[at] = 1'b0;
  endtask

  // one frame, live or not, with large values now and then
  task automatic send_frame(input logic live, input int stop_at);
    for (int index = 0; index < FRAME; index++) begin
      logic [17:0] value_i;
      logic [17:0] value_q;
      logic clamp_i;
      logic clamp_q;
      logic [9:0] out_i;
      logic [9:0] out_q;
      int at;
      if (index == stop_at) begin
        return;
      end
      @(negedge clk);
      cycle++;
      value_i = index % 97 == 5 ? 18'h1FFFF : 18'($urandom_range(0, 131071) - 65536);
      value_q = index % 89 == 3 ? 18'h20000 : 18'($urandom_range(0, 131071) - 65536);
      if (index % 4 == 1) begin
        value_i = 18'($urandom_range(0, 255) - 128);
      end
      in_first = index == 0;
      in_live = live;
      in_data = {value_q, value_i};
      out_i = round10(value_i, clamp_i);
      out_q = round10(value_q, clamp_q);
      at = cycle + LATENCY;
      clear_expectation(at);
      if (live && index >= int'(overlap)) begin
        expected_valid[at] = 1'b1;
        expected_start[at] = index == int'(overlap);
        expected_sample[at] = {out_q, out_i};
      end
      expected_sat[at] = live && (clamp_i || clamp_q);
    end
  endtask

  initial begin
    for (int index = 0; index < CYCLES; index++) begin
      clear_expectation(index);
    end
    repeat (3) begin
      @(negedge clk);
      cycle++;
    end
    run = 1'b1;
    send_frame(1'b1, FRAME);
    send_frame(1'b0, FRAME);
    overlap = 12'd256;
    send_frame(1'b1, FRAME);
    overlap = 12'd2048;
    send_frame(1'b1, FRAME);

    // run falls in mid-frame: the ports clear on the next edge
    send_frame(1'b1, 3000);
    @(negedge clk);
    cycle++;
    run = 1'b0;
    in_first = 1'b0;
    in_live = 1'b0;
    for (int index = cycle; index < cycle + 8; index++) begin
      clear_expectation(index);
    end
    repeat (8) begin
      @(negedge clk);
      cycle++;
    end

    $display("output stage: %0d checks, %0d kept, %0d saturations, %0d errors", checks, kept, saturated, errors);
    if (errors != 0 || kept != 3072 + 3840 + 2048 + 950) begin
      $error("FAIL output stage");
    end else begin
      $display("PASS output stage");
    end
    $finish;
  end

endmodule
