Release 1.4 bench: STATUS.OVERRUN, on the release 1.3 bench.

The runs of releases 1.0 to 1.3 stay as they are, with two changes that the
patched RTL needs. ID is expected as 0x0CDE0111. The register model holds
STATUS[11]: a refused start sets it when ENABLE is set, the engine is not
waiting to be idle after a cfg reset, and the start falls off the frame phase
of a block in flight. refusal_gaps and core_reset make such starts, so they
now check OVERRUN as they check the other STATUS bits. The test overrun holds
the cases of release 1.4. +test may name several tests joined by commas, each
run from its own power-up reset.

diff -ruN a/tb/cde_engine_tb.sv b/tb/cde_engine_tb.sv
--- a/tb/cde_engine_tb.sv
+++ b/tb/cde_engine_tb.sv
@@ -20,13 +20,14 @@
   localparam logic [15:0] SAT_UNITS = 16'h0020;
   localparam logic [15:0] RESPONSE = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0110;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0111;
   localparam logic [31:0] OVERLAP_RESET = 32'd1024;
   localparam logic [31:0] STATUS_IDLE = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
   localparam logic [31:0] STATUS_SAT = 32'h100;
   localparam logic [31:0] STATUS_GAP = 32'h200;
   localparam logic [31:0] STATUS_REFUSED = 32'h400;
+  localparam logic [31:0] STATUS_OVERRUN = 32'h800;
   localparam logic [7:0] UNIT_FFT_ROW = 8'h04;
   localparam logic [7:0] UNIT_RESPONSE = 8'h08;
   localparam logic [7:0] UNIT_OUTPUT = 8'h80;
@@ -335,8 +336,11 @@
   bit sticky_sat;
   bit sticky_gap;
   bit sticky_refused;
+  bit sticky_overrun;
   logic [7:0] units_value;
   logic [7:0] units_known;
+  longint phase_start;
+  longint cfg_reset_cycle;
 
   function automatic void cfg_defaults();
     enable = 0;
@@ -346,7 +350,19 @@
   endfunction
 
   function automatic logic [31:0] status_value(bit idle);
-    return {21'b0, sticky_refused, sticky_gap, sticky_sat, 6'b0, core_quiet, idle};
+    return {20'b0, sticky_overrun, sticky_refused, sticky_gap, sticky_sat, 6'b0, core_quiet, idle};
+  endfunction
+
+  // A refused start is an overrun when ENABLE is set, the engine is not
+  // waiting to be idle after a cfg reset, and it falls off the frame phase of
+  // the blocks in flight. phase_start is the last accepted start, and a block
+  // is in flight for six frames from it.
+  function automatic bit overrun_start(longint at);
+    longint since;
+
+    since = at - phase_start;
+    return enable && !cfg_quiet && phase_start >= 0 && cfg_reset_cycle < phase_start
+           && since < 6 * FRAME && since % FRAME != 0;
   endfunction
 
   // Input stream
@@ -401,8 +417,11 @@
     sticky_sat = 0;
     sticky_gap = 0;
     sticky_refused = 0;
+    sticky_overrun = 0;
     units_value = 0;
     units_known = 8'hFF;
+    phase_start = -1;
+    cfg_reset_cycle = -1;
     default_scale = 0;
     default_shift = 0;
     enable = 0;
@@ -433,8 +452,10 @@
       sticky_sat = 0;
       sticky_gap = 0;
       sticky_refused = 0;
+      sticky_overrun = 0;
       units_value = 0;
       units_known = 8'hFF;
+      phase_start = -1;
     end else if (checking) begin
       if (accept_due.size() > 0 && accept_due[0] == cycle) begin
         if (!in_accept)
@@ -445,6 +466,9 @@
       end
     end
 
+    if (cfg_quiet)
+      cfg_reset_cycle = cycle;
+
     if (!sending_active && requests.size() > 0 && cycle >= requests[0].not_before) begin
       sending = requests.pop_front();
       sending_active = 1;
@@ -466,13 +490,18 @@
                                     sending.from_case ? sending.index * (FRAME - sending.overlap) : -1,
                                     sending.result);
           accepted_count++;
+          phase_start = cycle;
         end else begin
           refused_count++;
           sticky_refused = 1;
