// Twiddle testbench: bit-exact against the unit_twiddle vectors

`timescale 1ns / 1ps

module tb_twiddle #(
  parameter bit CONJUGATE = 0
);

  localparam int DEPTH = 32768;
  localparam logic [43:0] END_MARK = '1;

  logic clk = 1'b0;
  logic run = 1'b0;
  logic in_first = 1'b0;
  logic in_live = 1'b0;
  logic [35:0] in_data = '0;
  logic out_first;
  logic out_live;
  logic [35:0] out_data;
  logic sat;

  always #0.588 clk = ~clk;

  cde_twiddle #(.CONJUGATE(CONJUGATE)) dut (
    .clk(clk),
    .run(run),
    .in_first(in_first),
    .in_live(in_live),
    .in_data(in_data),
    .out_first(out_first),
    .out_live(out_live),
    .out_data(out_data),
    .sat(sat)
  );

  logic [43:0] stimulus [DEPTH];
  logic [37:0] expected [DEPTH];
  int lines = 0;
  int driven = -1;

  // checker state
  int pending[$];
  logic positioned = 1'b0;
  logic checking = 1'b0;
  int unsigned cycle = 0;
  int unsigned first_cycle = 0;
  int latency = -1;
  int errors = 0;
  int live_checked = 0;
  int saturations = 0;

  // Outputs count from the first edge with run low, which clears the unit's control.
  logic settled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (run && in_first) begin
      positioned = 1'b1;
      first_cycle = cycle;
    end
    if (run && positioned) begin
      pending.push_back(driven);
    end

    if (settled && out_first) begin
      if (latency < 0) begin
        latency = int'(cycle - first_cycle);
      end
      else if (latency != int'(cycle - first_cycle)) begin
        $error("latency %0d, earlier %0d", cycle - first_cycle, latency);
        errors++;
      end
      checking = 1'b1;
    end

    if (checking) begin
      int line;
      logic [37:0] want;
      line = pending.pop_front();
      want = expected[line];
      if (out_first !== stimulus[line][37] || out_live !== want[36] || sat !== want[37] || (want[36] && out_data !== want[35:0])) begin
        if (errors < 10) begin
          $display("line %0d: got first %b live %b sat %b data %h, expected first %b live %b sat %b data %h",
                   line + 2, out_first, out_live, sat, out_data, stimulus[line][37], want[36], want[37], want[35:0]);
        end
        errors++;
      end
      if (want[36]) begin
        live_checked++;
      end
      if (want[37]) begin
        saturations++;
      end
    end
    else if (settled && (out_live || sat)) begin
      $display("output active before the first frame at cycle %0d", cycle);
      errors++;
    end

    if (!run) begin
      settled = 1'b1;
      pending.delete();
      positioned = 1'b0;
      checking = 1'b0;
    end
  end

  initial begin
    string folder;
    string suffix;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/unit_twiddle";
    end
    suffix = CONJUGATE ? "conjugate" : "forward";
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = END_MARK;
    end
    $readmemh({folder, "/input.hex"}, stimulus);
    $readmemh({folder, "/expected_", suffix, ".hex"}, expected);
    while (lines < DEPTH && stimulus[lines] !== END_MARK) begin
      lines++;
    end
    if (lines < 4096) begin
      $fatal(1, "FAIL tb_twiddle: %0d input lines in %s", lines, folder);
    end

    for (int line = 0; line < lines; line++) begin
      @(negedge clk);
      driven = line;
      run = stimulus[line][38];
      in_first = stimulus[line][37];
      in_live = stimulus[line][36];
      in_data = stimulus[line][35:0];
    end
    @(negedge clk);
    run = 1'b0;
    repeat (3) @(negedge clk);

    $display("twiddle %s: %0d lines, %0d live samples checked, %0d saturations, latency %0d cycles",
             suffix, lines, live_checked, saturations, latency);
    if (live_checked < 4096 || saturations == 0) begin
      $display("too little was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_twiddle %s", suffix);
    end
    else begin
      $fatal(1, "FAIL tb_twiddle %s: %0d errors", suffix, errors);
    end
    $finish;
  end

endmodule
