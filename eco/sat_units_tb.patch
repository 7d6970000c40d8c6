--- a/tb/cde_engine_tb.sv
+++ b/tb/cde_engine_tb.sv
@@ -17,15 +17,19 @@
   localparam logic [15:0] SHIFT = 16'h0014;
   localparam logic [15:0] ACCEPTED = 16'h0018;
   localparam logic [15:0] REFUSED_COUNT = 16'h001C;
+  localparam logic [15:0] SAT_UNITS = 16'h0020;
   localparam logic [15:0] RESPONSE = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0110;
   localparam logic [31:0] OVERLAP_RESET = 32'd1024;
   localparam logic [31:0] STATUS_IDLE = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
   localparam logic [31:0] STATUS_SAT = 32'h100;
   localparam logic [31:0] STATUS_GAP = 32'h200;
   localparam logic [31:0] STATUS_REFUSED = 32'h400;
+  localparam logic [7:0] UNIT_FFT_ROW = 8'h04;
+  localparam logic [7:0] UNIT_RESPONSE = 8'h08;
+  localparam logic [7:0] UNIT_OUTPUT = 8'h80;
 
   // Clocks
   real period_ns;
@@ -223,6 +227,8 @@
   logic [21:0] input_words [0:CASE_WORDS-1];
   logic [31:0] default_scale;
   logic [31:0] default_shift;
+  string case_root;
+  logic [8:0] case_units [0:7];
 
   function automatic bit file_exists(string path);
     int handle;
@@ -237,7 +243,7 @@
   task automatic read_params(input string name, output logic [31:0] values [0:4]);
     string path;
 
-    path = {"tests/cases/", name, "/params.hex"};
+    path = {case_root, "/", name, "/params.hex"};
     for (int i = 0; i < 5; i++)
       values[i] = 32'hFFFF_FFFF;
     if (!file_exists(path)) begin
@@ -265,7 +271,7 @@
     case_blocks = int'(values[3]);
     params_flags = values[4][4:0];
 
-    path = {"tests/cases/", name, "/response.hex"};
+    path = {case_root, "/", name, "/response.hex"};
     for (int k = 0; k < FRAME; k++)
       response_words[k] = 33'h1_0000_0000;
     if (!file_exists(path)) begin
@@ -278,7 +284,7 @@
       $finish;
     end
 
-    path = {"tests/cases/", name, "/input.hex"};
+    path = {case_root, "/", name, "/input.hex"};
     for (int i = 0; i < CASE_WORDS; i++)
       input_words[i] = 22'h20_0000;
     if (!file_exists(path)) begin
@@ -292,7 +298,7 @@
       $finish;
     end
 
