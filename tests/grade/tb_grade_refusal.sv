// Block-starts and configuration writes early in a block's flight
module cde_grade_refusal_tb;

  localparam int FRAME = 4096;
  localparam int DRAIN_FRAMES = 6;
  localparam int LATENCY_LIMIT = 17500;
  localparam longint CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 10;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] OVERLAP = 16'h000C;
  localparam logic [15:0] SCALE = 16'h0010;
  localparam logic [15:0] SHIFT = 16'h0014;
  localparam logic [15:0] ACCEPTED = 16'h0018;
  localparam logic [15:0] REFUSED_COUNT = 16'h001C;
  localparam logic [15:0] RESPONSE = 16'h4000;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_REFUSED = 32'h400;

  // Clocks
  real period_ns;
  longint cycle;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [4:0] core_history;
  logic [4:0] cfg_history;
  logic core_quiet;
  logic axi_quiet;
  logic checking;

  // cfg_clk toggles on every rising core_clk edge, so it rises on every other
  // one. The histories hold each reset pin at the last five rising edges of
  // its clock, newest in bit 0.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    core_clk = 0;
    cfg_clk = 0;
    core_history = 5'b00000;
    cfg_history = 5'b00000;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_history = {core_history[3:0], core_rst_n};
      if (!cfg_clk)
        cfg_history = {cfg_history[3:0], cfg_rst_n};
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  assign core_quiet = core_history[4:2] != 3'b111;
  assign axi_quiet = cfg_history != 5'b11111;

  // Engine
  logic in_valid;
  logic in_start;
  logic [19:0] in_sample;
  logic in_accept;
  logic out_valid;
  logic out_start;
  logic [19:0] out_sample;
  logic s_axi_awvalid;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awready;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [15:0] s_axi_araddr;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cde_engine dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_sample(in_sample),
    .in_accept(in_accept),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_sample(out_sample),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rready(s_axi_rready),
    .s_axi_awready(s_axi_awready),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cde_axi_master u_axi (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .checking(checking),
    .quiet(axi_quiet),
    .awvalid(s_axi_awvalid),
    .awaddr(s_axi_awaddr),
    .awready(s_axi_awready),
    .wvalid(s_axi_wvalid),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wready(s_axi_wready),
    .bvalid(s_axi_bvalid),
    .bresp(s_axi_bresp),
    .bready(s_axi_bready),
    .arvalid(s_axi_arvalid),
    .araddr(s_axi_araddr),
    .arready(s_axi_arready),
    .rvalid(s_axi_rvalid),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rready(s_axi_rready)
  );

  // Verdict
  string test;
  int errors;
  string first_error;
  bit test_done;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge core_clk) begin
    if (errors + u_axi.errors >= ERROR_LIMIT)
      $finish;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  end

  final begin
    string reason;

    reason = first_error;
    if (reason == "")
      reason = u_axi.first_error;
    if (errors + u_axi.errors == 0 && test_done)
      $display("BENCH PASS");
    else if (errors + u_axi.errors == 0)
      $display("BENCH FAIL %s ended before its last step", test);
    else
      $display("BENCH FAIL %s", reason);
  end

  // Input stream: one block of zero samples from block_first on, and
  // in_start at every cycle in starts. The pins change at the falling edge, so a start driven
  // in cycle c is taken at the rising edge of cycle c + 1 and its in_accept
  // is seen in cycle c + 2.
  longint block_first;
  bit starts [longint];
  bit accepts [longint];
  int accepts_seen;

  initial begin
    block_first = -1;
    accepts_seen = 0;
    in_valid = 0;
    in_start = 0;
    in_sample = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
  end

  // A start accepted on top of a block moves the frame phase, and every later
  // check would only repeat that, so the run ends there.
  always @(negedge core_clk) begin
    if (checking && !core_quiet) begin
      if (in_accept) begin
        accepts_seen++;
        if (!accepts.exists(cycle - 2)) begin
          fail($sformatf("in_accept for the start at cycle %0d, which must be refused", cycle - 2));
          $finish;
        end
      end else if (accepts.exists(cycle - 2)) begin
        fail($sformatf("no in_accept for the start at cycle %0d", cycle - 2));
      end
    end

    in_start = starts.exists(cycle);
    if (block_first >= 0 && cycle >= block_first && cycle < block_first + FRAME) begin
      in_valid = 1;
      in_sample = 20'h0;
    end else begin
      in_valid = 1'($urandom);
      in_sample = 20'($urandom);
    end
  end

  // Output stream: a block of zeros leaves as zeros whatever the response
  // holds, so every kept sample must be zero, in one unbroken run.
  int out_starts;
  int kept;
  longint out_first;
  longint out_last;

  initial begin
    out_starts = 0;
    kept = 0;
    out_first = -1;
    out_last = -1;
  end

  always @(negedge core_clk) begin
    if (checking && !core_quiet) begin
      if (out_start) begin
        out_starts++;
        out_first = cycle;
        if (!out_valid)
          fail("out_start without out_valid");
        if (out_starts > 1)
          fail("a second out_start, for a block that was never accepted");
      end
      if (out_valid) begin
        if (out_first < 0)
          fail("out_valid before out_start");
        else if (out_last >= 0 && out_last != cycle - 1)
          fail($sformatf("out_valid low at cycle %0d inside the block", out_last + 1));
        kept++;
        out_last = cycle;
        if (out_sample != 0)
          fail($sformatf("out_sample %h, expected zero", out_sample));
      end else if (out_sample != 0) begin
        fail($sformatf("out_sample %h while out_valid is low", out_sample));
      end
    end
  end

  // Register access
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected);
    int status;

    u_axi.write(address, data, 4'hF, status);
    if (status != expected)
      fail($sformatf("write of %h to %h gave response %0d, expected %0d", data, address, status, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int status;

    u_axi.read(address, data, status);
    if (status != OKAY)
      fail($sformatf("read of %h gave response %0d", address, status));
    else if (data != expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    int status;

    u_axi.read(address, data, status);
    if (status != OKAY)
      fail($sformatf("read of %h gave response %0d", address, status));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    cfg_rst_n = 0;
    wait_cycles(5);
    checking = 1;
    wait_cycles(11);
    #(period_ns / 4.0);
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_cycles(8);
  endtask

  // A block that starts at cycle first: one in_start that must be accepted
  // and, at each offset, one more that must be refused
  task automatic send_block(input longint first, input int offsets [$]);
    block_first = first;
    starts[first] = 1;
    accepts[first] = 1;
    foreach (offsets[i])
      starts[first + offsets[i]] = 1;
  endtask

  // STATUS is read until IDLE is set. Each read that shows IDLE must come
  // after the block's last kept sample, and after the six frames that a block
  // is in flight.
  task automatic wait_drained(input longint first, input int overlap);
    logic [31:0] data;
    longint asked;

    forever begin
      asked = cycle;
      read_value(STATUS, data);
      if (data[0]) begin
        if (kept != FRAME - overlap || out_last < 0 || out_last >= asked)
          fail($sformatf("IDLE read at cycle %0d with %0d of %0d samples out", asked, kept, FRAME - overlap));
        if (asked < first + DRAIN_FRAMES * FRAME - 16)
          fail($sformatf("IDLE read %0d cycles after the start, before the block's %0d frames", asked - first,
                         DRAIN_FRAMES));
        $display("the start at cycle %0d: last kept sample %0d cycles later, IDLE read %0d cycles later",
                 first, out_last - first, asked - first);
        break;
      end
      if (cycle > first + (DRAIN_FRAMES + 1) * FRAME) begin
        fail("IDLE not set within seven frames of the start");
        break;
      end
      wait_cycles(16);
    end
  endtask

  // The block left once, whole and at the stated latency
  function automatic void check_output(longint first, int overlap, int latency);
    longint measured;

    if (out_starts != 1 || kept != FRAME - overlap) begin
      fail($sformatf("%0d out_start and %0d kept samples, expected 1 and %0d", out_starts, kept, FRAME - overlap));
    end else begin
      measured = out_first - first - overlap;
      $display("latency %0d cycles", measured);
      if (measured >= LATENCY_LIMIT)
        fail($sformatf("latency %0d is not under %0d", measured, LATENCY_LIMIT));
      if (latency > 0 && measured != latency)
        fail($sformatf("latency %0d, expected %0d: a refused start moved the block", measured, latency));
    end
  endfunction

  // Runs
  task automatic run_start_early(input int latency);
    int offsets [$];
    int early;
    longint first;

    offsets = '{1, 2, 3, 8, 9, 15, 40, 64, 1000};
    early = 0;
    foreach (offsets[i])
      early += int'(offsets[i] < 20);
    write_expect(CTRL, 32'h1, OKAY);
    read_expect(STATUS, STATUS_IDLE);
    read_expect(REFUSED_COUNT, 0);
    u_axi.tick();
    first = cycle + 4;
    send_block(first, offsets);

    // refused on top of the first block
    wait_cycle(first + 20);
    read_expect(ACCEPTED, 1);
    read_expect(REFUSED_COUNT, early);
    read_expect(STATUS, STATUS_REFUSED);
    wait_cycle(first + 1010);
    read_expect(REFUSED_COUNT, offsets.size());
    read_expect(STATUS, STATUS_REFUSED);
    if (accepts_seen != 1)
      fail($sformatf("%0d in_accept pulses, expected 1", accepts_seen));

    // busy until the block has left
    wait_drained(first, 1024);
    check_output(first, 1024, latency);
    read_expect(ACCEPTED, 1);
    read_expect(REFUSED_COUNT, offsets.size());
    read_expect(STATUS, STATUS_REFUSED | STATUS_IDLE);
    write_expect(STATUS, STATUS_REFUSED, OKAY);
    read_expect(STATUS, STATUS_IDLE);
  endtask

  // Writes that firmware may make only while IDLE is set, presented from the
  // cycle in which in_accept is seen. They must end with SLVERR and change
  // nothing. A STATUS clear and CTRL writes are allowed while busy and must
  // still act.
  task automatic run_scale_early(input int latency);
    int offsets [$];
    longint first;
    logic [31:0] scale;
    logic [31:0] response_word;
    int status;

    scale = 32'h0012_3456;
    write_expect(CTRL, 32'h1, OKAY);
    write_expect(OVERLAP, 32'd768, OKAY);
    write_expect(SCALE, scale, OKAY);
    write_expect(SHIFT, 32'd7, OKAY);
    write_expect(RESPONSE, 32'h0000_4000, OKAY);
    read_expect(OVERLAP, 32'd768);
    read_expect(SCALE, scale);
    read_expect(SHIFT, 32'd7);
    read_expect(STATUS, STATUS_IDLE);

    offsets = '{40};
    u_axi.tick();
    first = cycle + 4;
    send_block(first, offsets);
    while (cycle < first + 2)
      u_axi.tick();
    if (cycle != first + 2 || !in_accept)
      fail("the writes do not start in the cycle in which in_accept is seen");

    // configuration writes in the first cycles of the flight
    write_expect(SCALE, ~scale & 32'h00FF_FFFF, SLVERR);
    $display("SCALE write ended %0d cycles after the start", cycle - first);
    write_expect(OVERLAP, 32'd1536, SLVERR);
    write_expect(SHIFT, 32'd21, SLVERR);
    write_expect(RESPONSE, 32'h0000_2000, SLVERR);
    $display("RESPONSE write ended %0d cycles after the start", cycle - first);
    if (cycle > first + 50)
      fail($sformatf("the refused writes ended %0d cycles after the start, not within 50", cycle - first));
    read_expect(SCALE, scale);
    read_expect(OVERLAP, 32'd768);
    read_expect(SHIFT, 32'd7);

    // sticky clear and CTRL while busy
    wait_cycle(first + 44);
    read_expect(STATUS, STATUS_REFUSED);
    write_expect(STATUS, STATUS_REFUSED, OKAY);
    read_expect(STATUS, 32'h0);
    write_expect(CTRL, 32'h0, OKAY);
    read_expect(CTRL, 32'h0);
    write_expect(CTRL, 32'h1, OKAY);
    read_expect(CTRL, 32'h1);
    read_expect(REFUSED_COUNT, 1);

    // the block ran with the settings it was accepted with
    wait_drained(first, 768);
    check_output(first, 768, latency);
    read_expect(SCALE, scale);
    read_expect(OVERLAP, 32'd768);
    read_expect(SHIFT, 32'd7);
    u_axi.read(RESPONSE, response_word, status);
    if (status != OKAY || response_word != 32'h0000_4000)
      fail($sformatf("RESPONSE word 0 reads %h (response %0d), expected 00004000", response_word, status));

    // the same writes once idle
    write_expect(SCALE, ~scale & 32'h00FF_FFFF, OKAY);
    write_expect(OVERLAP, 32'd1536, OKAY);
    write_expect(SHIFT, 32'd21, OKAY);
    read_expect(SCALE, ~scale & 32'h00FF_FFFF);
    read_expect(OVERLAP, 32'd1536);
    read_expect(SHIFT, 32'd21);
  endtask

  initial begin
    int latency;

    errors = 0;
    first_error = "";
    test_done = 0;
    checking = 0;
    test = "start_early";
    void'($value$plusargs("test=%s", test));
    latency = 0;
    void'($value$plusargs("latency=%d", latency));
    power_up();
    case (test)
      "start_early": run_start_early(latency);
      "scale_early": run_scale_early(latency);
      default: fail({"unknown test ", test});
    endcase
    wait_cycles(16);
    test_done = 1;
    $finish;
  end

endmodule
