Release 1.6 bench: ID 0x0CDE0130, and the test withdrawn.

The test withdrawn drives a write on the AXI pins by hand and lets cfg_rst_n
fall in one of the two core cycles after awready and wready rise, so that no
transfer takes place at the pins. It covers a RESPONSE, a STATUS and a CTRL
write, each with a master that drops its valids with the reset and with one
that keeps them until the write is taken after it, and each once more with the
handshake completed and the pin falling before the next cfg_clk edge, where
the write must not act either. For the CTRL write the input driver holds
in_start high in every cycle between blocks, and the register model counts
each of those cycles as a refused start. The bench also counts in_accept
pulses.

core_reset cuts a RESPONSE write with a core reset at twelve phases in place
of eight. The write now acts four core cycles later, which moves its first
OKAY ending from phase 4 to phase 8. +test may name several tests joined by
commas, each run from its own power-up reset, as in the release 1.4 bench.

--- a/tb/cde_engine_tb.sv
+++ b/tb/cde_engine_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [15:0] SAT_UNITS = 16'h0020;
   localparam logic [15:0] RESPONSE = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0110;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0130;
   localparam logic [31:0] OVERLAP_RESET = 32'd1024;
   localparam logic [31:0] STATUS_IDLE = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
@@ -368,6 +368,8 @@
   bit sending_active;
   int sample_index;
   bit random_starts;
+  bit start_held;
+  int accepts_seen;
   longint last_start;
   longint start_cycles[$];
   logic [4:0] start_histories[$];
@@ -392,6 +394,8 @@
     sending_active = 0;
     sample_index = 0;
     random_starts = 0;
+    start_held = 0;
+    accepts_seen = 0;
     last_start = 0;
     start_cycles.delete();
     start_histories.delete();
@@ -424,6 +428,8 @@
   always @(negedge core_clk) begin
     logic [20:0] word;
 
+    if (in_accept)
+      accepts_seen++;
     if (checking && core_quiet) begin
       if (in_accept)
         fail("in_accept high during the core reset");
@@ -479,6 +485,13 @@
       sample_index++;
       if (sample_index == sending.length)
         sending_active = 0;
+    end else if (start_held) begin
+      // a start in every cycle between blocks, each refused and counted
+      in_start = 1;
+      in_valid = 1'($urandom);
+      in_sample = 20'($urandom);
+      refused_count++;
+      sticky_refused = 1;
     end else begin
       in_start = random_starts && !core_rst_n && $urandom_range(15) == 0;
       in_valid = 1'($urandom);
@@ -1032,12 +1045,14 @@
     configure(case_overlap, case_scale, case_shift);
     set_enable(1);
 
-    // core resets at eight phases, at both kinds of core_clk edge, around a
+    // core resets at twelve phases, at both kinds of core_clk edge, around a
     // response write that waits for the core domain; the phases must give
-    // both endings
+    // both endings. The slave acts on a write two cfg_clk cycles after its
+    // handshake, so the first phase that ends with OKAY is 8, where it was 4
+    // before the fix.
     word = response_words[7][31:0];
     endings = 0;
-    for (int phase = 0; phase < 8; phase++) begin
+    for (int phase = 0; phase < 12; phase++) begin
       pending_write_reset(phase, word, ending);
       endings |= ending;
     end
@@ -2043,6 +2058,206 @@
     check_registers();
   endtask
 
