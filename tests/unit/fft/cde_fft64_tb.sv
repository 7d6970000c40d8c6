// Unit testbench of cde_fft64 against the model's vectors in tests/cases/unit_fft

module cde_fft64_tb;

  parameter bit INVERSE = 0;
  parameter int ROTATORS = 1;

  localparam int POINTS = 64;
  localparam int FRAME = 4096;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_ROWS = MAX_FRAMES * FRAME / POINTS;
  localparam int DRAIN = 400;
  // events of a row reach the sat output at most this many cycles after its last sample leaves
  localparam int SAT_SLACK = 3;

  logic        clk = 1'b0;
  logic        run = 1'b0;
  logic [5:0]  scale = '0;
  logic        in_first = 1'b0;
  logic        in_live = 1'b0;
  logic [35:0] in_data = '0;
  logic        out_first;
  logic        out_live;
  logic [35:0] out_data;
  logic        sat;

  cde_fft64 #(
    .INVERSE(INVERSE),
    .ROTATORS(ROTATORS)
  ) u_dut (
    .clk(clk),
    .run(run),
    .scale(scale),
    .in_first(in_first),
    .in_live(in_live),
    .in_data(in_data),
    .out_first(out_first),
    .out_live(out_live),
    .out_data(out_data),
    .sat(sat)
  );

  always #1 clk = ~clk;

  // vectors
  string cases;
  string name;
  logic [51:0] schedule [MAX_FRAMES + 1];
  logic [35:0] samples [MAX_FRAMES * FRAME];
  logic [35:0] expected [MAX_FRAMES * FRAME];
  logic        row_sat [MAX_ROWS];
  int          frames;
  int          expected_count;

  // bookkeeping
  int cycle = 0;
  int errors = 0;
  int output_index = 0;
  int latency = -1;
  int firsts_in = 0;
  int firsts_out = 0;
  int row_start [MAX_ROWS];
  int rows_driven = 0;
  int sat_cycles [$];
  int first_times [$];
  logic run_before = 1'b0;
  bit driving_done = 1'b0;

  // stimulus, driven on the falling edge
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_fft";
    end
    name = $sformatf("inverse%0d_rotators%0d", INVERSE, ROTATORS);
    $readmemh({cases, "/schedule.hex"}, schedule);
    $readmemh({cases, "/input.hex"}, samples);
    $readmemh({cases, "/expected_", name, ".hex"}, expected);
    $readmemh({cases, "/row_sat_", name, ".hex"}, row_sat);
    frames = int'(schedule[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "schedule.hex gives %0d frames", frames);
    end
    expected_count = 0;
    for (int f = 0; f < frames; f++) begin
      expected_count += schedule[f+1][48] ? FRAME : 0;
    end

    repeat (3) @(negedge clk);
    for (int f = 0; f < frames; f++) begin
      logic        live;
      logic [5:0]  frame_scale;
      int          run_low;
      int          idle;
      int          stop;
      live = schedule[f+1][48];
      frame_scale = schedule[f+1][45:40];
      run_low = int'(schedule[f+1][39:28]);
      idle = int'(schedule[f+1][27:16]);
      stop = int'(schedule[f+1][15:0]);

      // drain, then run low between segments, where the scale may change
      if (run_low > 0) begin
        @(negedge clk);
        in_first = 1'b0;
        in_live = 1'b0;
        repeat (DRAIN) @(negedge clk);
        run = 1'b0;
        in_first = 1'b0;
        in_live = 1'b0;
        repeat (run_low - 1) @(negedge clk);
      end
      if (run_low > 0 || f == 0) begin
        @(negedge clk);
        run = 1'b1;
        scale = frame_scale;
        in_first = 1'b0;
        in_live = 1'b0;
        in_data = 36'(cycle * 7919);
        repeat (idle - 1) @(negedge clk);
      end

      for (int i = 0; i < FRAME; i++) begin
        if (stop != 0 && i == stop) begin
          break;
        end
        @(negedge clk);
        in_first = (i == 0);
        in_live = live;
        in_data = samples[f*FRAME + i];
        if (i % POINTS == 0) begin
          row_start[f*(FRAME/POINTS) + i/POINTS] = cycle;
          rows_driven = f*(FRAME/POINTS) + i/POINTS + 1;
        end
      end
      if (stop != 0) begin
        @(negedge clk);
        run = 1'b0;
        in_first = 1'b0;
        in_live = 1'b0;
      end
    end

    @(negedge clk);
    in_first = 1'b0;
    in_live = 1'b0;
    repeat (DRAIN) @(negedge clk);
    driving_done = 1'b1;
  end

  // Monitor of the values just before each edge. The first edge sees the
  // flops' power-up state, so it is not checked.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    run_before <= run;

    if (cycle > 0) begin
      if ($isunknown({out_first, out_live, sat})) begin
        errors++;
        $error("cycle %0d: unknown control output, out_first %b out_live %b sat %b", cycle, out_first, out_live, sat);
      end

      if (!run_before && (out_first || out_live || sat)) begin
        errors++;
        $error("cycle %0d: out_first %b out_live %b sat %b one cycle after run was low", cycle, out_first, out_live, sat);
      end

      if (run && in_first) begin
        first_times.push_back(cycle);
        firsts_in++;
      end
      if (!run) begin
        first_times.delete();
      end

      if (out_first) begin
        firsts_out++;
        if (first_times.size() == 0) begin
          errors++;
          $error("cycle %0d: out_first with no first marker in flight", cycle);
        end else begin
          int measured;
          measured = cycle - first_times.pop_front();
          if (latency < 0) begin
            latency = measured;
          end else if (measured != latency) begin
            errors++;
            $error("cycle %0d: latency %0d, earlier %0d", cycle, measured, latency);
          end
        end
      end

      if (out_live) begin
        if (output_index >= expected_count) begin
          errors++;
          $error("cycle %0d: live output beyond the %0d expected", cycle, expected_count);
        end else if (out_data !== expected[output_index]) begin
          errors++;
          if (errors <= 20) begin
            $error("cycle %0d: output %0d (row %0d, position %0d) is %09h, model %09h", cycle, output_index,
                   output_index / POINTS, output_index % POINTS, out_data, expected[output_index]);
          end
        end
        output_index++;
      end

      if (sat) begin
        sat_cycles.push_back(cycle);
      end
    end
  end

  // final checks
  initial begin
    wait (driving_done);
    @(posedge clk);

    if (output_index != expected_count) begin
      errors++;
      $error("%0d live outputs, model %0d", output_index, expected_count);
    end
    if (first_times.size() != 0) begin
      errors++;
      $error("%0d first markers never came out", first_times.size());
    end

    // every flag lies in the window of a row that saturates, and every such row flags
    foreach (sat_cycles[k]) begin
      bit explained;
      explained = 1'b0;
      for (int r = 0; r < rows_driven; r++) begin
        if (row_sat[r] && sat_cycles[k] >= row_start[r] && sat_cycles[k] <= row_start[r] + POINTS + latency + SAT_SLACK) begin
          explained = 1'b1;
        end
      end
      if (!explained) begin
        errors++;
        $error("cycle %0d: sat with no saturating live row in flight", sat_cycles[k]);
      end
    end
    for (int r = 0; r < rows_driven; r++) begin
      if (row_sat[r]) begin
        bit seen;
        seen = 1'b0;
        foreach (sat_cycles[k]) begin
          if (sat_cycles[k] >= row_start[r] && sat_cycles[k] <= row_start[r] + POINTS + latency + SAT_SLACK) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          errors++;
          $error("row %0d saturates in the model but sat stayed low", r);
        end
      end
    end

    $display("fft64 %s: latency %0d cycles, %0d of %0d outputs, %0d first markers in and %0d out, %0d sat cycles",
             name, latency, output_index, expected_count, firsts_in, firsts_out, sat_cycles.size());
    if (errors != 0) begin
      $fatal(1, "FAIL fft64 %s: %0d errors", name, errors);
    end
    $display("PASS fft64 %s", name);
    $finish;
  end

endmodule
