// Four-state reset check: control outputs known from reset on, registers at their reset values

`timescale 1ps/1ps

module tb_xcheck;

  localparam int CORE_HALF = 588;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 200;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        in_valid;
  logic        in_start;
  logic [19:0] in_sample;
  logic        in_accept;
  logic        out_valid;
  logic        out_start;
  logic [19:0] out_sample;
  logic        s_axi_awvalid;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cde_engine dut (.*);

  // clocks: cfg_clk rises with every other core_clk edge
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #CORE_HALF core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CORE_HALF core_clk = 1'b0;
    end
  end

  int errors = 0;
  bit checking = 0;
  bit in_reset = 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL xcheck at %0t ps: %s", $time, message);
    end
  endtask

  // Control outputs, checked at every falling core_clk edge
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({in_accept, out_valid, out_start})) begin
        fail($sformatf("stream control unknown: in_accept %b out_valid %b out_start %b", in_accept, out_valid, out_start));
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp})) begin
        fail($sformatf("AXI control unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp));
      end
      if (in_reset && (in_accept !== 1'b0 || out_valid !== 1'b0 || out_start !== 1'b0)) begin
        fail("in_accept, out_valid or out_start not low in reset");
      end
      if (in_reset && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("bvalid or rvalid not low in reset");
      end
      if (out_valid === 1'b0 && out_sample !== '0) begin
        fail($sformatf("out_sample %h while out_valid is low", out_sample));
      end
      if (s_axi_rvalid === 1'b0 && s_axi_rdata !== '0) begin
        fail($sformatf("rdata %h while rvalid is low", s_axi_rdata));
      end
    end
  end

  // AXI4-Lite read, driven and sampled between cfg_clk edges
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;

    @(negedge cfg_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    while (s_axi_rvalid !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge cfg_clk);
      cycles++;
      if (s_axi_rvalid !== 1'b1) begin
        @(negedge cfg_clk);
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (cycles >= TIMEOUT_CYCLES) begin
      fail($sformatf("read of %h got no response", address));
    end
    @(negedge cfg_clk);
  endtask

  typedef struct {
    string       name;
    logic [15:0] address;
    logic [31:0] value;
  } register_t;

  register_t registers[9];
  int register_count;
  logic [31:0] scale_default;
  logic [31:0] shift_default;
  logic [31:0] revision;
  logic [31:0] id_value;

  initial begin
    // Resets start unknown with the clocks running, so that a gated flop
    // cannot take its reset from an unknown first clock pulse. The design's
    // own assertions are off until the resets are asserted.
    $assertoff(0);
    core_rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_sample = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // register defaults from the model
    if (!$value$plusargs("scale=%h", scale_default) || !$value$plusargs("shift=%h", shift_default)) begin
      $display("FAIL xcheck: +scale and +shift are needed");
      $error("xcheck: missing plusargs");
      $finish;
    end
    // +sat_units: the release 1.1 map, with SAT_UNITS and ID version 1.1;
    // +revision=N: a metal revision in ID[3:0]; +id=H: the whole ID
    registers[0] = '{"ID", 16'h0000, $test$plusargs("sat_units") ? 32'h0CDE_0110 : 32'h0CDE_0100};
    if ($value$plusargs("revision=%h", revision)) begin
      registers[0].value[3:0] = revision[3:0];
    end
    if ($value$plusargs("id=%h", id_value)) begin
      registers[0].value = id_value;
    end
    registers[1] = '{"CTRL", 16'h0004, 32'h0};
    registers[2] = '{"STATUS", 16'h0008, 32'h1};
    registers[3] = '{"OVERLAP", 16'h000C, 32'd1024};
    registers[4] = '{"SCALE", 16'h0010, scale_default};
    registers[5] = '{"SHIFT", 16'h0014, shift_default};
    registers[6] = '{"ACCEPTED", 16'h0018, 32'h0};
    registers[7] = '{"REFUSED_COUNT", 16'h001C, 32'h0};
    registers[8] = '{"SAT_UNITS", 16'h0020, 32'h0};
    register_count = $test$plusargs("sat_units") ? 9 : 8;

    repeat (UNKNOWN_CYCLES) @(posedge cfg_clk);
    if (!$isunknown({in_accept, out_valid, out_start, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("every control output is known before the resets, so the start was not unknown");
    end
    #(CORE_HALF / 2);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $asserton(0);

    // known from the third cfg_clk edge in reset on: each synchronizer's two
    // retiming flops pass the reset to the registers on that edge of their
    // clock (the third core_clk edge comes earlier)
    repeat (3) @(posedge cfg_clk);
    @(negedge core_clk);
    checking = 1;
    repeat (RESET_CYCLES) @(posedge cfg_clk);

    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_reset = 0;
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);

    for (int i = 0; i < register_count; i++) begin
      logic [31:0] data;
      logic [1:0] response;
      axi_read(registers[i].address, data, response);
      if ($isunknown(data) || $isunknown(response)) begin
        fail($sformatf("%s reads %h with response %b", registers[i].name, data, response));
      end else if (response !== 2'b00) begin
        fail($sformatf("%s read response %b, not OKAY", registers[i].name, response));
      end else if (data !== registers[i].value) begin
        fail($sformatf("%s reads %h, reset value %h", registers[i].name, data, registers[i].value));
      end else begin
        $display("xcheck: %s %h", registers[i].name, data);
      end
    end
    repeat (4) @(posedge cfg_clk);

    if (errors > 0) begin
      $display("FAIL xcheck: %0d errors", errors);
      $error("xcheck failed");
    end else begin
      $display("PASS xcheck: control outputs known from the third cfg_clk edge in reset on, %0d registers at their reset values", register_count);
    end
    $finish;
  end

endmodule
