// Register testbench: AXI4-Lite access rules, concurrent requests, the core handshake and both resets

module tb_registers;

  import cde_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // cfg_clk is core_clk divided by two, so both rise together on every other
  // core_clk edge. One process drives both, so that no flop of either domain
  // sees the other's edge first.
  initial begin
    forever begin
      #0.588;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.588;
      core_clk = 1'b0;
    end
  end

  logic        awvalid = 1'b0;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bready = 1'b0;
  logic        arvalid = 1'b0;
  logic [15:0] araddr = '0;
  logic        rready = 1'b0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic core_reset_n;
  logic cfg_reset_n;
  logic core_port_reset_n;
  logic cfg_port_reset_n;
  logic config_clk;
  logic config_clock_enable;

  cde_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(1'b0),
    .reset_n_early(core_port_reset_n),
    .reset_n_out(core_reset_n)
  );

  cde_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_n_in(cfg_rst_n),
    .scan_mode(1'b0),
    .reset_n_early(cfg_port_reset_n),
    .reset_n_out(cfg_reset_n)
  );

  cde_clock_gate u_gate_regs (
    .clk(cfg_clk),
    .enable(config_clock_enable),
    .hold(~cfg_reset_n),
    .test_enable(1'b0),
    .gated_clk(config_clk)
  );

  logic        enable;
  logic [11:0] overlap_setting;
  logic [23:0] scale_setting;
  logic [4:0]  shift_setting;
  logic [11:0] overlap;
  logic [23:0] scale;
  logic [4:0]  shift;
  logic        idle = 1'b1;
  logic        settings_stale;
  logic [2:0]  sticky;
  logic [31:0] accepted_count;
  logic [31:0] refused_count;
  logic        request_toggle;
  logic        request_clear;
  logic        request_write;
  logic [11:0] request_bin;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        access_request;
  logic        access_write;
  logic [11:0] access_bin;
  logic [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;
  logic        accepted_event = 1'b0;
  logic        refused_event = 1'b0;
  logic        gap_event = 1'b0;
  logic        sat_pulse = 1'b0;
  logic        sat_on_clear = 1'b0;
  logic        sat_event;

  cde_registers u_regs (
    .clk(cfg_clk),
    .config_clk(config_clk),
    .rst_n(cfg_reset_n),
    .port_rst_n(cfg_port_reset_n),
    .core_rst_n(core_reset_n),
    .s_axi_awvalid(awvalid),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bready(bready),
    .s_axi_arvalid(arvalid),
    .s_axi_araddr(araddr),
    .s_axi_rready(rready),
    .s_axi_awready(awready),
    .s_axi_wready(wready),
    .s_axi_bvalid(bvalid),
    .s_axi_bresp(bresp),
    .s_axi_arready(arready),
    .s_axi_rvalid(rvalid),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .config_clock_enable(config_clock_enable),
    .enable(enable),
    .overlap(overlap_setting),
    .scale(scale_setting),
    .shift(shift_setting),
    .idle(idle),
    .sticky(sticky),
    .accepted_count(accepted_count),
    .refused_count(refused_count),
    .request_toggle(request_toggle),
    .request_clear(request_clear),
    .request_write(request_write),
    .request_bin(request_bin),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .reply_error(reply_error),
    .reply_data(reply_data)
  );

  cde_core_registers u_core_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cfg_rst_n(cfg_reset_n),
    .idle(idle),
    .settings_stale(settings_stale),
    .accepted_event(accepted_event),
    .refused_event(refused_event),
    .gap_event(gap_event),
    .sat_event(sat_event),
    .overlap_setting(overlap_setting),
    .scale_setting(scale_setting),
    .shift_setting(shift_setting),
    .overlap(overlap),
    .scale(scale),
    .shift(shift),
    .sticky(sticky),
    .accepted_count(accepted_count),
    .refused_count(refused_count),
    .request_toggle(request_toggle),
    .request_clear(request_clear),
    .request_write(request_write),
    .request_bin(request_bin),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .reply_error(reply_error),
    .reply_data(reply_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_bin(access_bin),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // a saturation event can be forced into the very cycle that executes a clear
  assign sat_event = sat_pulse | (sat_on_clear & u_core_regs.clear_mask[0]);

  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      $display("%0t: %s is %h, expected %h", $time, name, actual, wanted);
    end
  endtask

  // response memory behind the access port, with a settable latency
  logic [31:0] memory[4096];
  int memory_latency = 3;
  int memory_writes = 0;
  int memory_reads = 0;

  // The memory sees a request one edge after the core end issued it, so the
  // idle flag and the reset are checked as they were at the issuing edge. A
  // write issued just before the core domain takes its reset is allowed.
  logic idle_at_issue = 1'b1;
  logic reset_n_at_issue = 1'b0;

  always @(posedge core_clk) begin
    if (access_request) begin
      logic write;
      logic [11:0] bin;
      logic [31:0] value;
      write = access_write;
      bin = access_bin;
      value = access_wdata;
      checks++;
      if (!idle_at_issue || !reset_n_at_issue) begin
        errors++;
        $display("%0t: access issued while busy or in reset", $time);
      end
      fork
        begin
          repeat (memory_latency) @(posedge core_clk);
          if (write) begin
            memory[bin] = value;
            memory_writes++;
          end else begin
            memory_reads++;
          end
          access_rdata <= memory[bin];
          access_done <= 1'b1;
          @(posedge core_clk);
          access_done <= 1'b0;
        end
      join_none
    end
    idle_at_issue <= idle;
    reset_n_at_issue <= core_reset_n;
  end

  // Reset timing. A domain is in reset at a rising edge of its clock when its
  // pin was low at one of the edges two to four back, so it takes the reset on
  // the third edge after the pin falls and runs from the fifth after it rises.
  // Both clocks rise together, so one block keeps both pin histories and the
  // transfer records that the tasks below read, and no other block races it.
  logic [4:0] core_pins = '0;
  logic [4:0] cfg_pins = '0;
  logic       core_in_reset = 1'b1;
  logic       cfg_in_reset = 1'b1;
  int         reset_timing_errors = 0;
  int         core_edges_in_reset = 0;
  int         cfg_edges_in_reset = 0;
  int         requests_in_cfg_reset = 0;

  logic core_reset_at_last_cfg_edge = 1'b1;
  logic write_taken_in_core_reset;
  logic read_taken_in_core_reset;
  logic read_taken_last_in_core_reset;
  logic read_taken_first_after_core_reset;
  logic awaiting_write_acknowledge = 1'b0;
  logic core_reset_at_write_acknowledge;

  always @(posedge core_clk) begin
    core_pins = {core_pins[3:0], core_rst_n};
    core_in_reset = core_pins[4:2] != 3'b111;
    if (core_reset_n !== !core_in_reset) begin
      reset_timing_errors++;
      $display("%0t: core domain reset is %b, pins %b", $time, !core_reset_n, core_pins);
    end
    if (core_in_reset) begin
      core_edges_in_reset++;
    end

    // the core end acts on no request while the cfg reset is applied
    if (!cfg_reset_n && u_core_regs.execute) begin
      requests_in_cfg_reset++;
      $display("%0t: the core end acts on a request during a cfg reset", $time);
    end

    // a write issued by the core end and the first cfg edge after it, the one
    // that sees its acknowledge
    if (access_request && access_write) begin
      awaiting_write_acknowledge = 1'b1;
    end

    if (cfg_clk) begin
      cfg_pins = {cfg_pins[3:0], cfg_rst_n};
      cfg_in_reset = cfg_pins[4:2] != 3'b111;
      if (cfg_reset_n !== !cfg_in_reset) begin
        reset_timing_errors++;
        $display("%0t: cfg domain reset is %b, pins %b", $time, !cfg_reset_n, cfg_pins);
      end
      if (cfg_in_reset) begin
        cfg_edges_in_reset++;
      end
      if (awvalid && awready && wvalid && wready) begin
        write_taken_in_core_reset = core_in_reset;
      end
      if (arvalid && arready) begin
        read_taken_in_core_reset = core_in_reset;
        read_taken_last_in_core_reset = core_in_reset && core_pins[2:0] == 3'b111;
        read_taken_first_after_core_reset = core_reset_at_last_cfg_edge && !core_in_reset;
      end
      if (awaiting_write_acknowledge) begin
        core_reset_at_write_acknowledge = core_in_reset;
        awaiting_write_acknowledge = 1'b0;
      end
      core_reset_at_last_cfg_edge = core_in_reset;
    end
  end

  // The AXI ready and valid outputs and rdata fall at once with the cfg reset
  // pin and stay low while it is low.
  int outputs_up_in_reset = 0;

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (awready || wready || arready || bvalid || rvalid || rdata != 32'd0) begin
      outputs_up_in_reset++;
      $display("%0t: AXI outputs still up as the cfg reset pin falls", $time);
    end
  end

  always @(core_clk) begin
    if (!cfg_rst_n && (awready || wready || arready || bvalid || rvalid || rdata != 32'd0)) begin
      outputs_up_in_reset++;
      $display("%0t: AXI outputs up while the cfg reset pin is low", $time);
    end
  end

  // port rules checked on every cfg edge
  int transfers_in_reset = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || !cfg_reset_n) begin
      if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready) || (bvalid && bready) || (rvalid && rready)) begin
        transfers_in_reset++;
      end
    end
    if (!rvalid && rdata !== 32'd0) begin
      errors++;
      $display("%0t: rdata %h while rvalid is low", $time, rdata);
    end
  end

  // AXI4-Lite master. It drives on the falling core_clk edge inside the high
  // half of cfg_clk, which is no rising edge of either clock. With ready held
  // high, bvalid and rvalid must fall at the edge that takes the response.
  task automatic cfg_tick();
    do @(negedge core_clk); while (!cfg_clk);
  endtask

  task automatic cfg_edges(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                output logic [1:0] response);
    cfg_tick();
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    bready = 1'b1;
    do @(posedge cfg_clk); while (!(awready && wready));
    cfg_tick();
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge cfg_clk); while (!bvalid);
    response = bresp;
    cfg_tick();
    check("bvalid after the edge that took the response", 32'(bvalid), 32'd0);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    cfg_tick();
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    do @(posedge cfg_clk); while (!arready);
    cfg_tick();
    arvalid = 1'b0;
    do @(posedge cfg_clk); while (!rvalid);
    value = rdata;
    response = rresp;
    cfg_tick();
    check("rvalid after the edge that took the response", 32'(rvalid), 32'd0);
    rready = 1'b0;
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    write_register(address, value, strobe, response);
    check($sformatf("bresp of write %h to %h", value, address), 32'(response), 32'(wanted));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] value;
    logic [1:0] response;
    read_register(address, value, response);
    check($sformatf("rresp of read %h", address), 32'(response), 32'(wanted_response));
    check($sformatf("rdata of read %h", address), value, wanted);
  endtask

  task automatic pulse_core(ref logic signal, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      signal = 1'b1;
      @(negedge core_clk);
      signal = 1'b0;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // an event held high for several consecutive core_clk cycles
  task automatic hold_core(ref logic signal, input int count);
    @(negedge core_clk);
    signal = 1'b1;
    core_cycles(count);
    signal = 1'b0;
  endtask

  // A RESPONSE write with the core reset pin falling on a falling core_clk
  // edge some cycles after awvalid. The ending follows from the edge at which
  // the core domain takes the reset: in reset at the edge that takes the
  // write, or before the core end acts on it, SLVERR and no change. Once the
  // write is issued, OKAY, or SLVERR if the reset comes at the cfg_clk edge
  // that sees its acknowledge. Endings seen: bit 0 SLVERR in reset at the
  // transfer, bit 1 SLVERR while waiting, bit 2 SLVERR written, bit 3 OKAY.
  task automatic core_reset_during_write(input int delay, input logic [11:0] bin, input logic [31:0] value,
                                         inout logic [31:0] word, inout int endings);
    logic [1:0] response;
    logic [1:0] wanted;
    logic written;
    int writes;

    core_cycles(8);
    writes = memory_writes;
    fork
      write_register(16'h4000 + 16'(4 * bin), value, 4'hF, response);
      begin
        @(posedge awvalid);
        core_cycles(delay);
        core_rst_n = 1'b0;
      end
    join
    core_cycles(12);
    written = memory_writes != writes;
    if (write_taken_in_core_reset) begin
      wanted = SLVERR;
      check($sformatf("write taken in core reset, delay %0d, written", delay), 32'(written), 32'd0);
      endings |= 1;
    end else if (!written) begin
      wanted = SLVERR;
      endings |= 2;
    end else if (core_reset_at_write_acknowledge) begin
      wanted = SLVERR;
      endings |= 4;
    end else begin
      wanted = OKAY;
      endings |= 8;
    end
    check($sformatf("bresp of a write cut by a core reset, delay %0d", delay), 32'(response), 32'(wanted));

    core_rst_n = 1'b1;
    core_cycles(6);
    if (written) begin
      word = value;
    end
    expect_read(16'h4000 + 16'(4 * bin), word, OKAY);
  endtask

  // A RESPONSE read started two core_clk cycles after a given point, with the
  // core reset pin rising some cycles after that point. It gets SLVERR while
  // the core domain is in reset at the edge that takes it, and the word from
  // the first cfg_clk edge at which the domain runs. Endings seen: bit 0
  // SLVERR at the last cfg edge in reset, bit 1 the word at the first cfg
  // edge after it.
  task automatic read_after_core_reset(input int delay, input logic [11:0] bin, input logic [31:0] word,
                                       inout int endings);
    logic [31:0] value;
    logic [1:0] response;

    core_cycles(1);
    core_rst_n = 1'b0;
    core_cycles(8);
    fork
      begin
        core_cycles(2);
        read_register(16'h4000 + 16'(4 * bin), value, response);
      end
      begin
        core_cycles(delay);
        core_rst_n = 1'b1;
      end
    join
    if (read_taken_in_core_reset) begin
      check($sformatf("rresp of a read in core reset, delay %0d", delay), 32'(response), 32'(SLVERR));
      check($sformatf("rdata of a read in core reset, delay %0d", delay), value, 32'd0);
      if (read_taken_last_in_core_reset) begin
        endings |= 1;
      end
    end else begin
      check($sformatf("rresp of a read after core reset, delay %0d", delay), 32'(response), 32'(OKAY));
      check($sformatf("rdata of a read after core reset, delay %0d", delay), value, word);
      if (read_taken_first_after_core_reset) begin
        endings |= 2;
      end
    end
    core_cycles(4);
  endtask

  // start_enable of the engine: a block-start is accepted only when this is 1
  logic start_enable;

  assign start_enable = enable & ~settings_stale;

  int reads_before;
  int writes_before;
  logic [31:0] value;
  logic [1:0] response;
  int write_done_time;
  int read_done_time;
  int endings;
  logic [31:0] response_word;

  initial begin
    // both pins rise together, and the first read is offered to the fifth
    // cfg_clk edge after them, the first at which the slave runs
    core_cycles(5);
    cfg_tick();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_edges(4);

    // reset values
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CTRL, 32'd0, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    expect_read(ADDR_OVERLAP, 32'(OVERLAP_DEFAULT), OKAY);
    expect_read(ADDR_SCALE, 32'(SCALE_DEFAULT), OKAY);
    expect_read(ADDR_SHIFT, 32'(SHIFT_DEFAULT), OKAY);
    expect_read(ADDR_ACCEPTED, 32'd0, OKAY);
    expect_read(ADDR_REFUSED, 32'd0, OKAY);

    // CTRL and byte strobes
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_CTRL, 32'd1, OKAY);
    check("enable", 32'(enable), 32'd1);
    expect_write(ADDR_CTRL, 32'd0, 4'hE, OKAY);
    expect_read(ADDR_CTRL, 32'd1, OKAY);
    expect_write(ADDR_CTRL, 32'd0, 4'h1, OKAY);
    expect_read(ADDR_CTRL, 32'd0, OKAY);

    // OVERLAP range and strobes
    expect_write(ADDR_OVERLAP, 32'd256, 4'hF, OKAY);
    expect_read(ADDR_OVERLAP, 32'd256, OKAY);
    expect_write(ADDR_OVERLAP, 32'd2048, 4'hF, OKAY);
    expect_read(ADDR_OVERLAP, 32'd2048, OKAY);
    expect_write(ADDR_OVERLAP, 32'd255, 4'hF, SLVERR);
    expect_write(ADDR_OVERLAP, 32'd2049, 4'hF, SLVERR);
    expect_write(ADDR_OVERLAP, 32'd0, 4'hF, SLVERR);
    expect_read(ADDR_OVERLAP, 32'd2048, OKAY);
    expect_write(ADDR_OVERLAP, 32'h0001_0300, 4'hF, OKAY);
    expect_read(ADDR_OVERLAP, 32'h300, OKAY);
    expect_write(ADDR_OVERLAP, 32'h0000_0210, 4'h2, OKAY);
    expect_read(ADDR_OVERLAP, 32'h200, OKAY);
    expect_write(ADDR_OVERLAP, 32'h0000_0010, 4'h1, OKAY);
    expect_read(ADDR_OVERLAP, 32'h210, OKAY);
    expect_write(ADDR_OVERLAP, 32'h0000_0000, 4'h2, SLVERR);
    expect_read(ADDR_OVERLAP, 32'h210, OKAY);

    // SCALE and SHIFT
    expect_write(ADDR_SCALE, 32'hFFAB_CDEF, 4'hF, OKAY);
    expect_read(ADDR_SCALE, 32'hAB_CDEF, OKAY);
    expect_write(ADDR_SCALE, 32'h0012_0000, 4'h4, OKAY);
    expect_read(ADDR_SCALE, 32'h12_CDEF, OKAY);
    expect_write(ADDR_SCALE, 32'h0034_5678, 4'h3, OKAY);
    expect_read(ADDR_SCALE, 32'h12_5678, OKAY);
    expect_write(ADDR_SCALE, 32'h0012_CDEF, 4'hF, OKAY);
    expect_write(ADDR_SHIFT, 32'hFFFF_FF3F, 4'hF, OKAY);
    expect_read(ADDR_SHIFT, 32'h1F, OKAY);
    expect_write(ADDR_SHIFT, 32'h0000_0003, 4'hE, OKAY);
    expect_read(ADDR_SHIFT, 32'h1F, OKAY);

    // copies follow while idle
    core_cycles(4);
    check("overlap copy", 32'(overlap), 32'h210);
    check("scale copy", 32'(scale), 32'h12_CDEF);
    check("shift copy", 32'(shift), 32'h1F);

    // read-only and unmapped addresses
    expect_write(ADDR_ID, 32'd0, 4'hF, SLVERR);
    expect_write(ADDR_ACCEPTED, 32'd0, 4'hF, SLVERR);
    expect_write(ADDR_REFUSED, 32'd0, 4'hF, SLVERR);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_write(16'h0020, 32'd1, 4'hF, SLVERR);
    expect_read(16'h0020, 32'd0, SLVERR);
    expect_write(16'h3FFC, 32'd1, 4'hF, SLVERR);
    expect_read(16'h3FFC, 32'd0, SLVERR);
    expect_write(16'h8000, 32'd1, 4'hF, SLVERR);
    expect_read(16'hFFFC, 32'd0, SLVERR);
    expect_write(16'h0005, 32'd1, 4'hF, SLVERR);
    expect_read(16'h0006, 32'd0, SLVERR);
    expect_write(16'h4002, 32'd1, 4'hF, SLVERR);
    expect_read(16'h4001, 32'd0, SLVERR);
    expect_read(ADDR_CTRL, 32'd0, OKAY);

    // RESPONSE writes and reads while idle
    writes_before = memory_writes;
    expect_write(16'h4000, 32'h1111_0001, 4'hF, OKAY);
    expect_write(16'h4004, 32'h2222_0002, 4'hF, OKAY);
    expect_write(16'h5FFC, 32'h3333_0003, 4'hF, OKAY);
    expect_write(16'h6000, 32'h4444_0004, 4'hF, OKAY);
    expect_write(16'h7FFC, 32'h5555_0005, 4'hF, OKAY);
    expect_write(16'h4008, 32'hDEAD_BEEF, 4'h7, SLVERR);
    check("response writes", 32'(memory_writes - writes_before), 32'd5);
    check("bin 2047", memory[2047], 32'h3333_0003);
    expect_read(16'h4000, 32'h1111_0001, OKAY);
    expect_read(16'h4004, 32'h2222_0002, OKAY);
    expect_read(16'h5FFC, 32'h3333_0003, OKAY);
    expect_read(16'h6000, 32'h4444_0004, OKAY);
    expect_read(16'h7FFC, 32'h5555_0005, OKAY);
    memory_latency = 40;
    expect_read(16'h7FFC, 32'h5555_0005, OKAY);
    memory_latency = 3;

    // busy engine: configuration and RESPONSE refused, CTRL and STATUS served
    idle = 1'b0;
    core_cycles(2);
    writes_before = memory_writes;
    reads_before = memory_reads;
    expect_write(ADDR_OVERLAP, 32'd512, 4'hF, SLVERR);
    expect_write(ADDR_SCALE, 32'd0, 4'hF, SLVERR);
    expect_write(ADDR_SHIFT, 32'd0, 4'hF, SLVERR);
    expect_write(16'h4000, 32'd0, 4'hF, SLVERR);
    expect_read(16'h4000, 32'd0, SLVERR);
    expect_write(ADDR_CTRL, 32'd1, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    expect_write(ADDR_STATUS, 32'h700, 4'hF, OKAY);
    expect_read(ADDR_OVERLAP, 32'h210, OKAY);
    check("no access while busy", 32'(memory_writes - writes_before + memory_reads - reads_before), 32'd0);
    idle = 1'b1;
    core_cycles(2);

    // busy rises between the cfg check and the core: the core refuses
    fork
      expect_write(16'h4010, 32'h0BAD_0BAD, 4'hF, SLVERR);
      begin
        @(posedge request_toggle or negedge request_toggle);
        idle = 1'b0;
      end
    join
    check("late busy leaves the bin", memory[4], 32'hx);
    idle = 1'b1;
    core_cycles(2);

    // sticky bits and counters
    pulse_core(sat_pulse, 1);
    pulse_core(gap_event, 2);
    pulse_core(refused_event, 3);
    pulse_core(accepted_event, 5);
    expect_read(ADDR_STATUS, 32'h701, OKAY);
    expect_read(ADDR_ACCEPTED, 32'd5, OKAY);
    expect_read(ADDR_REFUSED, 32'd3, OKAY);
    expect_write(ADDR_STATUS, 32'h100, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h601, OKAY);
    expect_write(ADDR_STATUS, 32'h600, 4'hD, OKAY);
    expect_read(ADDR_STATUS, 32'h601, OKAY);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);

    // One-cycle events count at a core_clk edge that is also a cfg_clk edge,
    // at one that is not, and on consecutive cycles. SAT comes at the first
    // kind only and GAP at the second only.
    cfg_tick();
    pulse_core(sat_pulse, 1);
    cfg_tick();
    pulse_core(refused_event, 1);
    cfg_tick();
    core_cycles(1);
    pulse_core(gap_event, 1);
    cfg_tick();
    core_cycles(1);
    pulse_core(refused_event, 1);
    hold_core(accepted_event, 3);
    core_cycles(1);
    pulse_core(accepted_event, 1);
    expect_read(ADDR_STATUS, 32'h701, OKAY);
    expect_read(ADDR_ACCEPTED, 32'd9, OKAY);
    expect_read(ADDR_REFUSED, 32'd5, OKAY);
    expect_write(ADDR_STATUS, 32'h500, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h201, OKAY);
    expect_write(ADDR_STATUS, 32'h200, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);

    // an event in the cycle of the clear wins
    pulse_core(sat_pulse, 1);
    sat_on_clear = 1'b1;
    expect_write(ADDR_STATUS, 32'h100, 4'hF, OKAY);
    sat_on_clear = 1'b0;
    expect_read(ADDR_STATUS, 32'h101, OKAY);
    expect_write(ADDR_STATUS, 32'h100, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);

    // a write and a read waiting together: the write goes first
    cfg_tick();
    awvalid = 1'b1;
    awaddr = ADDR_OVERLAP;
    wvalid = 1'b1;
    wdata = 32'd700;
    wstrb = 4'hF;
    bready = 1'b1;
    arvalid = 1'b1;
    araddr = ADDR_OVERLAP;
    rready = 1'b1;
    write_done_time = 0;
    read_done_time = 0;
    fork
      begin
        do @(posedge cfg_clk); while (!(awready && wready));
        cfg_tick();
        awvalid = 1'b0;
        wvalid = 1'b0;
        do @(posedge cfg_clk); while (!bvalid);
        write_done_time = int'($time);
        check("concurrent bresp", 32'(bresp), 32'(OKAY));
      end
      begin
        do @(posedge cfg_clk); while (!arready);
        cfg_tick();
        arvalid = 1'b0;
        do @(posedge cfg_clk); while (!rvalid);
        read_done_time = int'($time);
        check("concurrent rdata", rdata, 32'd700);
      end
    join
    cfg_tick();
    bready = 1'b0;
    rready = 1'b0;
    checks++;
    if (!(write_done_time < read_done_time)) begin
      errors++;
      $display("concurrent: write done at %0d, read at %0d", write_done_time, read_done_time);
    end

    // core reset alone
    pulse_core(gap_event, 1);
    pulse_core(accepted_event, 2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(3);
    expect_read(ADDR_STATUS, 32'h3, OKAY);
    expect_read(ADDR_ACCEPTED, 32'd0, OKAY);
    expect_write(ADDR_STATUS, 32'h200, 4'hF, SLVERR);
    expect_write(16'h4000, 32'h0, 4'hF, SLVERR);
    expect_read(16'h4000, 32'h0, SLVERR);
    expect_write(ADDR_OVERLAP, 32'd300, 4'hF, OKAY);
    check("overlap copy in core reset", 32'(overlap), 32'(OVERLAP_DEFAULT));
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the domain runs from the fifth edge after the pin rises, and the copies
    // load on that edge
    core_cycles(4);
    check("overlap copy at the last core edge in reset", 32'(overlap), 32'(OVERLAP_DEFAULT));
    core_cycles(1);
    check("overlap copy after core reset", 32'(overlap), 32'd300);
    expect_read(16'h4000, 32'h1111_0001, OKAY);

    // core reset while a RESPONSE read waits in the core domain
    memory_latency = 60;
    fork
      expect_read(16'h4004, 32'd0, SLVERR);
      begin
        @(posedge access_request);
        core_cycles(5);
        core_rst_n = 1'b0;
        core_cycles(6);
        core_rst_n = 1'b1;
      end
    join
    core_cycles(80);
    memory_latency = 3;
    expect_read(16'h4004, 32'h2222_0002, OKAY);

    // Core reset as a RESPONSE write is handed over: SLVERR and no change.
    // The pin falls just after awready rises, so the edge that takes the
    // write still sees the core domain running and passes the request, and
    // the domain takes the reset at the next core_clk edge, the one that
    // would act on it.
    writes_before = memory_writes;
    fork
      expect_write(16'h4000, 32'h0BAD_0BAD, 4'hF, SLVERR);
      begin
        @(posedge awready);
        #0.1;
        core_rst_n = 1'b0;
        core_cycles(6);
        core_rst_n = 1'b1;
      end
    join
    check("write taken while the core domain runs", 32'(write_taken_in_core_reset), 32'd0);
    core_cycles(20);
    check("write dropped by core reset", 32'(memory_writes - writes_before), 32'd0);
    expect_read(16'h4000, 32'h1111_0001, OKAY);

    // core resets at successive core_clk edges around a RESPONSE write give
    // every ending that the specification allows
    expect_write(16'h4040, 32'h0000_0040, 4'hF, OKAY);
    response_word = 32'h0000_0040;
    endings = 0;
    for (int delay = 0; delay < 8; delay++) begin
      core_reset_during_write(delay, 12'd16, 32'hC0DE_0000 | 32'(delay), response_word, endings);
    end
    check("endings of RESPONSE writes cut by a core reset", 32'(endings), 32'hF);

    // RESPONSE reads around the end of a core reset: SLVERR at the last
    // cfg_clk edge in reset, the word at the first one after it
    endings = 0;
    for (int delay = 0; delay < 6; delay++) begin
      read_after_core_reset(delay, 12'd16, response_word, endings);
    end
    check("endings of RESPONSE reads around the end of a core reset", 32'(endings), 32'h3);

    // cfg reset alone, after an odd number of core accesses
    expect_write(ADDR_CTRL, 32'd1, 4'hF, OKAY);
    expect_write(ADDR_OVERLAP, 32'd256, 4'hF, OKAY);
    expect_write(16'h4100, 32'h0000_0100, 4'hF, OKAY);
    if (!request_toggle) begin
      expect_read(16'h4100, 32'h0000_0100, OKAY);
    end
    core_cycles(4);
    check("toggle is odd", 32'(request_toggle), 32'd1);
    idle = 1'b0;
    cfg_tick();
    cfg_rst_n = 1'b0;

    // the registers take the reset on the third cfg_clk edge after the pin
    // falls, and from then on starts are held until the engine is idle
    cfg_edges(2);
    cfg_tick();
    check("enable before the third cfg edge", 32'(enable), 32'd1);
    cfg_edges(1);
    cfg_tick();
    check("enable in cfg reset", 32'(enable), 32'd0);
    check("overlap register in cfg reset", 32'(overlap_setting), 32'(OVERLAP_DEFAULT));
    check("overlap copy keeps the core value in cfg reset", 32'(overlap), 32'd256);
    check("request cleared", 32'(request_toggle), 32'd0);
    check("acknowledge cleared", 32'(acknowledge_toggle), 32'd0);
    check("starts held in cfg reset", 32'(settings_stale), 32'd1);
    core_cycles(4);

    // ENABLE set again by a write offered right after the last cfg_clk edge in
    // reset, so that the fifth edge after the pin rises, the first at which
    // the slave runs, sees it. The write is served, and starts stay held
    // while the engine is busy.
    cfg_tick();
    cfg_rst_n = 1'b1;
    cfg_edges(4);
    expect_write(ADDR_CTRL, 32'd1, 4'hF, OKAY);
    check("enable set again after cfg reset", 32'(enable), 32'd1);
    check("starts refused with ENABLE set again while busy", 32'(start_enable), 32'd0);
    core_cycles(8);
    check("overlap copy while busy after cfg reset", 32'(overlap), 32'd256);
    check("starts held while busy after cfg reset", 32'(settings_stale), 32'd1);
    idle = 1'b1;
    core_cycles(2);
    check("overlap copy when idle again", 32'(overlap), 32'(OVERLAP_DEFAULT));
    check("starts free when idle again", 32'(settings_stale), 32'd0);
    check("starts accepted when idle again", 32'(start_enable), 32'd1);
    expect_write(ADDR_CTRL, 32'd0, 4'hF, OKAY);
    writes_before = memory_writes;
    reads_before = memory_reads;

    // RESPONSE accesses after the cfg reset act once each
    expect_write(16'h4104, 32'h0000_0104, 4'hF, OKAY);
    expect_read(16'h4100, 32'h0000_0100, OKAY);
    expect_read(16'h4104, 32'h0000_0104, OKAY);
    check("each access once after cfg reset", 32'(memory_writes - writes_before), 32'd1);
    check("each read once after cfg reset", 32'(memory_reads - reads_before), 32'd2);
    expect_read(ADDR_CTRL, 32'd0, OKAY);
    expect_read(ADDR_OVERLAP, 32'(OVERLAP_DEFAULT), OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);

    // cfg reset during a RESPONSE read: the response is dropped
    memory_latency = 30;
    reads_before = memory_reads;
    cfg_tick();
    arvalid = 1'b1;
    araddr = 16'h4100;
    rready = 1'b0;
    do @(posedge cfg_clk); while (!arready);
    cfg_tick();
    arvalid = 1'b0;
    core_cycles(6);
    cfg_rst_n = 1'b0;
    core_cycles(4);
    cfg_rst_n = 1'b1;
    core_cycles(80);
    check("dropped read response", 32'(rvalid), 32'd0);
    check("core finished the read", 32'(memory_reads - reads_before), 32'd1);
    memory_latency = 3;
    expect_read(16'h4104, 32'h0000_0104, OKAY);
    expect_write(16'h4108, 32'h0000_0108, 4'hF, OKAY);
    expect_read(16'h4108, 32'h0000_0108, OKAY);

    // cfg reset while a write is offered: no transfer until the reset ends
    cfg_tick();
    cfg_rst_n = 1'b0;
    awvalid = 1'b1;
    awaddr = ADDR_SHIFT;
    wvalid = 1'b1;
    wdata = 32'd9;
    wstrb = 4'hF;
    bready = 1'b1;
    core_cycles(8);
    cfg_rst_n = 1'b1;
    do @(posedge cfg_clk); while (!(awready && wready));
    cfg_tick();
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge cfg_clk); while (!bvalid);
    check("write after cfg reset", 32'(bresp), 32'(OKAY));
    cfg_tick();
    bready = 1'b0;
    expect_read(ADDR_SHIFT, 32'd9, OKAY);

    // a transfer offered on the edge that a cfg reset asserts is not taken
    cfg_tick();
    arvalid = 1'b1;
    araddr = ADDR_ID;
    rready = 1'b1;
    @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b0;
    core_cycles(8);
    arvalid = 1'b0;
    rready = 1'b0;
    cfg_rst_n = 1'b1;
    core_cycles(8);

    check("transfers in reset", 32'(transfers_in_reset), 32'd0);
    check("AXI outputs up while the cfg reset pin is low", 32'(outputs_up_in_reset), 32'd0);
    check("edges with a domain reset off its pin timing", 32'(reset_timing_errors), 32'd0);
    check("requests acted on during a cfg reset", 32'(requests_in_cfg_reset), 32'd0);
    check("core edges in reset seen", 32'(core_edges_in_reset > 100), 32'd1);
    check("cfg edges in reset seen", 32'(cfg_edges_in_reset > 20), 32'd1);
    $display("registers: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $error("FAIL registers");
    end else begin
      $display("PASS registers");
    end
    $finish;
  end

  initial begin
    #200us;
    $error("FAIL registers: time-out");
    $finish;
  end

endmodule
