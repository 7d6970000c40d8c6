// Response testbench: access port, then the multiply against the unit_response vectors

`timescale 1ns / 1ps

module tb_response;

  localparam int DEPTH = 32768;
  localparam logic [43:0] END_MARK = '1;
  localparam int ACCESS_LATENCY = 4;

  logic clk = 1'b0;
  logic run = 1'b0;
  logic [4:0] shift = 5'd0;
  logic in_first = 1'b0;
  logic in_live = 1'b0;
  logic [35:0] in_data = '0;
  logic out_first;
  logic out_live;
  logic [35:0] out_data;
  logic sat;
  logic access_request = 1'b0;
  logic access_write = 1'b0;
  logic [11:0] access_bin = '0;
  logic [31:0] access_wdata = '0;
  logic access_done;
  logic [31:0] access_rdata;

  always #0.588 clk = ~clk;

  // data path clock gated as in the engine, open while run or one cycle after
  logic run_delayed = 1'b0;
  logic gate_open = 1'b0;
  logic gated_clk;

  always @(posedge clk) begin
    run_delayed <= run;
  end

  always @(negedge clk) begin
    gate_open <= run || run_delayed;
  end

  assign gated_clk = clk && gate_open;

  cde_response dut (
    .clk(gated_clk),
    .bank_clk(clk),
    .run(run),
    .shift(shift),
    .in_first(in_first),
    .in_live(in_live),
    .in_data(in_data),
    .out_first(out_first),
    .out_live(out_live),
    .out_data(out_data),
    .sat(sat),
    .access_request(access_request),
    .access_write(access_write),
    .access_bin(access_bin),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  logic [43:0] stimulus [DEPTH];
  logic [37:0] expected [DEPTH];
  logic [31:0] response [4096];
  int lines = 0;
  int driven = -1;
  int errors = 0;

  // access port
  task automatic access(input logic write, input logic [11:0] bin, input logic [31:0] data, output logic [31:0] read);
    int waited;
    @(negedge clk);
    access_request = 1'b1;
    access_write = write;
    access_bin = bin;
    access_wdata = data;
    @(negedge clk);
    access_request = 1'b0;
    access_write = 1'b0;
    access_wdata = $urandom;
    waited = 1;
    while (!access_done && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (waited != ACCESS_LATENCY) begin
      $display("access to bin %0d done after %0d cycles", bin, waited);
      errors++;
    end
    read = access_rdata;
    @(negedge clk);
    if (access_done) begin
      $display("access_done longer than one cycle");
      errors++;
    end
  endtask

  task automatic read_back(input int count);
    logic [31:0] read;
    for (int index = 0; index < count; index++) begin
      logic [11:0] bin;
      bin = (count == 4096) ? 12'(index) : 12'($urandom);
      access(1'b0, bin, '0, read);
      if (read !== response[bin]) begin
        if (errors < 10) begin
          $display("bin %0d read %h, expected %h", bin, read, response[bin]);
        end
        errors++;
      end
    end
  endtask

  // stream checker
  int pending[$];
  logic positioned = 1'b0;
  logic checking = 1'b0;
  int unsigned cycle = 0;
  int unsigned first_cycle = 0;
  int latency = -1;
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
        $display("latency %0d, earlier %0d", cycle - first_cycle, latency);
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
    logic [31:0] read;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/unit_response";
    end
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = END_MARK;
    end
    $readmemh({folder, "/input.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/response.hex"}, response);
    while (lines < DEPTH && stimulus[lines] !== END_MARK) begin
      lines++;
    end
    if (lines < 4096) begin
      $fatal(1, "FAIL tb_response: %0d input lines in %s", lines, folder);
    end

    // load the response in a shuffled order, then read every bin back
    repeat (4) @(negedge clk);
    for (int index = 0; index < 4096; index++) begin
      logic [11:0] bin;
      bin = 12'(index * 1237);
      access(1'b1, bin, response[bin], read);
    end
    read_back(4096);

    for (int line = 0; line < lines; line++) begin
      @(negedge clk);
      driven = line;
      shift = stimulus[line][43:39];
      run = stimulus[line][38];
      in_first = stimulus[line][37];
      in_live = stimulus[line][36];
      in_data = stimulus[line][35:0];
    end
    @(negedge clk);
    run = 1'b0;
    repeat (3) @(negedge clk);

    // the stream must leave the stored response as it was
    read_back(200);

    $display("response: %0d lines, %0d live samples checked, %0d saturations, latency %0d cycles, access %0d cycles",
             lines, live_checked, saturations, latency, ACCESS_LATENCY);
    if (live_checked < 4096 || saturations == 0) begin
      $display("too little was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_response");
    end
    else begin
      $fatal(1, "FAIL tb_response: %0d errors", errors);
    end
    $finish;
  end

endmodule
