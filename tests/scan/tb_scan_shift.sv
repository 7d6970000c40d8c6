// Scan shift through all eight chains of the stitched netlist

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int PATTERN = 128;
  localparam int HALF = 5;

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

  // both clocks from the tester, 100 MHz, in phase
  initial begin
    core_clk = 1'b0;
    forever begin
      #HALF core_clk = ~core_clk;
    end
  end
  assign cfg_clk = core_clk;

  // chain table: bit 20 set where the chain inverts, bits 19:0 its length
  logic [23:0] table_entries[CHAINS];
  int length[CHAINS];
  bit inverting[CHAINS];
  bit pattern[CHAINS][PATTERN];
  int first_known[CHAINS];
  int mismatches[CHAINS];
  int errors = 0;
  int cycles;

  initial begin
    string table_file;
    logic [15:0] lfsr;

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_sample = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = 'x;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan shift: +chains=FILE is needed");
      $error("scan shift: no chain table");
      $finish;
    end
    table_entries[CHAINS - 1] = 'x;
    $readmemh(table_file, table_entries);
    if ($isunknown(table_entries[CHAINS - 1])) begin
      $display("FAIL scan shift: %s holds fewer than %0d chains", table_file, CHAINS);
      $error("scan shift: short chain table");
      $finish;
    end

    // a different pseudo-random pattern on each chain, so that swapped
    // chains show too
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_entries[chain][19:0]);
      inverting[chain] = table_entries[chain][20];
      first_known[chain] = -1;
      mismatches[chain] = 0;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      if (length[chain] + PATTERN > cycles) begin
        cycles = length[chain] + PATTERN;
      end
    end

    // Bit k enters at rising edge k and leaves the chain's last flop at
    // rising edge k + length - 1. At each falling edge the output of the
    // last rising edge is sampled and the next input bit is driven.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (cycle > 0 && first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle - 1;
        end
        if (position >= 0 && position < PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][position] ^ inverting[chain])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        errors++;
        $display("FAIL scan shift: chain %0d, %0d of %0d bits wrong after %0d cycles", chain, mismatches[chain], PATTERN, length[chain]);
      end else if (first_known[chain] != length[chain] - 1) begin
        errors++;
        $display("FAIL scan shift: chain %0d output known after %0d cycles, not %0d", chain, first_known[chain] + 1, length[chain]);
      end else begin
        $display("scan shift: chain %0d, %0d flops, %0d bits %s", chain, length[chain], PATTERN,
                 inverting[chain] ? "inverted" : "true");
      end
    end
    if (errors > 0) begin
      $error("scan shift: %0d chains failed", errors);
    end else begin
      $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