-    path = {"tests/cases/", name, "/expected.hex"};
+    path = {case_root, "/", name, "/expected.hex"};
     u_scoreboard.load(path, words);
     if (words != case_blocks * (FRAME - case_overlap)) begin
       fail($sformatf("%s holds %0d samples, expected %0d", path, words,
@@ -301,6 +307,24 @@
     end
   endtask
 
+  // SAT_UNITS bits of each block of a case, from the model
+  task automatic load_units(input string name);
+    string path;
+
+    path = {case_root, "/", name, "/units.hex"};
+    for (int i = 0; i < 8; i++)
+      case_units[i] = 9'h100;
+    if (!file_exists(path)) begin
+      fail({"missing ", path});
+      $finish;
+    end
+    $readmemh(path, case_units);
+    if (case_units[case_blocks-1][8] || case_blocks < 8 && !case_units[case_blocks][8]) begin
+      fail({"units.hex length differs from the block count in ", name});
+      $finish;
+    end
+  endtask
+
   // Register model
   bit enable;
   logic [31:0] overlap;
@@ -311,6 +335,8 @@
   bit sticky_sat;
   bit sticky_gap;
   bit sticky_refused;
+  logic [7:0] units_value;
+  logic [7:0] units_known;
 
   function automatic void cfg_defaults();
     enable = 0;
@@ -375,6 +401,8 @@
     sticky_sat = 0;
     sticky_gap = 0;
     sticky_refused = 0;
+    units_value = 0;
+    units_known = 8'hFF;
     default_scale = 0;
     default_shift = 0;
     enable = 0;
@@ -405,6 +433,8 @@
       sticky_sat = 0;
       sticky_gap = 0;
       sticky_refused = 0;
+      units_value = 0;
+      units_known = 8'hFF;
     end else if (checking) begin
       if (accept_due.size() > 0 && accept_due[0] == cycle) begin
         if (!in_accept)
@@ -656,6 +686,11 @@
     check_register(SHIFT, shift);
     check_register(ACCEPTED, accepted_count);
     check_register(REFUSED_COUNT, refused_count);
+    check_units();
+  endtask
+
+  task automatic check_units();
+    check_register(SAT_UNITS, {24'b0, units_value}, {24'hFF_FFFF, units_known});
   endtask
 
   task automatic set_enable(input bit value);
@@ -687,6 +722,23 @@
       sticky_refused = 0;
   endtask
 
+  task automatic clear_units(input logic [31:0] bits);
+    write_register(SAT_UNITS, bits, 4'hF, OKAY);
+    units_value &= ~bits[7:0];
+    units_known |= bits[7:0];
+  endtask
+
+  // After a block of a case without SAT_UNITS bits that saturated, at least
+  // one bit is set
+  task automatic check_units_set();
+    logic [31:0] data;
+    int status;
+
+    u_axi.read(SAT_UNITS, data, status);
+    if (status != OKAY || data[7:0] == 0 || data[31:8] != 0)
+      fail($sformatf("SAT_UNITS reads %h (%s) after a block that set SAT", data, response_name(status)));
+  endtask
+
   task automatic load_response();
     for (int k = 0; k < FRAME; k++)
       write_register(RESPONSE + 16'(4 * k), response_words[k][31:0], 4'hF, OKAY);
@@ -781,15 +833,58 @@
     return {10'(imag_part), 10'(real_part)};
   endfunction
 
+  // SAT_UNITS bits of the same DC block. Only the row FFT, the response
+  // multiply and the output rounding can clamp it.
+  function automatic logic [7:0] dc_units(logic [19:0] sample, logic [31:0] coefficient, int shift);
+    longint spectrum [2];
+    longint product [2];
+    longint h_real;
+    longint h_imag;
+    logic [7:0] units;
+
+    units = 0;
+    for (int k = 0; k < 2; k++) begin
+      spectrum[k] = 128 * longint'($signed(sample[10*k +: 10]));
+      for (int stage = 0; stage < 6; stage++) begin
+        if (clamp(2 * spectrum[k], -131072, 131071) != 2 * spectrum[k])
+          units |= UNIT_FFT_ROW;
+        spectrum[k] = clamp(2 * spectrum[k], -131072, 131071);
+      end
+    end
+    h_real = longint'($signed(coefficient[15:0]));
+    h_imag = longint'($signed(coefficient[31:16]));
+    product[0] = rounded(spectrum[0] * h_real - spectrum[1] * h_imag, shift);
+    product[1] = rounded(spectrum[0] * h_imag + spectrum[1] * h_real, shift);
+    for (int k = 0; k < 2; k++) begin
+      if (clamp(product[k], -131072, 131071) != product[k])
+        units |= UNIT_RESPONSE;
+      product[k] = clamp(product[k], -131072, 131071);
+      if (clamp(rounded(product[k], 7), -512, 511) != rounded(product[k], 7))
+        units |= UNIT_OUTPUT;
+    end
+    return units;
+  endfunction
+
+  // Both sticky records of the block, cleared apart: STATUS.SAT first, then
+  // SAT_UNITS, each with the other's bits in the write data too
   task automatic send_dc(input logic [19:0] sample, input int shift, input int phase);
+    logic [7:0] units;
+
+    units = dc_units(sample, response_words[0][31:0], shift);
     u_axi.tick();
     queue_constant(sample, dc_output(sample, response_words[0][31:0], shift), -1, cycle + 2 + phase);
     wait_stream();
     wait_idle();
     sticky_sat = 1;
+    units_value |= units;
     check_status(1);
-    clear_sticky(STATUS_SAT);
+    check_units();
+    clear_sticky(STATUS_SAT | 32'hFF);
     check_status(1);
+    check_units();
+    clear_units(32'h0000_0700 | 32'(units));
+    check_status(1);
+    check_units();
   endtask
 
   // Runs
@@ -1221,9 +1316,14 @@
     sticky_sat = params_flags[0];
     if (!sticky_sat)
       fail("the saturation case does not expect SAT");
+    units_known = 0;
     check_registers();
+    check_units_set();
     clear_sticky(STATUS_SAT);
     check_status(1);
+    check_units_set();
+    clear_units(32'hFF);
+    check_units();
 
     // one saturation event per block, at both phases of cfg_clk (I = 31
     // clamps once, at the last row stage)
@@ -1300,7 +1400,7 @@
     check_response(0, FRAME - 1, 1);
 
     // addresses outside the map or not word aligned
-    outside = '{16'h0020, 16'h0024, 16'h0100, 16'h3FFC, 16'h8000, 16'hFFFC, 16'h0005, 16'h000E,
+    outside = '{16'h0028, 16'h0024, 16'h0100, 16'h3FFC, 16'h8000, 16'hFFFC, 16'h0005, 16'h000E,
                 16'h4001, 16'h4002, 16'h7FFF};
     for (int i = 0; i < 11; i++) begin
       write_register(outside[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
@@ -1316,6 +1416,10 @@
     write_register(REFUSED_COUNT, 32'h5, 4'hF, SLVERR);
     check_registers();
 
+    // SAT_UNITS takes a write of ones with nothing set
+    write_register(SAT_UNITS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    check_register(SAT_UNITS, 32'h0);
+
     // the response takes whole words only
     partial = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
     for (int i = 0; i < 5; i++)
@@ -1381,7 +1485,8 @@
     check_together(RESPONSE + 16'(4 * 100), value, OKAY, RESPONSE + 16'(4 * 100), value);
     check_together(RESPONSE + 16'(4 * 100), response_words[100][31:0], OKAY, RESPONSE + 16'(4 * 101),
                    response_words[101][31:0]);
-    check_together(16'h0020, 32'h1, SLVERR, CTRL, 32'h0);
+    check_together(16'h0024, 32'h1, SLVERR, CTRL, 32'h0);
+    check_together(SAT_UNITS, 32'hFF, OKAY, SAT_UNITS, 32'h0);
     check_together(CTRL, 32'h1, OKAY, CTRL, 32'h1);
     set_enable(0);
     check_response(100, 100, 1);
@@ -1402,8 +1507,9 @@
     write_register(SHIFT, 32'd12, 4'hF, OKAY);
     shift = 12;
     check_register(SHIFT, shift);
-    write_register(16'h0020, 32'h0, 4'hF, SLVERR);
-    check_register(16'h0020, 0, 0, SLVERR);
+    write_register(16'h0024, 32'h0, 4'hF, SLVERR);
+    check_register(16'h0024, 0, 0, SLVERR);
+    check_register(SAT_UNITS, 32'h0);
     check_register(RESPONSE + 16'(4 * 6), response_words[6][31:0]);
     u_axi.bready_delay = 0;
     u_axi.rready_delay = 0;
@@ -1538,6 +1644,7 @@
     write_register(RESPONSE, 32'h0, 4'h3, SLVERR);
     check_register(16'h0100, 32'h0, 32'h0, SLVERR);
     clear_sticky(STATUS_SAT | STATUS_GAP | STATUS_REFUSED);
+    clear_units(32'hFF);
     u_axi.write_and_read(SCALE, 32'h0012_3456, 4'hF, SCALE, write_status, data, read_status);
     if (write_status != OKAY || read_status != OKAY || data != 32'h0012_3456)
       fail($sformatf("write and read of SCALE with ready held gave %s, %s, %h",
@@ -1611,11 +1718,331 @@
       wait_stream();
       wait_idle();
       sticky_sat = 1;
+      units_value |= dc_units({10'd0, 10'd31}, response_words[0][31:0], 20);
       check_registers();
       check_response(0, FRAME - 1, 61);
     end
   endtask
 
+  // SAT_UNITS: one block per unit, an event and a clear in the same cycle,
+  // and the bits through each reset. Every case here carries the example
+  // response, so it is loaded once.
+  task automatic run_sat_units();
+    load_case("sat_fft_col");
+    load_response();
+    for (int unit = 0; unit < 8; unit++)
+      unit_block(unit);
+    same_cycle_clears();
+    sat_units_resets();
+  endtask
+
+  function automatic string unit_name(int unit);
+    case (unit)
+      0: return "fft_col";
+      1: return "twiddle";
+      2: return "fft_row";
+      3: return "response";
+      4: return "ifft_row";
+      5: return "twiddle_conj";
+      6: return "ifft_col";
+      default: return "output";
+    endcase
+  endfunction
+
+  // The case's block clamps in this unit alone. ENABLE is cleared while it
+  // runs and both records are cleared once the engine is idle, with its data
+  // path clocks stopped: SAT_UNITS first for even units, STATUS.SAT first for
+  // odd ones. Each clear carries the other register's bits as well.
+  task automatic unit_block(input int unit);
+    string name;
+    logic [7:0] bit_mask;
+
+    name = {"sat_", unit_name(unit)};
+    bit_mask = 8'(1 << unit);
+    load_case(name);
+    load_units(name);
+    if (case_units[0][7:0] != bit_mask || !params_flags[0])
+      fail($sformatf("%s clamps in units %h, not in %s alone", name, case_units[0][7:0], unit_name(unit)));
+    configure(case_overlap, case_scale, case_shift);
+    set_enable(1);
+    queue_block(0, 1, cycle + 10);
+    wait_started(blocks_started + 1, 100);
+    set_enable(0);
+    wait_stream();
+    wait_idle();
+    sticky_sat = 1;
+    units_value |= case_units[0][7:0];
+    check_registers();
+
+    // bits that are clear, a write without its byte strobe and RESPONSE
+    // writes change nothing
+    clear_units(~32'(bit_mask));
+    write_register(SAT_UNITS, 32'hFF, 4'hE, OKAY);
+    write_register(RESPONSE + 16'(4 * 8), 32'hFFFF_FFFF, 4'hF, OKAY);
+    check_register(RESPONSE + 16'(4 * 8), 32'hFFFF_FFFF);
+    write_register(RESPONSE + 16'(4 * 8), response_words[8][31:0], 4'hF, OKAY);
+    check_units();
+    check_status(1);
+
+    if (unit % 2 == 0) begin
+      clear_units(32'hFFFF_FFFF);
+      check_units();
+      check_status(1);
+      clear_sticky(STATUS_SAT);
+      check_status(1);
+      check_units();
+    end else begin
+      clear_sticky(32'hFFFF_FFFF);
+      check_status(1);
+      check_units();
+      clear_units(32'(bit_mask));
+      check_units();
+      check_status(1);
+    end
+  endtask
+
+  // An event and a clear in the same core cycle. The DC block with I = 31
+  // clamps exactly once, in the row FFT, at a fixed cycle after its start, and
+  // sets STATUS.SAT and SAT_UNITS bit 2 in the same cycle. Blocks run back to
+  // back. The first one's event is found by polling, and every later one gets
+  // a single W1C at an offset from its start that we choose, after which the
+  // bit stays set if the clear acted no later than the event. A clear is
+  // presented only at cfg_clk edges, so we take both phases of the block
+  // starts against cfg_clk and find, over both, the last offset at which each
+  // register stays set. A SAT_UNITS clear acts one core cycle after a STATUS
+  // clear presented at the same edge, so its last offset must be exactly one
+  // cycle before the STATUS one. With a clear that won over the event, one of
+  // the two would move one cycle earlier.
+  task automatic same_cycle_clears();
+    logic [19:0] sample;
+    logic [19:0] result;
+    longint units_last [2];
+    longint status_last [2];
+    longint units_offset;
+    longint status_offset;
+
+    sample = {10'd0, 10'd31};
+    configure(1024, 32'h0000_003F, 32'd20);
+    result = dc_output(sample, response_words[0][31:0], 20);
+    if (dc_units(sample, response_words[0][31:0], 20) != UNIT_FFT_ROW)
+      fail("the DC block with I = 31 does not clamp in the row FFT alone");
+    set_enable(1);
+    for (int phase = 0; phase < 2; phase++)
+      clear_offsets(sample, result, phase, units_last[phase], status_last[phase]);
+    set_enable(0);
+    wait_idle();
+    check_registers();
+
+    units_offset = units_last[0] > units_last[1] ? units_last[0] : units_last[1];
+    status_offset = status_last[0] > status_last[1] ? status_last[0] : status_last[1];
+    if (units_last[0] - units_last[1] != 1 && units_last[1] - units_last[0] != 1)
+      fail($sformatf("the last offsets that keep SAT_UNITS set, %0d and %0d, are not one cycle apart",
+                     units_last[0], units_last[1]));
+    if (status_offset - units_offset != 1)
+      fail($sformatf("the last offset that keeps SAT_UNITS set is %0d and for STATUS.SAT %0d, not one cycle later",
+                     units_offset, status_offset));
+  endtask
+
+  // One phase: the last offset that keeps each bit set
+  task automatic clear_offsets(input logic [19:0] sample, input logic [19:0] result, input int phase,
+                               output longint units_last, output longint status_last);
+    localparam int BLOCKS = 13;
+    logic [31:0] data;
+    int status;
+    int first;
+    int block;
+    longint start;
+    longint found;
+    longint low;
+    longint high;
+    longint middle;
+    longint tick_parity;
+    bit kept;
+
+    units_last = 0;
+    status_last = 0;
+    u_axi.tick();
+    tick_parity = cycle % 2;
+    first = blocks_started;
+    queue_constant(sample, result, -1, cycle + 10 + phase);
+    for (int b = 1; b < BLOCKS; b++)
+      queue_constant(sample, result, -1);
+
+    // the first block's event, polled from before it can happen
+    wait_started(first + 1, 4000);
+    start = start_cycles[first];
+    do
+      u_axi.read(SAT_UNITS, data, status);
+    while (status == OKAY && data[7:0] == 0 && cycle < start + 4 * FRAME);
+    found = cycle - start;
+    if (status != OKAY || data[7:0] != UNIT_FFT_ROW) begin
+      fail($sformatf("polled SAT_UNITS reads %h (%s), expected %h", data, response_name(status), UNIT_FFT_ROW));
+      return;
+    end
+    clean_records();
+
+    // SAT_UNITS: a clear well before the event and one after it, then a
+    // bisection between them over the offsets of this phase
+    low = found - 48;
+    if ((start + low) % 2 != tick_parity)
+      low--;
+    high = low + 50;
+    block = first + 1;
+    clear_at(1, block, low, found, kept);
+    if (!kept)
+      fail($sformatf("a SAT_UNITS clear %0d cycles after the block start, well before the event, left the bit clear",
+                     low));
+    block++;
+    clear_at(1, block, high, found, kept);
+    if (kept)
+      fail($sformatf("a SAT_UNITS clear %0d cycles after the block start, after the event, left the bit set", high));
+    block++;
+    while (high - low > 2 && block < first + BLOCKS - 3) begin
+      middle = low + 2 * ((high - low) / 4);
+      clear_at(1, block, middle, found, kept);
+      if (kept)
+        low = middle;
+      else
+        high = middle;
+      block++;
+    end
+    if (high - low != 2)
+      fail("the bisection of clear offsets did not end");
+    units_last = low;
+
+    // STATUS.SAT at the same offset and the next two of this phase
+    status_last = low - 2;
+    for (int step = 0; step < 3; step++) begin
+      clear_at(0, block, low + 2 * step, found, kept);
+      if (kept && status_last != low + 2 * step - 2)
+        fail($sformatf("phase %0d: STATUS.SAT stays set at offset %0d but not at an earlier one", phase,
+                       low + 2 * step));
+      if (kept)
+        status_last = low + 2 * step;
+      block++;
+    end
+    if (status_last < low || status_last > low + 2)
+      fail($sformatf("phase %0d: the last offset that keeps STATUS.SAT set is %0d, SAT_UNITS %0d", phase,
+                     status_last, low));
+
+    wait_stream();
+    sticky_sat = 1;
+    units_value |= UNIT_FFT_ROW;
+    wait_idle();
+    clear_sticky(STATUS_SAT);
+    clear_units(32'(UNIT_FFT_ROW));
+  endtask
+
+  // Both records cleared, OKAY expected, outside the check queue
+  task automatic clean_records();
+    int status;
+
+    u_axi.write(SAT_UNITS, 32'hFF, 4'hF, status);
+    if (status != OKAY)
+      fail($sformatf("a SAT_UNITS clear gave %s", response_name(status)));
+    u_axi.write(STATUS, STATUS_SAT, 4'hF, status);
+    if (status != OKAY)
+      fail($sformatf("a STATUS clear gave %s", response_name(status)));
+  endtask
+
+  // One W1C of SAT_UNITS bit 2 (units = 1) or of STATUS.SAT, presented at the
+  // cfg_clk edge offset cycles after the start of block index, and the bit
+  // read once the event has passed
+  task automatic clear_at(input bit units, input int index, input longint offset, input longint found,
+                          output bit kept);
+    logic [31:0] data;
+    int status;
+    longint start;
+
+    while (blocks_started <= index)
+      @(negedge core_clk);
+    start = start_cycles[index];
+    while (cycle < start + offset - 1)
+      @(negedge core_clk);
+    u_axi.tick();
+    if (cycle != start + offset)
+      fail($sformatf("the clear at offset %0d was presented %0d cycles after the block start", offset,
+                     cycle - start));
+    if (units)
+      u_axi.write(SAT_UNITS, 32'(UNIT_FFT_ROW), 4'hF, status);
+    else
+      u_axi.write(STATUS, STATUS_SAT, 4'hF, status);
+    if (status != OKAY)
+      fail($sformatf("a clear at offset %0d gave %s", offset, response_name(status)));
+    while (cycle < start + found + 32)
+      @(negedge core_clk);
+    u_axi.read(units ? SAT_UNITS : STATUS, data, status);
+    if (status != OKAY)
+      fail($sformatf("a read after the clear at offset %0d gave %s", offset, response_name(status)));
+    kept = units ? data[2] : data[8];
+    clean_records();
+  endtask
+
+  // The bits through a cfg reset alone, which keeps them, and a core reset
+  // alone, which clears them, with an access in the first cycle after each
+  task automatic sat_units_resets();
+    logic [19:0] sample;
+    logic [7:0] units;
+
+    sample = {10'(-1), 10'd1};
+    units = dc_units(sample, response_words[0][31:0], 0);
+    configure(1024, 32'h0000_003F, 32'd0);
+    set_enable(1);
+    queue_constant(sample, dc_output(sample, response_words[0][31:0], 0), -1, cycle + 10);
+    wait_stream();
+    wait_idle();
+    sticky_sat = 1;
+    units_value |= units;
+    check_registers();
+
+    // a cfg reset alone, and the bits read in the first cfg_clk cycle after it
+    drive_cfg_reset(0);
+    repeat (4)
+      u_axi.tick();
+    drive_cfg_reset(1);
+    cfg_defaults();
+    do
+      u_axi.tick();
+    while (cfg_history != 5'b01111);
+    check_units();
+    check_registers();
+    clear_units(32'(units & UNIT_RESPONSE));
+    check_units();
+
+    // a core reset alone: a write gets SLVERR and a read OKAY while it lasts
+    drive_core_reset(0);
+    wait_cycles(6);
+    check_units();
+    write_register(SAT_UNITS, 32'hFF, 4'hF, SLVERR);
+    check_units();
+    check_register(ID, ID_VALUE);
+
+    // release so that the reset ends at a rising cfg_clk edge, and write in
+    // the first cfg_clk cycle after it
+    u_axi.tick();
+    #(period_ns / 4.0);
+    core_rst_n = 1;
+    u_axi.tick();
+    u_axi.tick();
+    if (core_history != 5'b01111)
+      fail("the core reset release is not where the bench placed it");
+    clear_units(32'hFF);
+    check_registers();
+
+    // the flags set the bits again after the reset
+    configure(1024, 32'h0000_003F, 32'd0);
+    set_enable(1);
+    queue_constant(sample, dc_output(sample, response_words[0][31:0], 0), -1, cycle + 10);
+    wait_stream();
+    wait_idle();
+    sticky_sat = 1;
+    units_value |= units;
+    check_registers();
+    clear_units(32'(units));
+    clear_sticky(STATUS_SAT);
+    check_registers();
+  endtask
+
   task automatic load_defaults();
     logic [31:0] values [0:4];
 
@@ -1628,6 +2055,8 @@
   initial begin
     test = "workload";
     void'($value$plusargs("test=%s", test));
+    case_root = "tests/cases";
+    void'($value$plusargs("cases=%s", case_root));
     load_defaults();
     power_up();
     if (test == "power_up") begin
@@ -1646,6 +2075,7 @@
         "saturation": run_saturation();
         "response": run_response();
         "config_resets": run_config_resets();
+        "sat_units": run_sat_units();
         default: fail({"unknown test ", test});
       endcase
     end
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=saturation",
       "+test=response",
       "+test=power_up",
-      "+test=config_resets"
+      "+test=config_resets",
+      "+test=sat_units +cases=build/eco/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