+          if (overrun_start(cycle))
+            sticky_overrun = 1;
         end
       end else if (sample_index == sending.extra_start) begin
         refused_count++;
         sticky_refused = 1;
+        if (overrun_start(cycle))
+          sticky_overrun = 1;
       end
       if (sending.accept && !word[20])
         sticky_gap = 1;
@@ -720,6 +749,8 @@
       sticky_gap = 0;
     if (bits[10])
       sticky_refused = 0;
+    if (bits[11])
+      sticky_overrun = 0;
   endtask
 
   task automatic clear_units(input logic [31:0] bits);
@@ -2043,6 +2074,269 @@
     check_registers();
   endtask
 
+  // Release 1.4: STATUS.OVERRUN. The workload case's blocks run with the
+  // reset settings, which are the case's own, so they need no new
+  // configuration after the cfg reset.
+  task automatic run_overrun();
+    load_case("workload");
+    load_response();
+    configure(case_overlap, case_scale, case_shift);
+    check_register(ID, 32'h0CDE_0111);
+    overrun_in_flight();
+    overrun_cfg_reset();
+    overrun_core_reset();
+  endtask
+
+  // STATUS bits 10 and 11 as a case expects them, and the bench's own
+  // register model must agree
+  task automatic expect_refusal_bits(input string what, input bit refused, input bit overrun);
+    logic [31:0] data;
+    int status;
+
+    u_axi.read(STATUS, data, status);
+    if (status != OKAY)
+      fail($sformatf("%s: read of STATUS gave %s", what, response_name(status)));
+    else if (data[11:10] !== {overrun, refused})
+      fail($sformatf("%s: STATUS reads %h, REFUSED %b and OVERRUN %b expected", what, data, refused, overrun));
+    if ({sticky_overrun, sticky_refused} != {overrun, refused})
+      fail($sformatf("%s: the register model holds REFUSED %0d and OVERRUN %0d", what, sticky_refused,
+                     sticky_overrun));
+  endtask
+
+  // One refused start of a single sample at cycle at, which must lie off the
+  // frame phase of the blocks in flight, and the cycles for its event to land
+  task automatic lone_start(input longint at);
+    int index;
+
+    if (phase_start < 0 || at - phase_start >= 6 * FRAME || (at - phase_start) % FRAME == 0)
+      fail($sformatf("a lone start at cycle %0d is not off the phase of a block in flight", at));
+    index = blocks_started;
+    queue_block(7, 0, at, -1, 1);
+    wait_started(index + 1, 8);
+    if (start_cycles[index] != at)
+      fail($sformatf("a lone start meant for cycle %0d came at cycle %0d", at, start_cycles[index]));
+  endtask
+
+  // Starts while idle and on a frame boundary, then refusals while the two
+  // blocks are in flight: with ENABLE set, with it clear, and the clears of
+  // bits 10 and 11 alone
+  task automatic overrun_in_flight();
+    int first;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    int status;
+
+    set_enable(1);
+    first = blocks_started;
+    queue_block(0, 1, cycle + 10);
+    queue_block(1, 1, 0, 1000);
+    wait_started(first + 1, 100);
+    expect_refusal_bits("a start while idle", 0, 0);
+    wait_started(first + 2, 100);
+    expect_refusal_bits("a start on a frame boundary", 0, 0);
+    u_axi.read(REFUSED_COUNT, count_before, status);
+
+    // a start 1,000 cycles into the second block
+    wait_started(first + 2, 1010);
+    expect_refusal_bits("an off-phase start while enabled and busy", 1, 1);
+    u_axi.read(REFUSED_COUNT, count_after, status);
+    if (status != OKAY || count_after !== count_before + 1)
+      fail($sformatf("an off-phase start while enabled and busy took REFUSED_COUNT from %0d to %0d", count_before,
+                     count_after));
+    check_registers_busy();
+
+    // a write without byte 1 clears nothing, then bit 11 alone and bit 10 alone
+    write_register(STATUS, STATUS_REFUSED | STATUS_OVERRUN, 4'hD, OKAY);
+    expect_refusal_bits("a STATUS write without byte strobe 1", 1, 1);
+    clear_sticky(STATUS_OVERRUN);
+    expect_refusal_bits("a clear of bit 11 alone", 1, 0);
+    clear_sticky(STATUS_REFUSED);
+    expect_refusal_bits("a clear of bit 10 after bit 11", 0, 0);
+
+    // the drain: an overrun, then a clear of bit 10 alone leaves OVERRUN set
+    wait_stream();
+    lone_start(cycle + 20);
+    expect_refusal_bits("an off-phase start while draining", 1, 1);
+    clear_sticky(STATUS_REFUSED);
+    expect_refusal_bits("a clear of bit 10 alone", 0, 1);
+    check_status(0);
+    clear_sticky(STATUS_OVERRUN);
+    expect_refusal_bits("a clear of bit 11 after bit 10", 0, 0);
+
+    // ENABLE clear while blocks are in flight
+    set_enable(0);
+    lone_start(cycle + 20);
+    expect_refusal_bits("an off-phase start while ENABLE is clear", 1, 0);
+    set_enable(1);
+    clear_sticky(STATUS_REFUSED);
+
+    overrun_clear_sweep();
+    wait_idle();
+    check_registers();
+  endtask
+
+  // Every register but STATUS's IDLE, which is 0 while blocks are in flight
+  task automatic check_registers_busy();
+    check_register(ID, ID_VALUE);
+    check_register(CTRL, {31'b0, enable});
+    check_status(0);
+    check_register(ACCEPTED, accepted_count);
+    check_register(REFUSED_COUNT, refused_count);
+  endtask
+
+  // The event of an off-phase start against a STATUS clear of bits 10 and 11.
+  // The write is presented at a cfg_clk edge, and the start is moved one core
+  // cycle at a time around it. The cycle in which the clear acts can't be seen
+  // at the ports, so the sweep finds it from REFUSED, which is set in the same
+  // cycle by the same start: REFUSED stays set from the first position at
+  // which its event is no earlier than the clear, and that first position is
+  // the one where event and clear meet in the same core cycle. The one before
+  // must leave both bits clear and every later one both set, so OVERRUN must
+  // equal REFUSED at every position.
+  task automatic overrun_clear_sweep();
+    localparam int FIRST = -6;
+    localparam int POSITIONS = 17;
+    bit kept_refused [POSITIONS];
+    bit kept_overrun [POSITIONS];
+    logic [31:0] data;
+    int status;
+    int meet;
+    longint write_at;
+
+    for (int step = 0; step < POSITIONS; step++) begin
+      clear_sticky(STATUS_REFUSED | STATUS_OVERRUN);
+      u_axi.tick();
+      write_at = cycle + 20;
+      if ((write_at + FIRST + step - phase_start) % FRAME == 0)
+        write_at += 2;
+      fork
+        lone_start(write_at + FIRST + step);
+        begin
+          while (cycle < write_at - 1)
+            @(negedge core_clk);
+          u_axi.tick();
+          if (cycle != write_at)
+            fail($sformatf("the STATUS clear meant for cycle %0d was presented at cycle %0d", write_at, cycle));
+          u_axi.write(STATUS, STATUS_REFUSED | STATUS_OVERRUN, 4'hF, status);
+          if (status != OKAY)
+            fail($sformatf("a STATUS clear gave %s", response_name(status)));
+        end
+      join
+      wait_cycles(8);
+      u_axi.read(STATUS, data, status);
+      if (status != OKAY)
+        fail($sformatf("a STATUS read after a clear gave %s", response_name(status)));
+      kept_refused[step] = data[10] === 1'b1;
+      kept_overrun[step] = data[11] === 1'b1;
+    end
+    clear_sticky(STATUS_REFUSED | STATUS_OVERRUN);
+
+    meet = -1;
+    for (int step = 0; step < POSITIONS; step++)
+      if (kept_refused[step] && meet < 0)
+        meet = step;
+    if (meet < 1 || meet > POSITIONS - 2) begin
+      fail($sformatf("the sweep did not reach the same-cycle position and both neighbours (REFUSED first kept at step %0d)",
+                     meet));
+      return;
+    end
+    $display("overrun sweep: event and clear meet for a start %0d cycles after the clear is presented", FIRST + meet);
+    for (int step = 0; step < POSITIONS; step++) begin
+      if (kept_refused[step] != (step >= meet))
+        fail($sformatf("REFUSED after a clear is %0d for a start %0d cycles after the clear, against the sweep's rule",
+                       kept_refused[step], FIRST + step));
+      if (kept_overrun[step] != (step >= meet))
+        fail($sformatf("OVERRUN after a clear is %0d for a start %0d cycles after the clear (%s), REFUSED %0d",
+                       kept_overrun[step], FIRST + step,
+                       step == meet ? "event in the clear's cycle" :
+                       step == meet - 1 ? "event one cycle before the clear" :
+                       step == meet + 1 ? "event one cycle after the clear" : "away from the clear",
+                       kept_refused[step]));
+    end
+  endtask
+
+  // A cfg reset alone in mid-traffic leaves OVERRUN set. ENABLE is set again
+  // in the first access after it, and until the engine has been idle once a
+  // start is refused without an overrun, off the phase or on it.
+  task automatic overrun_cfg_reset();
+    int first;
+    longint start;
+
+    first = blocks_started;
+    queue_block(2, 1, cycle + 10, 700);
+    wait_started(first + 1, 800);
+    start = start_cycles[first];
+    expect_refusal_bits("an off-phase start before a cfg reset", 1, 1);
+    drive_cfg_reset(0);
+    repeat (8)
+      u_axi.tick();
+    drive_cfg_reset(1);
+    cfg_defaults();
+    do
+      u_axi.tick();
+    while (cfg_history != 5'b01111);
+    set_enable(1);
+    expect_refusal_bits("a cfg reset alone", 1, 1);
+    check_register(CTRL, 1);
+    clear_sticky(STATUS_REFUSED | STATUS_OVERRUN);
+
+    wait_stream();
+    lone_start(cycle + 20);
+    expect_refusal_bits("an off-phase start while waiting for idle after a cfg reset", 1, 0);
+    clear_sticky(STATUS_REFUSED);
+    queue_block(3, 0, start + 2 * FRAME, -1, 1);
+    wait_stream();
+    wait_cycles(8);
+    expect_refusal_bits("a start on a frame boundary while waiting for idle after a cfg reset", 1, 0);
+    clear_sticky(STATUS_REFUSED);
+    wait_idle();
+    check_registers();
+  endtask
+
+  // Idle once after the cfg reset: an off-phase start is an overrun again.
+  // Then a core reset alone in mid-traffic clears OVERRUN, a STATUS write in
+  // it gets SLVERR, and a block starts in the first core_clk cycle after it
+  // while STATUS is read in the first cfg_clk cycle.
+  task automatic overrun_core_reset();
+    int first;
+    longint released;
+
+    first = blocks_started;
+    queue_block(3, 1, cycle + 10, 900);
+    wait_stream();
+    expect_refusal_bits("an off-phase start once the engine has been idle after the cfg reset", 1, 1);
+    check_status(0);
+
+    drive_core_reset(0);
+    wait_cycles(6);
+    expect_refusal_bits("while the core domain is in reset", 0, 0);
+    write_register(STATUS, STATUS_REFUSED | STATUS_OVERRUN, 4'hF, SLVERR);
+    check_register(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_REFUSED | STATUS_OVERRUN);
+    check_status(1, 0);
+
+    u_axi.tick();
+    #(period_ns / 4.0);
+    core_rst_n = 1;
+    released = cycle;
+    first = blocks_started;
+    queue_block(4, 1, released + 4, 600);
+    u_axi.tick();
+    u_axi.tick();
+    if (core_history != 5'b01111)
+      fail("the core reset release is not where the bench placed it");
+    expect_refusal_bits("in the first cfg_clk cycle after a core reset", 0, 0);
+    wait_started(first + 1, 100);
+    if (start_cycles[first] != released + 4 || start_histories[first] != 5'b01111)
+      fail("the block after the core reset did not start in the first cycle after it");
+    expect_refusal_bits("a start in the first core_clk cycle after a core reset", 0, 0);
+    wait_started(first + 1, 610);
+    expect_refusal_bits("an off-phase start after a core reset", 1, 1);
+    clear_sticky(STATUS_REFUSED | STATUS_OVERRUN);
+    wait_stream();
+    wait_idle();
+    check_registers();
+  endtask
+
   task automatic load_defaults();
     logic [31:0] values [0:4];
 
@@ -2052,36 +2346,54 @@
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
+          "overrun": run_overrun();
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
