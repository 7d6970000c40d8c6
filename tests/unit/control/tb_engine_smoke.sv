// Engine smoke test: blocks of a model case through the whole top, one by default

module tb_engine_smoke;

  import cde_pkg::*;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // the resets assert before the first clock edge, as at power-up
  initial begin
    #0.3;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // cfg_clk is core_clk divided by two, rising with it on every other edge
  initial begin
    forever begin
      #0.588;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.588;
      core_clk = 1'b0;
    end
  end

  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [19:0] in_sample = '0;
  logic        in_accept;
  logic        out_valid;
  logic        out_start;
  logic [19:0] out_sample;
  logic        awvalid = 1'b0;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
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
  logic [7:0]  scan_out;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  // the AXI inputs change on the falling core_clk edge inside the high half
  // of cfg_clk, which is no rising edge of either clock
  task automatic cfg_tick();
    do @(negedge core_clk); while (!cfg_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    cfg_tick();
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    bready = 1'b1;
    do @(posedge cfg_clk); while (!(awready && wready));
    cfg_tick();
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge cfg_clk); while (!bvalid);
    if (bresp != 2'b00) begin
      errors++;
      $display("write %h to %h: bresp %b", value, address, bresp);
    end
    cfg_tick();
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    cfg_tick();
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    do @(posedge cfg_clk); while (!arready);
    cfg_tick();
    arvalid = 1'b0;
    do @(posedge cfg_clk); while (!rvalid);
    value = rdata;
    if (rresp != 2'b00) begin
      errors++;
      $display("read %h: rresp %b", address, rresp);
    end
    cfg_tick();
    rready = 1'b0;
  endtask

  // case files
  string cases;
  logic [23:0] params[5];
  logic [31:0] response[FRAME];
  logic [23:0] stimulus[16 * FRAME];
  logic [19:0] expected[16 * FRAME];

  // output collection
  longint cycle = 0;
  longint start_cycle = -1;
  longint out_start_cycle = -1;
  int received = 0;
  int mismatches = 0;
  int kept;
  int overlap;
  int blocks;
  logic [31:0] value;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (out_start) begin
      if (out_start_cycle < 0) begin
        out_start_cycle <= cycle;
      end
      if (received % kept != 0) begin
        errors++;
        $display("out_start after %0d samples", received);
      end
    end
    if (out_valid) begin
      if (received < blocks * kept && out_sample !== expected[received]) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("sample %0d: %h, expected %h", received, out_sample, expected[received]);
        end
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/workload";
    end
    $readmemh({cases, "/params.hex"}, params);
    $readmemh({cases, "/response.hex"}, response);
    $readmemh({cases, "/input.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    overlap = int'(params[0]);
    kept = FRAME - overlap;
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 1;
    end

    repeat (6) @(negedge core_clk);
    if ($isunknown({in_accept, out_valid, out_start, out_sample, awready, wready, bvalid, arready, rvalid, rdata, scan_out})) begin
      errors++;
      $display("an output is unknown in reset");
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);

    for (int bin = 0; bin < FRAME; bin++) begin
      write_register(16'h4000 + 16'(4 * bin), response[bin]);
    end
    read_register(16'h4000 + 16'(4 * 1234), value);
    if (value !== response[1234]) begin
      errors++;
      $display("response bin 1234 reads %h, expected %h", value, response[1234]);
    end
    write_register(ADDR_OVERLAP, 32'(params[0]));
    write_register(ADDR_SCALE, 32'(params[1]));
    write_register(ADDR_SHIFT, 32'(params[2]));
    write_register(ADDR_CTRL, 32'd1);
    repeat (4) @(negedge core_clk);

    for (int index = 0; index < blocks * FRAME; index++) begin
      @(negedge core_clk);
      in_start = index % FRAME == 0;
      in_valid = stimulus[index][20];
      in_sample = stimulus[index][19:0];
      if (index == 0) begin
        start_cycle = cycle;
      end
      if (index % FRAME == 2 && !in_accept) begin
        errors++;
        $display("block %0d not accepted two cycles after its start", index / FRAME);
      end
    end
    @(negedge core_clk);
    in_start = 1'b0;
    in_valid = 1'b0;

    for (int wait_cycles = 0; wait_cycles < 30000 && received < blocks * kept; wait_cycles++) begin
      @(negedge core_clk);
    end
    repeat (10) @(negedge core_clk);

    read_register(ADDR_ACCEPTED, value);
    if (value != 32'(blocks)) begin
      errors++;
      $display("ACCEPTED reads %0d", value);
    end
    read_register(ADDR_STATUS, value);
    $display("STATUS %h after %0d blocks", value, blocks);
    if (blocks == int'(params[3]) && value[9:8] != 2'(params[4])) begin
      errors++;
      $display("sticky SAT and GAP read %b, expected %b", value[9:8], 2'(params[4]));
    end
    while (!value[0]) begin
      read_register(ADDR_STATUS, value);
    end

    $display("FIGURE latency_cycles %0d", out_start_cycle - start_cycle - longint'(overlap));
    $display("engine smoke: %0d samples received, %0d expected, %0d mismatches, %0d other errors",
             received, blocks * kept, mismatches, errors);
    if (errors != 0 || mismatches != 0 || received != blocks * kept) begin
      $error("FAIL engine smoke");
    end else begin
      $display("PASS engine smoke");
    end
    $finish;
  end

endmodule
