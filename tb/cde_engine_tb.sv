// Self-checking testbench of the engine at its ports
module cde_engine_tb;

  localparam int FRAME = 4096;
  localparam int CASE_WORDS = 8 * FRAME;
  localparam longint CYCLE_LIMIT = 600000;
  localparam int ERROR_LIMIT = 10;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] OVERLAP = 16'h000C;
  localparam logic [15:0] SCALE = 16'h0010;
  localparam logic [15:0] SHIFT = 16'h0014;
  localparam logic [15:0] ACCEPTED = 16'h0018;
  localparam logic [15:0] REFUSED_COUNT = 16'h001C;
  localparam logic [15:0] RESPONSE = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h0CDE_0100;
  localparam logic [31:0] OVERLAP_RESET = 32'd1024;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_SAT = 32'h100;
  localparam logic [31:0] STATUS_GAP = 32'h200;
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
  logic cfg_quiet;
  logic axi_quiet;
  logic checking;

  // Each history holds the reset pin at the last five rising edges of its
  // clock, newest in bit 0. The pin clears the synchronizer's capture flops at
  // once, and two more flops retime their output, so the domain's registers
  // are in reset at an edge when the pin was low at one of the edges two to
  // four back. The AXI outputs fall with the capture flops, so the slave shows
  // no ready or valid while any of the five is low.
  initial begin
    period_ns = 1.176;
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
  assign cfg_quiet = cfg_history[4:2] != 3'b111;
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

  cde_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .cycle(cycle),
    .checking(checking),
    .quiet(core_quiet),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_sample(out_sample)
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

  function automatic int total_errors();
    return errors + u_axi.errors + u_scoreboard.errors;
  endfunction

  always @(negedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT)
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
    if (reason == "")
      reason = u_scoreboard.first_error;
    if (total_errors() == 0 && test_done)
      $display("BENCH PASS");
    else if (total_errors() == 0)
      $display("BENCH FAIL %s ended before its last step", test);
    else
      $display("BENCH FAIL %s", reason);
  end

  // Case vectors
  logic [4:0] params_flags;
  int case_overlap;
  logic [31:0] case_scale;
  logic [31:0] case_shift;
  int case_blocks;
  logic [32:0] response_words [0:FRAME-1];
  logic [21:0] input_words [0:CASE_WORDS-1];
  logic [31:0] default_scale;
  logic [31:0] default_shift;

  function automatic bit file_exists(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic read_params(input string name, output logic [31:0] values [0:4]);
    string path;

    path = {"tests/cases/", name, "/params.hex"};
    for (int i = 0; i < 5; i++)
      values[i] = 32'hFFFF_FFFF;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      $finish;
    end
    $readmemh(path, values);
    for (int i = 0; i < 5; i++) begin
      if (values[i] == 32'hFFFF_FFFF) begin
        fail({"short ", path});
        $finish;
      end
    end
  endtask

  task automatic load_case(input string name);
    logic [31:0] values [0:4];
    string path;
    int words;

    read_params(name, values);
    case_overlap = int'(values[0]);
    case_scale = values[1];
    case_shift = values[2];
    case_blocks = int'(values[3]);
    params_flags = values[4][4:0];

    path = {"tests/cases/", name, "/response.hex"};
    for (int k = 0; k < FRAME; k++)
      response_words[k] = 33'h1_0000_0000;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      $finish;
    end
    $readmemh(path, response_words);
    if (response_words[FRAME-1][32]) begin
      fail({"short ", path});
      $finish;
    end

    path = {"tests/cases/", name, "/input.hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      input_words[i] = 22'h20_0000;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      $finish;
    end
    $readmemh(path, input_words);
    if (case_blocks < 1 || case_blocks > 8 || input_words[case_blocks*FRAME-1][21]
        || case_blocks < 8 && !input_words[case_blocks*FRAME][21]) begin
      fail({"input length differs from the block count in ", name});
      $finish;
    end

    path = {"tests/cases/", name, "/expected.hex"};
    u_scoreboard.load(path, words);
    if (words != case_blocks * (FRAME - case_overlap)) begin
      fail($sformatf("%s holds %0d samples, expected %0d", path, words,
                     case_blocks * (FRAME - case_overlap)));
      $finish;
    end
  endtask

  // Register model
  bit enable;
  logic [31:0] overlap;
  logic [31:0] scale;
  logic [31:0] shift;
  int accepted_count;
  int refused_count;
  bit sticky_sat;
  bit sticky_gap;
  bit sticky_refused;

  function automatic void cfg_defaults();
    enable = 0;
    overlap = OVERLAP_RESET;
    scale = default_scale;
    shift = default_shift;
  endfunction

  function automatic logic [31:0] status_value(bit idle);
    return {21'b0, sticky_refused, sticky_gap, sticky_sat, 6'b0, core_quiet, idle};
  endfunction

  // Input stream
  typedef struct {
    bit from_case;
    int index;
    logic [19:0] value;
    logic [19:0] result;
    bit accept;
    int gap_at;
    int extra_start;
    int length;
    int overlap;
    longint not_before;
  } block_request_t;

  block_request_t requests[$];
  block_request_t sending;
  bit sending_active;
  int sample_index;
  bit random_starts;
  longint last_start;
  longint start_cycles[$];
  logic [4:0] start_histories[$];
  int blocks_started;
  longint accept_due[$];

  initial begin
    errors = 0;
    first_error = "";
    test_done = 0;
    checking = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    in_valid = 0;
    in_start = 0;
    in_sample = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    requests.delete();
    accept_due.delete();
    sending_active = 0;
    sample_index = 0;
    random_starts = 0;
    last_start = 0;
    start_cycles.delete();
    start_histories.delete();
    blocks_started = 0;
    accepted_count = 0;
    refused_count = 0;
    sticky_sat = 0;
    sticky_gap = 0;
    sticky_refused = 0;
    default_scale = 0;
    default_shift = 0;
    enable = 0;
    overlap = OVERLAP_RESET;
    scale = 0;
    shift = 0;
  end

  function automatic logic [20:0] request_word(block_request_t request, int position);
    if (request.from_case)
      return input_words[request.index * FRAME + position][20:0];
    if (position == request.gap_at)
      return {1'b0, 20'h5A5A5};
    return {1'b1, request.value};
  endfunction

  // One process checks in_accept and drives the input pins at every falling
  // edge, so that a block start and its expectations are set in one place.
  always @(negedge core_clk) begin
    logic [20:0] word;

    if (checking && core_quiet) begin
      if (in_accept)
        fail("in_accept high during the core reset");
      accept_due.delete();
      accepted_count = 0;
      refused_count = 0;
      sticky_sat = 0;
      sticky_gap = 0;
      sticky_refused = 0;
    end else if (checking) begin
      if (accept_due.size() > 0 && accept_due[0] == cycle) begin
        if (!in_accept)
          fail($sformatf("no in_accept for the start at cycle %0d", cycle - 2));
        void'(accept_due.pop_front());
      end else if (in_accept) begin
        fail("in_accept with no accepted start two cycles earlier");
      end
    end

    if (!sending_active && requests.size() > 0 && cycle >= requests[0].not_before) begin
      sending = requests.pop_front();
      sending_active = 1;
      sample_index = 0;
    end
    if (sending_active) begin
      word = request_word(sending, sample_index);
      in_start = sample_index == 0 || sample_index == sending.extra_start;
      in_valid = word[20];
      in_sample = word[19:0];
      if (sample_index == 0) begin
        last_start = cycle;
        start_cycles.push_back(cycle);
        start_histories.push_back(core_history);
        blocks_started++;
        if (sending.accept) begin
          accept_due.push_back(cycle + 2);
          u_scoreboard.expect_block(cycle, sending.overlap,
                                    sending.from_case ? sending.index * (FRAME - sending.overlap) : -1,
                                    sending.result);
          accepted_count++;
        end else begin
          refused_count++;
          sticky_refused = 1;
        end
      end else if (sample_index == sending.extra_start) begin
        refused_count++;
        sticky_refused = 1;
      end
      if (sending.accept && !word[20])
        sticky_gap = 1;
      sample_index++;
      if (sample_index == sending.length)
        sending_active = 0;
    end else begin
      in_start = random_starts && !core_rst_n && $urandom_range(15) == 0;
      in_valid = 1'($urandom);
      in_sample = 20'($urandom);
    end
  end

  function automatic void queue_block(int index, bit accept, longint not_before = 0,
                                      int extra_start = -1, int length = FRAME);
    block_request_t request;

    request.from_case = 1;
    request.index = index;
    request.value = 0;
    request.result = 0;
    request.accept = accept;
    request.gap_at = -1;
    request.extra_start = extra_start;
    request.length = length;
    request.overlap = int'(overlap);
    request.not_before = not_before;
    requests.push_back(request);
  endfunction

  // A block of one repeated sample, whose every kept output is result
  function automatic void queue_constant(logic [19:0] value, logic [19:0] result, int gap_at,
                                         longint not_before = 0);
    block_request_t request;

    request.from_case = 0;
    request.index = 0;
    request.value = value;
    request.result = result;
    request.accept = 1;
    request.gap_at = gap_at;
    request.extra_start = -1;
    request.length = FRAME;
    request.overlap = int'(overlap);
    request.not_before = not_before;
    requests.push_back(request);
  endfunction

  task automatic wait_stream();
    while (sending_active || requests.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_started(int count, int after);
    while (blocks_started < count)
      @(negedge core_clk);
    while (cycle < last_start + after)
      @(negedge core_clk);
  endtask

  // Reset pins change a quarter period before a rising edge, away from the
  // edges at which the monitors sample.
  task automatic drive_core_reset(logic value);
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = value;
  endtask

  task automatic drive_cfg_reset(logic value);
    u_axi.tick();
    #(period_ns / 4.0);
    cfg_rst_n = value;
  endtask

  // Register access
  function automatic string response_name(int status);
    case (status)
      0: return "OKAY";
      1: return "EXOKAY";
      2: return "SLVERR";
      3: return "DECERR";
      -1: return "no response";
      default: return "a dropped transfer";
    endcase
  endfunction

  // The checks are functions so that each timed task stays small where it
  // is expanded.
  function automatic void judge_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                      int status, int expected);
    if (status != expected)
      fail($sformatf("write of %h (strobe %h) to %h gave %s, expected %s", data, strobe, address,
                     response_name(status), response_name(expected)));
  endfunction

  function automatic void judge_read(logic [15:0] address, logic [31:0] data, int status,
                                     logic [31:0] expected, logic [31:0] mask, int response);
    if (status != response)
      fail($sformatf("read of %h gave %s, expected %s", address, response_name(status),
                     response_name(response)));
    else if (status == OKAY && (data & mask) != (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endfunction

  function automatic void judge_status(logic [31:0] data, int status, bit idle, bit idle_known,
                                       longint began);
    if (status != OKAY) begin
      fail($sformatf("read of STATUS gave %s", response_name(status)));
    end else begin
      if ((data & ~STATUS_IDLE) != (status_value(0) & ~STATUS_IDLE))
        fail($sformatf("STATUS reads %h, expected %h", data, status_value(idle)));
      if (idle_known && data[0] != idle)
        fail($sformatf("STATUS reads %h, IDLE expected %0d", data, idle));
      if (data[0] && u_scoreboard.pending() > 0 && u_scoreboard.oldest_start() < began - 4)
        fail("IDLE is set while an accepted block has not left");
    end
  endfunction

  // Register checks run one at a time in their own process, so that the
  // transfer and its judgement are expanded once.
  typedef enum int {CHECK_WRITE, CHECK_READ, CHECK_STATUS} check_kind_t;

  typedef struct {
    check_kind_t kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] mask;
    int response;
    bit idle;
    bit idle_known;
  } check_t;

  check_t checks[$];
  int checks_issued;
  int checks_done;
  event check_issued;
  event check_done;

  initial begin
    check_t check;
    logic [31:0] data;
    int status;
    longint began;

    checks.delete();
    checks_issued = 0;
    checks_done = 0;
    forever begin
      while (checks.size() == 0)
        @(check_issued);
      check = checks.pop_front();
      began = cycle;
      case (check.kind)
        CHECK_WRITE: begin
          u_axi.write(check.address, check.data, check.strobe, status);
          judge_write(check.address, check.data, check.strobe, status, check.response);
        end
        CHECK_READ: begin
          u_axi.read(check.address, data, status);
          judge_read(check.address, data, status, check.data, check.mask, check.response);
        end
        default: begin
          u_axi.read(STATUS, data, status);
          judge_status(data, status, check.idle, check.idle_known, began);
        end
      endcase
      checks_done++;
      ->check_done;
    end
  end

  task automatic submit(input check_t check);
    int ticket;

    ticket = checks_issued;
    checks_issued++;
    checks.push_back(check);
    ->check_issued;
    while (checks_done <= ticket)
      @(check_done);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int expected);
    submit('{kind: CHECK_WRITE, address: address, data: data, strobe: strobe, mask: 32'h0,
             response: expected, idle: 0, idle_known: 0});
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input int response = OKAY);
    submit('{kind: CHECK_READ, address: address, data: expected, strobe: 4'h0, mask: mask,
             response: response, idle: 0, idle_known: 0});
  endtask

  task automatic check_status(input bit idle, input bit idle_known = 1);
    submit('{kind: CHECK_STATUS, address: STATUS, data: 32'h0, strobe: 4'h0, mask: 32'h0,
             response: OKAY, idle: idle, idle_known: idle_known});
  endtask

  task automatic check_registers();
    check_register(ID, ID_VALUE);
    check_register(CTRL, {31'b0, enable});
    check_status(1);
    check_register(OVERLAP, overlap);
    check_register(SCALE, scale);
    check_register(SHIFT, shift);
    check_register(ACCEPTED, accepted_count);
    check_register(REFUSED_COUNT, refused_count);
  endtask

  task automatic set_enable(input bit value);
    write_register(CTRL, {31'b0, value}, 4'hF, OKAY);
    enable = value;
  endtask

  // Only while the engine is idle
  task automatic configure(input int overlap_value, input logic [31:0] scale_value,
                           input logic [31:0] shift_value);
    write_register(OVERLAP, overlap_value, 4'hF, OKAY);
    write_register(SCALE, scale_value, 4'hF, OKAY);
    write_register(SHIFT, shift_value, 4'hF, OKAY);
    overlap = overlap_value;
    scale = scale_value;
    shift = shift_value;
    check_register(OVERLAP, overlap);
    check_register(SCALE, scale);
    check_register(SHIFT, shift);
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    write_register(STATUS, bits, 4'hF, OKAY);
    if (bits[8])
      sticky_sat = 0;
    if (bits[9])
      sticky_gap = 0;
    if (bits[10])
      sticky_refused = 0;
  endtask

  task automatic load_response();
    for (int k = 0; k < FRAME; k++)
      write_register(RESPONSE + 16'(4 * k), response_words[k][31:0], 4'hF, OKAY);
  endtask

  task automatic check_response(input int first, input int last, input int step);
    for (int k = first; k <= last; k += step)
      check_register(RESPONSE + 16'(4 * k), response_words[k][31:0]);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int status;
    longint began;
    longint asked;

    began = cycle;
    forever begin
      asked = cycle;
      u_axi.read(STATUS, data, status);
      if (status != OKAY) begin
        fail($sformatf("read of STATUS gave %s", response_name(status)));
        break;
      end
      if (data[0]) begin
        if (u_scoreboard.pending() > 0 && u_scoreboard.oldest_start() < asked - 4)
          fail("IDLE is set while an accepted block has not left");
        break;
      end
      if (cycle - began > 8 * FRAME) begin
        fail("IDLE did not rise within eight frames");
        break;
      end
      wait_cycles(512);
    end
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
  endtask

  // Output of a DC block at SCALE 0x3F. A DC input reaches only bin 0: the
  // scaled column FFT keeps each component at x * 2^7, and the unscaled row
  // FFT doubles it six times, clamping at 18 bits. The inverse FFTs return the
  // response product as a constant, so every output sample is the same.
  function automatic longint clamp(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint rounded(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint bin_zero(logic [9:0] component);
    longint value;

    value = 128 * longint'($signed(component));
    for (int stage = 0; stage < 6; stage++)
      value = clamp(2 * value, -131072, 131071);
    return value;
  endfunction

  function automatic logic [19:0] dc_output(logic [19:0] sample, logic [31:0] coefficient, int shift);
    longint spectrum_real;
    longint spectrum_imag;
    longint real_part;
    longint imag_part;
    longint h_real;
    longint h_imag;

    spectrum_real = bin_zero(sample[9:0]);
    spectrum_imag = bin_zero(sample[19:10]);
    h_real = longint'($signed(coefficient[15:0]));
    h_imag = longint'($signed(coefficient[31:16]));
    real_part = clamp(rounded(spectrum_real * h_real - spectrum_imag * h_imag, shift), -131072, 131071);
    imag_part = clamp(rounded(spectrum_real * h_imag + spectrum_imag * h_real, shift), -131072, 131071);
    real_part = clamp(rounded(real_part, 7), -512, 511);
    imag_part = clamp(rounded(imag_part, 7), -512, 511);
    return {10'(imag_part), 10'(real_part)};
  endfunction

  task automatic send_dc(input logic [19:0] sample, input int shift, input int phase);
    u_axi.tick();
    queue_constant(sample, dc_output(sample, response_words[0][31:0], shift), -1, cycle + 2 + phase);
    wait_stream();
    wait_idle();
    sticky_sat = 1;
    check_status(1);
    clear_sticky(STATUS_SAT);
    check_status(1);
  endtask

  // Runs
  task automatic run_workload();
    load_case("workload");
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    for (int b = 0; b < case_blocks; b++)
      queue_block(b, 1, cycle + 10);
    wait_started(3, 100);
    check_status(0);
    check_register(ACCEPTED, 3);
    wait_stream();
    wait_idle();
    sticky_sat = params_flags[0];
    check_registers();
    if (u_scoreboard.blocks_out != case_blocks) begin
      fail($sformatf("%0d of %0d blocks left", u_scoreboard.blocks_out, case_blocks));
    end else begin
      longint block_cycles;

      block_cycles = (u_scoreboard.last_out_start - u_scoreboard.first_out_start) / (case_blocks - 1);
      $display("FIGURE block_cycles %0d", block_cycles);
      if (block_cycles != FRAME)
        fail($sformatf("blocks left %0d cycles apart, expected %0d", block_cycles, FRAME));
    end
  endtask

  task automatic run_overlap(input string name);
    load_case(name);
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    for (int b = 0; b < case_blocks; b++)
      queue_block(b, 1, cycle + 10);
    wait_stream();
    wait_idle();
    sticky_sat = params_flags[0];
    check_registers();
  endtask

  task automatic run_refusal_gaps();
    longint first;

    load_case("gaps");
    load_response();
    configure(case_overlap, case_scale, case_shift);

    // ENABLE clear
    queue_block(0, 0, cycle + 5);
    wait_stream();
    wait_cycles(8);
    check_status(1);
    check_register(REFUSED_COUNT, 1);
    clear_sticky(STATUS_REFUSED);
    check_status(1);
    check_register(REFUSED_COUNT, 1);

    // a start inside an accepted block, and one off the frame phase
    set_enable(1);
    first = cycle + 21;
    queue_block(0, 1, first, 1000);
    wait_stream();
    wait_cycles(8);
    check_status(0);
    if (sticky_gap) begin
      clear_sticky(STATUS_GAP);
      check_status(0);
    end
    queue_block(1, 0, first + FRAME + 1000);
    queue_block(1, 1, first + 3 * FRAME);
    wait_stream();
    wait_cycles(8);
    check_status(0);

    // off the phase while draining, then a new phase once idle
    queue_block(0, 0, last_start + FRAME + 517);
    wait_stream();
    wait_idle();
    check_registers();
    queue_block(0, 1, cycle + 3);
    queue_block(1, 1);
    wait_stream();
    wait_idle();
    check_registers();
    if (params_flags[1] != 1)
      fail("the gaps case does not expect GAP");
  endtask

  // A response write of word 7 with the core reset pin falling 20 ps before
  // the rising core_clk edge that follows the write's awvalid by phase + 1
  // cycles. The write ends with OKAY and is written, or with SLVERR, written
  // or not, and the bus never hangs. Returns the ending as a bit mask: 1 for
  // OKAY, 2 for SLVERR.
  task automatic pending_write_reset(input int phase, inout logic [31:0] word, output int ending);
    logic [31:0] changed;
    logic [31:0] data;
    int status;
    int read_status;

    changed = ~response_words[7][31:0] ^ 32'(phase + 1);
    fork
      u_axi.write(RESPONSE + 16'(4 * 7), changed, 4'hF, status);
      begin
        @(posedge s_axi_awvalid);
        #((phase + 0.5) * period_ns - 0.02);
        core_rst_n = 0;
      end
    join
    ending = status == OKAY ? 1 : status == SLVERR ? 2 : 0;
    if (ending == 0)
      fail($sformatf("a response write cut by a core reset at phase %0d gave %s", phase,
                     response_name(status)));
    wait_cycles(6);
    check_status(1, 0);

    // release so that the reset ends at a rising cfg_clk edge, and read the
    // word in the first cfg_clk cycle after it
    u_axi.tick();
    #(period_ns / 4.0);
    core_rst_n = 1;
    u_axi.tick();
    u_axi.tick();
    if (core_history != 5'b01111)
      fail("the core reset release is not where the bench placed it");
    u_axi.read(RESPONSE + 16'(4 * 7), data, read_status);
    if (read_status != OKAY || data != changed && (status == OKAY || data != word))
      fail($sformatf("a response write ending %s at phase %0d left %h (%s), before %h, written %h",
                     response_name(status), phase, data, response_name(read_status), word, changed));
    word = data;
  endtask

  task automatic run_core_reset();
    int status;
    logic [31:0] word;
    longint released;
    int first_traffic;
    int first_after;
    int ending;
    int endings;

    load_case("workload");
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);

    // core resets at eight phases, at both kinds of core_clk edge, around a
    // response write that waits for the core domain; the phases must give
    // both endings
    word = response_words[7][31:0];
    endings = 0;
    for (int phase = 0; phase < 8; phase++) begin
      pending_write_reset(phase, word, ending);
      endings |= ending;
    end
    if (endings != 3)
      fail($sformatf("the core reset phases gave endings %0d, not both OKAY and SLVERR", endings));
    write_register(RESPONSE + 16'(4 * 7), response_words[7][31:0], 4'hF, OKAY);

    // accesses during a core reset
    drive_core_reset(0);
    wait_cycles(6);
    check_status(1, 0);
    check_register(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
    check_register(ACCEPTED, 0);
    write_register(RESPONSE + 16'(4 * 8), ~response_words[8][31:0], 4'hF, SLVERR);
    check_register(RESPONSE + 16'(4 * 8), 0, 0, SLVERR);
    write_register(STATUS, 32'h700, 4'hF, SLVERR);

    // release so that the reset ends at a rising cfg_clk edge, and read the
    // response in the first cfg_clk cycle after it
    u_axi.tick();
    #(period_ns / 4.0);
    core_rst_n = 1;
    u_axi.tick();
    u_axi.tick();
    if (core_history != 5'b01111)
      fail("the core reset release is not where the bench placed it");
    check_register(RESPONSE + 16'(4 * 7), response_words[7][31:0]);
    check_register(RESPONSE + 16'(4 * 8), response_words[8][31:0]);
    check_status(1);

    // short core resets around the cycle where the input corner turn starts
    // to read a block, so that one of them lands inside its read pipeline
    for (int offset = 4030; offset <= 4040; offset += 2) begin
      queue_block(0, 1, cycle + 10, -1, offset);
      wait_stream();
      drive_core_reset(0);
      wait_cycles(6);
      drive_core_reset(1);
      wait_cycles(4);
    end
    check_registers();

    // traffic cut by a core reset near the end of the sixth block
    first_traffic = blocks_started;
    for (int b = 0; b < 5; b++)
      queue_block(b, 1, cycle + 10, b == 1 ? 2000 : -1);
    queue_block(5, 1, 0, -1, FRAME - 58);
    wait_started(first_traffic + 4, 100);
    check_status(0);
    write_register(RESPONSE + 16'(4 * 9), ~response_words[9][31:0], 4'hF, SLVERR);
    check_register(RESPONSE + 16'(4 * 9), 0, 0, SLVERR);
    wait_stream();

    // the reset pin falls 20 ps before the cfg_clk edge after the awvalid of a
    // STATUS write that clears nothing, while the engine runs: the write ends,
    // with either response
    random_starts = 1;
    fork
      u_axi.write(STATUS, 32'h0, 4'hF, status);
      begin
        @(posedge s_axi_awvalid);
        #(1.5 * period_ns - 0.02);
        core_rst_n = 0;
      end
    join
    if (status != OKAY && status != SLVERR)
      fail($sformatf("a STATUS write cut by a core reset gave %s", response_name(status)));
    wait_cycles(40);
    check_status(1, 0);
    check_register(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
    random_starts = 0;
    wait_cycles(4);

    // a block start in the first core_clk cycle after the reset ends
    drive_core_reset(1);
    released = cycle;
    first_after = blocks_started;
    queue_block(6, 1, released + 4);
    queue_block(7, 1);
    wait_stream();
    if (start_cycles[first_after] != released + 4 || start_histories[first_after] != 5'b01111)
      fail("the first block after the core reset did not start where the bench placed it");
    wait_stream();
    wait_idle();
    check_registers();
    check_register(RESPONSE + 16'(4 * 9), response_words[9][31:0]);

    one_edge_core_resets();
  endtask

  // Core resets with the pin low across one rising edge, which keep the
  // domain in reset for three edges. The input corner turn starts to read a
  // block 4,032 cycles after its first sample arrives, so each reset is placed
  // around that read, and a whole block follows in the first cycle after it.
  // A read marker that the reset left behind would frame that block wrongly.
  task automatic one_edge_core_resets();
    longint began;
    longint released;
    int first_after;

    for (int offset = 4031; offset <= 4035; offset++) begin
      queue_block(offset % 8, 1, cycle + 10, -1, FRAME - 96);
      wait_stream();
      began = start_cycles[start_cycles.size() - 1];
      while (cycle < began + offset)
        @(negedge core_clk);
      drive_core_reset(0);
      drive_core_reset(1);
      released = cycle;
      first_after = blocks_started;
      queue_block((offset + 1) % 8, 1, released + 4);
      wait_stream();
      if (start_cycles[first_after] != released + 4 || start_histories[first_after] != 5'b01111)
        fail($sformatf("the block after the one-edge core reset at offset %0d did not start where the bench placed it",
                       offset));
      wait_idle();
    end
    check_registers();
  endtask

  task automatic run_cfg_reset();
    logic [31:0] changed;
    logic [31:0] data;
    int status;

    load_case("cfgreset");
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    check_register(RESPONSE, response_words[0][31:0]);

    // cfg reset while two blocks are in flight and two more arrive
    queue_block(0, 1, cycle + 10);
    queue_block(1, 1);
    queue_block(2, 0);
    queue_block(3, 0);
    wait_started(2, 1000);
    drive_cfg_reset(0);
    repeat (8)
      u_axi.tick();
    drive_cfg_reset(1);
    cfg_defaults();
    do
      u_axi.tick();
    while (cfg_history != 5'b01111);
    check_register(CTRL, 0);
    check_register(OVERLAP, overlap);
    check_register(SCALE, scale);
    check_register(SHIFT, shift);
    write_register(OVERLAP, case_overlap, 4'hF, SLVERR);
    write_register(SCALE, case_scale, 4'hF, SLVERR);
    check_register(OVERLAP, overlap);
    check_register(SCALE, scale);
    wait_stream();
    wait_idle();
    check_registers();

    // cfg reset right after one handshake access, then traffic
    changed = response_words[9][31:0] ^ 32'h0001_0001;
    write_register(RESPONSE + 16'(4 * 9), changed, 4'hF, OKAY);
    drive_cfg_reset(0);
    repeat (4)
      u_axi.tick();
    drive_cfg_reset(1);
    cfg_defaults();
    do
      u_axi.tick();
    while (cfg_history != 5'b01111);
    check_register(RESPONSE + 16'(4 * 9), changed);

    // cfg reset while a write waits for its response, which must never come
    u_axi.write_request(RESPONSE + 16'(4 * 9), ~changed, 4'hF, 0, 0, status);
    #(period_ns / 4.0);
    cfg_rst_n = 0;
    repeat (4)
      u_axi.tick();
    drive_cfg_reset(1);
    do
      u_axi.tick();
    while (cfg_history != 5'b01111);
    u_axi.read(RESPONSE + 16'(4 * 9), data, status);
    if (status != OKAY || data != changed && data != ~changed)
      fail($sformatf("a write cut by the cfg reset left %h (%s), expected %h or %h", data,
                     response_name(status), changed, ~changed));
    write_register(RESPONSE + 16'(4 * 9), response_words[9][31:0], 4'hF, OKAY);
    check_registers();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    queue_block(2, 1, cycle + 10);
    queue_block(3, 1);
    wait_stream();
    wait_idle();
    check_registers();
    check_response(0, FRAME - 1, 63);
    check_register(RESPONSE + 16'(4 * 9), response_words[9][31:0]);
  endtask

  task automatic run_enable_drain();
    longint first;

    load_case("workload");
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    first = cycle + 10;
    queue_block(0, 1, first);
    queue_block(1, 1);
    queue_block(2, 0);
    queue_block(3, 0);
    queue_block(4, 1, first + 5 * FRAME);

    wait_started(2, 1000);
    set_enable(0);
    wait_started(3, 100);
    check_status(0);
    write_register(OVERLAP, 32'd768, 4'hF, SLVERR);
    write_register(SCALE, 32'h0, 4'hF, SLVERR);
    write_register(SHIFT, 32'd3, 4'hF, SLVERR);
    write_register(RESPONSE + 16'(4 * 11), ~response_words[11][31:0], 4'hF, SLVERR);
    check_register(RESPONSE + 16'(4 * 11), 0, 0, SLVERR);
    check_register(OVERLAP, overlap);
    check_register(SCALE, scale);
    check_register(SHIFT, shift);

    // enabled again before the drain ends, for a start on a bubble frame
    wait_started(4, 100);
    set_enable(1);
    check_status(0);
    wait_stream();
    wait_idle();
    check_registers();
    configure(768, scale, shift);
    configure(case_overlap, scale, shift);
    check_response(11, 11, 1);

    restart_after_drain();
  endtask

  // A block counts as in flight for six frames from its start. Each block here
  // starts where the last one's drain ends, still a frame boundary, and then
  // one to three cycles later, where it sets a new frame phase. ENABLE is
  // cleared and set again during each drain.
  task automatic restart_after_drain();
    longint last;
    int index;

    set_enable(1);
    queue_block(5, 1, cycle + 10);
    wait_started(blocks_started + 1, 0);
    for (int delay = 0; delay < 4; delay++) begin
      last = start_cycles[start_cycles.size() - 1];
      set_enable(0);
      set_enable(1);
      index = start_cycles.size();
      queue_block((6 + delay) % 8, 1, last + 6 * FRAME + delay);
      wait_started(index + 1, 0);
      if (start_cycles[index] != last + 6 * FRAME + delay)
        fail($sformatf("the block %0d cycles after a drain started at cycle %0d, not %0d", delay,
                       start_cycles[index], last + 6 * FRAME + delay));
    end
    wait_stream();
    wait_idle();
    check_registers();
  endtask

  task automatic run_saturation();
    int accepted_before;

    load_case("saturation");
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    queue_block(0, 1, cycle + 10);
    wait_stream();
    wait_idle();
    sticky_sat = params_flags[0];
    if (!sticky_sat)
      fail("the saturation case does not expect SAT");
    check_registers();
    clear_sticky(STATUS_SAT);
    check_status(1);

    // one saturation event per block, at both phases of cfg_clk (I = 31
    // clamps once, at the last row stage)
    configure(case_overlap, 32'h0000_003F, 32'd20);
    for (int phase = 0; phase < 2; phase++) begin
      accepted_before = accepted_count;
      send_dc({10'd0, 10'd31}, 20, phase);
      check_register(ACCEPTED, accepted_before + 1);
    end

    // clamps towards the negative limit in the row FFT, and in both
    // directions in the response multiply and the output rounding
    send_dc({10'(-300), 10'(-300)}, 20, 0);
    configure(case_overlap, 32'h0000_003F, 32'd0);
    send_dc({10'(-1), 10'd1}, 0, 0);
    send_dc({10'd1, 10'(-1)}, 0, 0);

    // one gap per block, at both phases
    queue_constant(20'h0, 20'h0, 10, cycle + 2);
    queue_constant(20'h0, 20'h0, 3001);
    wait_started(blocks_started + 1, 200);
    check_status(0);
    clear_sticky(STATUS_GAP);
    check_status(0);
    wait_stream();
    wait_cycles(8);
    check_status(0);
    wait_idle();
    check_registers();

    handshake_resets();
  endtask

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;

    result = old;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  task automatic check_together(input logic [15:0] write_address, input logic [31:0] data,
                                input int write_expected, input logic [15:0] read_address,
                                input logic [31:0] read_expected);
    int write_status;
    int read_status;
    logic [31:0] read_data;

    u_axi.write_and_read(write_address, data, 4'hF, read_address, write_status, read_data, read_status);
    if (write_status != write_expected)
      fail($sformatf("write to %h beside a read gave %s", write_address, response_name(write_status)));
    if (read_status != OKAY)
      fail($sformatf("read of %h beside a write gave %s", read_address, response_name(read_status)));
    else if (read_data != read_expected)
      fail($sformatf("read of %h beside a write gave %h, expected %h", read_address, read_data,
                     read_expected));
  endtask

  task automatic run_response();
    logic [15:0] outside [0:10];
    logic [3:0] partial [0:4];
    logic [31:0] value;
    logic [31:0] data;
    int status;
    int read_status;
    int write_status;

    load_case("workload");

    // load and read back right after reset, engine idle
    load_response();
    check_response(0, FRAME - 1, 1);

    // addresses outside the map or not word aligned
    outside = '{16'h0020, 16'h0024, 16'h0100, 16'h3FFC, 16'h8000, 16'hFFFC, 16'h0005, 16'h000E,
                16'h4001, 16'h4002, 16'h7FFF};
    for (int i = 0; i < 11; i++) begin
      write_register(outside[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      check_register(outside[i], 0, 0, SLVERR);
    end
    check_registers();
    check_response(0, 1, 1);
    check_response(FRAME - 1, FRAME - 1, 1);

    // read-only registers
    write_register(ID, 32'h0, 4'hF, SLVERR);
    write_register(ACCEPTED, 32'h5, 4'hF, SLVERR);
    write_register(REFUSED_COUNT, 32'h5, 4'hF, SLVERR);
    check_registers();

    // the response takes whole words only
    partial = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
    for (int i = 0; i < 5; i++)
      write_register(RESPONSE + 16'(4 * 5), ~response_words[5][31:0], partial[i], SLVERR);
    check_response(5, 5, 1);

    // OVERLAP range and strobes
    write_register(OVERLAP, 32'd255, 4'hF, SLVERR);
    write_register(OVERLAP, 32'd2049, 4'hF, SLVERR);
    write_register(OVERLAP, 32'd0, 4'hF, SLVERR);
    write_register(OVERLAP, 32'hFFF, 4'hF, SLVERR);
    check_register(OVERLAP, overlap);
    write_register(OVERLAP, 32'd256, 4'hF, OKAY);
    overlap = 256;
    check_register(OVERLAP, overlap);
    write_register(OVERLAP, 32'd2048, 4'hF, OKAY);
    overlap = 2048;
    check_register(OVERLAP, overlap);
    write_register(OVERLAP, 32'hFFFF_F100, 4'hF, OKAY);
    overlap = 32'h100;
    check_register(OVERLAP, overlap);
    write_register(OVERLAP, 32'h0000_0700, 4'h2, OKAY);
    overlap = 32'h700;
    check_register(OVERLAP, overlap);
    write_register(OVERLAP, 32'h0000_0900, 4'h2, SLVERR);
    check_register(OVERLAP, overlap);
    write_register(OVERLAP, 32'h0000_0400, 4'h3, OKAY);
    overlap = 32'h400;
    check_register(OVERLAP, overlap);

    // byte strobes and unused bits
    write_register(SCALE, 32'hAABB_CCDD, 4'h2, OKAY);
    scale = merge(scale, 32'hAABB_CCDD, 4'h2) & 32'h00FF_FFFF;
    check_register(SCALE, scale);
    write_register(SCALE, 32'h1122_3344, 4'h5, OKAY);
    scale = merge(scale, 32'h1122_3344, 4'h5) & 32'h00FF_FFFF;
    check_register(SCALE, scale);
    write_register(SCALE, 32'hFFFF_FFFF, 4'h8, OKAY);
    write_register(SCALE, 32'h0, 4'h0, OKAY);
    check_register(SCALE, scale);
    write_register(SCALE, 32'hFFFF_FFFF, 4'hF, OKAY);
    scale = 32'h00FF_FFFF;
    check_register(SCALE, scale);
    write_register(SHIFT, 32'hFFFF_FFFF, 4'hF, OKAY);
    shift = 32'h1F;
    check_register(SHIFT, shift);
    write_register(SHIFT, 32'h0, 4'hE, OKAY);
    check_register(SHIFT, shift);
    write_register(CTRL, 32'h1, 4'h2, OKAY);
    check_register(CTRL, 0);
    write_register(CTRL, 32'hFFFF_FFFF, 4'h1, OKAY);
    enable = 1;
    check_register(CTRL, 1);
    write_register(CTRL, 32'h0, 4'hF, OKAY);
    enable = 0;
    write_register(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_registers();

    // a write and a read presented together
    check_together(SCALE, 32'h0012_3456, OKAY, SCALE, 32'h0012_3456);
    scale = 32'h0012_3456;
    value = ~response_words[100][31:0];
    check_together(RESPONSE + 16'(4 * 100), value, OKAY, RESPONSE + 16'(4 * 100), value);
    check_together(RESPONSE + 16'(4 * 100), response_words[100][31:0], OKAY, RESPONSE + 16'(4 * 101),
                   response_words[101][31:0]);
    check_together(16'h0020, 32'h1, SLVERR, CTRL, 32'h0);
    check_together(CTRL, 32'h1, OKAY, CTRL, 32'h1);
    set_enable(0);
    check_response(100, 100, 1);

    // a write presented while a response read waits for the core domain
    value = ~response_words[201][31:0];
    u_axi.read_then_write(RESPONSE + 16'(4 * 200), RESPONSE + 16'(4 * 201), value, read_status, data,
                          write_status);
    judge_read(RESPONSE + 16'(4 * 200), data, read_status, response_words[200][31:0], 32'hFFFF_FFFF, OKAY);
    judge_write(RESPONSE + 16'(4 * 201), value, 4'hF, write_status, OKAY);
    check_register(RESPONSE + 16'(4 * 200), response_words[200][31:0]);
    check_register(RESPONSE + 16'(4 * 201), value);
    write_register(RESPONSE + 16'(4 * 201), response_words[201][31:0], 4'hF, OKAY);

    // held responses and channels presented apart
    u_axi.bready_delay = 5;
    u_axi.rready_delay = 7;
    write_register(SHIFT, 32'd12, 4'hF, OKAY);
    shift = 12;
    check_register(SHIFT, shift);
    write_register(16'h0020, 32'h0, 4'hF, SLVERR);
    check_register(16'h0020, 0, 0, SLVERR);
    check_register(RESPONSE + 16'(4 * 6), response_words[6][31:0]);
    u_axi.bready_delay = 0;
    u_axi.rready_delay = 0;
    u_axi.write_request(SCALE, 32'h0000_0ABC, 4'hF, 3, 0, status);
    if (status == OKAY)
      u_axi.write_response(status);
    if (status != OKAY)
      fail($sformatf("write with its data first gave %s", response_name(status)));
    scale = 32'h0000_0ABC;
    u_axi.write_request(RESPONSE + 16'(4 * 6), response_words[6][31:0], 4'hF, 0, 3, status);
    if (status == OKAY)
      u_axi.write_response(status);
    if (status != OKAY)
      fail($sformatf("write with its address first gave %s", response_name(status)));
    check_registers();
    check_response(6, 6, 1);

    // the loaded response carries a block
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    queue_block(0, 1, cycle + 10);
    wait_stream();
    wait_idle();
    check_registers();

    set_enable(0);
    ready_held_accesses();
  endtask

  task automatic run_power_up();
    longint released;

    released = cycle;
    load_case("workload");
    queue_block(0, 0, released + 4);
    do
      u_axi.tick();
    while (cfg_history != 5'b01111);
    check_register(ID, ID_VALUE);
    wait_stream();
    if (start_cycles[0] != released + 4 || start_histories[0] != 5'b01111)
      fail("the block after power-up did not start in the first cycle after the reset");
    wait_cycles(8);
    check_registers();
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    queue_block(0, 1, cycle + 10);
    wait_stream();
    wait_idle();
    check_registers();
  endtask

  // A core reset alone, then a cfg reset alone with ENABLE set again before
  // the engine drains, each while blocks run with settings other than the
  // reset values. The blocks after each reset run with the registers' settings.
  task automatic run_config_resets();
    int first;

    load_case("cfgreset");
    load_response();
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);

    // a core reset alone: the copies come back from the registers, not from
    // their reset values
    first = blocks_started;
    queue_block(0, 1, cycle + 10);
    queue_block(1, 1);
    wait_started(first + 2, 1000);
    drive_core_reset(0);
    wait_cycles(8);
    drive_core_reset(1);
    wait_cycles(8);
    check_registers();
    queue_block(2, 1, cycle + 10);
    queue_block(3, 1);
    wait_stream();
    wait_idle();
    check_registers();

    // a cfg reset alone while blocks run back to back, and ENABLE set again
    // at once: the registers read their reset values, and block-starts are
    // refused until the engine has been idle once
    first = blocks_started;
    queue_block(0, 1, cycle + 10);
    queue_block(1, 1);
    queue_block(2, 0);
    queue_block(3, 0);
    wait_started(first + 2, 1000);
    drive_cfg_reset(0);
    repeat (8)
      u_axi.tick();
    drive_cfg_reset(1);
    cfg_defaults();
    do
      u_axi.tick();
    while (cfg_history != 5'b01111);
    set_enable(1);
    check_register(OVERLAP, overlap);
    check_register(SCALE, scale);
    check_register(SHIFT, shift);
    wait_stream();
    wait_idle();
    check_registers();

    // the case's settings again, for blocks accepted with them
    configure(case_overlap, case_scale, case_shift);
    queue_block(2, 1, cycle + 10);
    queue_block(3, 1);
    wait_stream();
    wait_idle();
    check_registers();
  endtask

  // Every kind of access with bready and rready held high throughout, so
  // that a response given twice would be taken twice
  task automatic ready_held_accesses();
    logic [31:0] data;
    int write_status;
    int read_status;
    int first;

    u_axi.hold_ready(1);
    check_registers();
    configure(512, 32'h00AB_CDEF, 32'd3);
    check_registers();
    for (int k = 0; k < 16; k++)
      write_register(RESPONSE + 16'(4 * k), response_words[k][31:0], 4'hF, OKAY);
    check_response(0, 15, 1);
    write_register(ID, 32'h0, 4'hF, SLVERR);
    write_register(RESPONSE, 32'h0, 4'h3, SLVERR);
    check_register(16'h0100, 32'h0, 32'h0, SLVERR);
    clear_sticky(STATUS_SAT | STATUS_GAP | STATUS_REFUSED);
    u_axi.write_and_read(SCALE, 32'h0012_3456, 4'hF, SCALE, write_status, data, read_status);
    if (write_status != OKAY || read_status != OKAY || data != 32'h0012_3456)
      fail($sformatf("write and read of SCALE with ready held gave %s, %s, %h",
                     response_name(write_status), response_name(read_status), data));
    scale = 32'h0012_3456;
    u_axi.write_and_read(RESPONSE + 16'(4 * 20), response_words[20][31:0], 4'hF, RESPONSE + 16'(4 * 20),
                         write_status, data, read_status);
    if (write_status != OKAY || read_status != OKAY || data != response_words[20][31:0])
      fail($sformatf("write and read of RESPONSE with ready held gave %s, %s, %h",
                     response_name(write_status), response_name(read_status), data));
    check_registers();

    // a block with ready held, and the checks again after it
    first = blocks_started;
    configure(case_overlap, case_scale, case_shift);
    set_enable(1);
    queue_block(0, 1, cycle + 10);
    wait_started(first + 1, 100);
    check_status(0);
    wait_stream();
    wait_idle();
    check_registers();
    u_axi.hold_ready(0);
    check_registers();
  endtask

  // Both handshake toggles at 1 after an odd number of requests, then a cfg
  // reset alone while a block runs and has set SAT, once with the pin falling
  // before a core_clk edge between cfg_clk edges and once before a cfg_clk
  // edge. A cfg reset clears both toggles, so one STATUS write after it leaves
  // both at 1. The block is the DC block that saturates exactly once, so SAT
  // is not set again after the reset. No request may act twice: SAT stays
  // set and the response memory keeps its words.
  task automatic handshake_resets();
    logic [31:0] data;
    int status;
    longint began;

    for (int phase = 0; phase < 2; phase++) begin
      drive_cfg_reset(0);
      repeat (4)
        u_axi.tick();
      drive_cfg_reset(1);
      cfg_defaults();
      do
        u_axi.tick();
      while (cfg_history != 5'b01111);
      configure(case_overlap, 32'h0000_003F, 32'd20);
      set_enable(1);
      clear_sticky(STATUS_SAT | STATUS_GAP | STATUS_REFUSED);
      queue_constant({10'd0, 10'd31}, dc_output({10'd0, 10'd31}, response_words[0][31:0], 20), -1,
                     cycle + 10);
      wait_started(blocks_started + 1, 0);
      began = cycle;
      do begin
        wait_cycles(64);
        u_axi.read(STATUS, data, status);
      end while (status == OKAY && !data[8] && cycle < began + 4 * FRAME);
      if (status != OKAY || !data[8])
        fail($sformatf("the saturation block did not set SAT (STATUS %h, %s)", data, response_name(status)));
      u_axi.tick();
      #((phase + 0.25) * period_ns);
      cfg_rst_n = 0;
      repeat (6)
        u_axi.tick();
      drive_cfg_reset(1);
      cfg_defaults();
      do
        u_axi.tick();
      while (cfg_history != 5'b01111);
      wait_stream();
      wait_idle();
      sticky_sat = 1;
      check_registers();
      check_response(0, FRAME - 1, 61);
    end
  endtask

  task automatic load_defaults();
    logic [31:0] values [0:4];

    read_params("workload", values);
    default_scale = values[1];
    default_shift = values[2];
    cfg_defaults();
  endtask

  initial begin
    test = "workload";
    void'($value$plusargs("test=%s", test));
    load_defaults();
    power_up();
    if (test == "power_up") begin
      run_power_up();
    end else begin
      wait_cycles(8);
      check_registers();
      case (test)
        "workload": run_workload();
        "overlap256": run_overlap("overlap256");
        "overlap2048": run_overlap("overlap2048");
        "refusal_gaps": run_refusal_gaps();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "enable_drain": run_enable_drain();
        "saturation": run_saturation();
        "response": run_response();
        "config_resets": run_config_resets();
        default: fail({"unknown test ", test});
      endcase
    end
    wait_cycles(16);
    if (u_scoreboard.pending() > 0)
      fail($sformatf("%0d blocks never left", u_scoreboard.pending()));
    if (u_scoreboard.latency_known)
      $display("FIGURE latency_cycles %0d", u_scoreboard.latency);
    test_done = 1;
    $finish;
  end

endmodule