+  // Releases 1.5 and 1.6: a write cut by a cfg reset at the pins. awready and
+  // wready rise at one cfg_clk edge, and cfg_rst_n falls in one of the two
+  // core cycles before the next, so the ready falls at the pins and no transfer
+  // takes place, while the retimed reset holds the slave only from the third
+  // edge. The write must not act. A master that drops awvalid and wvalid with
+  // the reset leaves every register as it was, and one that keeps them through
+  // the reset has its write taken after it, acting once. For the keeping master
+  // a second action of a RESPONSE or STATUS write would write the same value,
+  // so it can't be seen at the ports, and only the CTRL case shows an early
+  // action, as an accepted start. A write whose handshake completed at the pins
+  // doesn't act either when the pin falls before the next cfg_clk edge.
+  task automatic run_withdrawn();
+    load_case("workload");
+    load_response();
+    check_register(ID, ID_VALUE);
+    for (int target = 0; target < 3; target++) begin
+      for (int master = 0; master < 3; master++)
+        for (int fall = 1; fall <= 2; fall++)
+          withdrawn_write(target, master, master == 2 ? fall + 2 : fall);
+      if (target == 0)
+        write_register(RESPONSE + 16'h14, response_words[5][31:0], 4'hF, OKAY);
+    end
+  endtask
+
+  function automatic string withdrawn_name(input int target, input int master, input int fall);
+    return $sformatf("%s write, %s, cfg_rst_n falling in core cycle %0d after awready rose",
+                     target == 0 ? "RESPONSE" : target == 1 ? "STATUS" : "CTRL",
+                     master == 0 ? "dropping master" : master == 1 ? "keeping master" : "completed handshake",
+                     fall);
+  endfunction
+
+  // target 0 writes 0xABCD1234 to RESPONSE word 5, which holds 0x11111111,
+  // target 1 writes 0x400 to STATUS with REFUSED set, and target 2 writes 1 to
+  // CTRL with in_start high in every core cycle until the pin rises. master 0
+  // drops the valids with the reset, master 1 keeps them, and master 2 has
+  // completed the handshake at the edge after the readies rose.
+  task automatic withdrawn_write(input int target, input int master, input int fall);
+    string name;
+    logic [15:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    int status;
+    int accepts;
+    int waited;
+    bit address_open;
+    bit data_open;
+
+    name = withdrawn_name(target, master, fall);
+    address = target == 0 ? RESPONSE + 16'h14 : target == 1 ? STATUS : CTRL;
+    value = target == 0 ? 32'hABCD_1234 : target == 1 ? STATUS_REFUSED : 32'h1;
+
+    // the state that the write would change
+    if (target == 0) begin
+      write_register(RESPONSE + 16'h14, 32'h1111_1111, 4'hF, OKAY);
+      check_register(RESPONSE + 16'h14, 32'h1111_1111);
+    end else if (target == 1) begin
+      queue_block(0, 0, cycle + 5, -1, 1);
+      wait_stream();
+      wait_cycles(8);
+    end
+    if (enable)
+      fail({name, ": ENABLE is set, so held starts would not be refused"});
+    check_registers();
+    accepts = accepts_seen;
+    start_held = target == 2;
+
+    // the write by hand on the master's pins
+    u_axi.tick();
+    u_axi.awaddr = address;
+    u_axi.awvalid = 1;
+    u_axi.wdata = value;
+    u_axi.wstrb = 4'hF;
+    u_axi.wvalid = 1;
+    u_axi.tick();
+    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
+      fail({name, ": awready and wready did not rise at the first cfg_clk edge"});
+    if (master == 2) begin
+      u_axi.writes_open++;
+      u_axi.tick();
+      u_axi.awvalid = 0;
+      u_axi.wvalid = 0;
+      #((fall - 2.75) * period_ns);
+    end else begin
+      #((fall - 0.75) * period_ns);
+    end
+    cfg_rst_n = 0;
+    if (master == 0) begin
+      u_axi.awvalid = 0;
+      u_axi.wvalid = 0;
+    end
+    #(0.1 * period_ns);
+    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
+      fail({name, ": awready or wready is high after cfg_rst_n fell"});
+
+    // the pin low across four rising core_clk edges, and the held starts end
+    // with the last of them
+    #(3.4 * period_ns);
+    start_held = 0;
+    #(0.5 * period_ns);
+    cfg_rst_n = 1;
+    cfg_defaults();
+    do
+      u_axi.tick();
+    while (cfg_history != 5'b01111);
+
+    if (master != 1) begin
+      repeat (8)
+        u_axi.tick();
+      if (accepts_seen != accepts)
+        fail($sformatf("%s: %0d in_accept pulses for a write that must not act", name, accepts_seen - accepts));
+      case (target)
+        0: begin
+          u_axi.read(RESPONSE + 16'h14, data, status);
+          if (status != OKAY || data != 32'h1111_1111)
+            fail($sformatf("%s: word 5 reads %h (%s), expected 11111111", name, data, response_name(status)));
+        end
+        1: begin
+          u_axi.read(STATUS, data, status);
+          if (status != OKAY || !data[10])
+            fail($sformatf("%s: STATUS reads %h (%s), REFUSED expected set", name, data, response_name(status)));
+        end
+        default: begin
+          u_axi.read(CTRL, data, status);
+          if (status != OKAY || data != 0)
+            fail($sformatf("%s: CTRL reads %h (%s), expected 0", name, data, response_name(status)));
+        end
+      endcase
+      check_registers();
+      return;
+    end
+
+    // The keeping master's write is taken in the first cfg_clk cycle after the
+    // reset. Each channel closes at the edge after a tick that sees its ready.
+    address_open = 1;
+    data_open = 1;
+    waited = 0;
+    while (address_open || data_open) begin
+      if (u_axi.awvalid && s_axi_awready)
+        address_open = 0;
+      if (u_axi.wvalid && s_axi_wready)
+        data_open = 0;
+      if (!address_open && !data_open)
+        u_axi.writes_open++;
+      u_axi.tick();
+      u_axi.awvalid = address_open;
+      u_axi.wvalid = data_open;
+      waited++;
+      if (waited > 40) begin
+        fail({name, ": the kept write was not taken after the reset"});
+        break;
+      end
+    end
+    u_axi.awvalid = 0;
+    u_axi.wvalid = 0;
+    if (waited != 2)
+      fail($sformatf("%s: the kept write was taken %0d cfg_clk cycles after the reset ended, not in the first", name,
+                     waited - 1));
+    if (accepts_seen != accepts)
+      fail($sformatf("%s: %0d in_accept pulses before the kept write was taken", name, accepts_seen - accepts));
+    u_axi.write_response(status);
+    if (status != OKAY)
+      fail($sformatf("%s: the kept write ended with %s", name, response_name(status)));
+    case (target)
+      0: begin
+        u_axi.read(RESPONSE + 16'h14, data, status);
+        if (status != OKAY || data != 32'hABCD_1234)
+          fail($sformatf("%s: word 5 reads %h (%s), expected abcd1234", name, data, response_name(status)));
+      end
+      1: begin
+        sticky_refused = 0;
+        u_axi.read(STATUS, data, status);
+        if (status != OKAY || data[10])
+          fail($sformatf("%s: STATUS reads %h (%s), REFUSED expected clear", name, data, response_name(status)));
+      end
+      default: begin
+        enable = 1;
+        u_axi.read(CTRL, data, status);
+        if (status != OKAY || data != 1)
+          fail($sformatf("%s: CTRL reads %h (%s), expected 1", name, data, response_name(status)));
+      end
+    endcase
+    check_registers();
+
+    // ENABLE acts: one whole block, then ENABLE clear again
+    if (target == 2) begin
+      if (fall == 2) begin
+        configure(case_overlap, case_scale, case_shift);
+        accepts = accepts_seen;
+        queue_block(0, 1, cycle + 10);
+        wait_stream();
+        wait_idle();
+        if (accepts_seen != accepts + 1)
+          fail($sformatf("%s: the block after the kept write gave %0d in_accept pulses", name, accepts_seen - accepts));
+        check_registers();
+      end
+      set_enable(0);
+      check_registers();
+    end
+  endtask
+
   task automatic load_defaults();
     logic [31:0] values [0:4];
 
@@ -2052,36 +2267,54 @@
     cfg_defaults();
   endtask
 
+  // +test names one test, or several joined by commas, each of which starts
+  // from its own power-up reset. Sign-off takes twelve runs at most, so two
+  // short tests can share one.
   initial begin
+    string tests [$];
+    int from;
+
     test = "workload";
     void'($value$plusargs("test=%s", test));
     case_root = "tests/cases";
     void'($value$plusargs("cases=%s", case_root));
-    load_defaults();
-    power_up();
-    if (test == "power_up") begin
-      run_power_up();
-    end else begin
-      wait_cycles(8);
-      check_registers();
-      case (test)
-        "workload": run_workload();
-        "overlap256": run_overlap("overlap256");
-        "overlap2048": run_overlap("overlap2048");
-        "refusal_gaps": run_refusal_gaps();
-        "core_reset": run_core_reset();
-        "cfg_reset": run_cfg_reset();
-        "enable_drain": run_enable_drain();
-        "saturation": run_saturation();
-        "response": run_response();
-        "config_resets": run_config_resets();
-        "sat_units": run_sat_units();
-        default: fail({"unknown test ", test});
-      endcase
+    from = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test.getc(i) == ",") begin
+        tests.push_back(test.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    foreach (tests[i]) begin
+      load_defaults();
+      power_up();
+      if (tests[i] == "power_up") begin
+        if (i > 0)
+          fail("power_up must be the first test of a run");
+        run_power_up();
+      end else begin
+        wait_cycles(8);
+        check_registers();
+        case (tests[i])
+          "workload": run_workload();
+          "overlap256": run_overlap("overlap256");
+          "overlap2048": run_overlap("overlap2048");
+          "refusal_gaps": run_refusal_gaps();
+          "core_reset": run_core_reset();
+          "cfg_reset": run_cfg_reset();
+          "enable_drain": run_enable_drain();
+          "saturation": run_saturation();
+          "response": run_response();
+          "config_resets": run_config_resets();
+          "sat_units": run_sat_units();
+          "withdrawn": run_withdrawn();
+          default: fail({"unknown test ", tests[i]});
+        endcase
+      end
+      wait_cycles(16);
+      if (u_scoreboard.pending() > 0)
+        fail($sformatf("%0d blocks never left", u_scoreboard.pending()));
     end
-    wait_cycles(16);
-    if (u_scoreboard.pending() > 0)
-      fail($sformatf("%0d blocks never left", u_scoreboard.pending()));
     if (u_scoreboard.latency_known)
       $display("FIGURE latency_cycles %0d", u_scoreboard.latency);
     test_done = 1;
