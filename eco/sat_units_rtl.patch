--- a/rtl/cde_core_registers.sv
+++ b/rtl/cde_core_registers.sv
@@ -16,6 +16,7 @@
   input  logic        refused_event,
   input  logic        gap_event,
   input  logic        sat_event,
+  input  logic [7:0]  unit_sat,
 
   input  logic [11:0] overlap_setting,
   input  logic [23:0] scale_setting,
@@ -25,6 +26,7 @@
   output logic [4:0]  shift,
 
   output logic [2:0]  sticky,
+  output logic [7:0]  sat_units,
   output logic [31:0] accepted_count,
   output logic [31:0] refused_count,
 
@@ -78,10 +80,17 @@
   logic pending;
   logic execute;
   logic [2:0] clear_mask;
+  logic       units_clear;
+  logic [7:0] units_clear_mask;
 
+  // A clear request comes from STATUS (bin 2) or SAT_UNITS (bin 8), and bin
+  // bit 3 tells them apart. A SAT_UNITS clear acts one cycle after it
+  // executes, with the mask from access_wdata, so that only core registers
+  // feed the flags.
   assign pending = (request_toggle != acknowledge_toggle) & cfg_rst_n;
   assign execute = pending & ~access_busy;
-  assign clear_mask = execute & request_clear ? request_data[10:8] : 3'd0;
+  assign clear_mask = execute & request_clear & ~request_bin[3] ? request_data[10:8] : 3'd0;
+  assign units_clear_mask = units_clear ? access_wdata[7:0] : 8'd0;
 
   // sticky bits: an event wins over a clear in the same cycle
   logic [2:0] events;
@@ -91,10 +100,14 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sticky <= '0;
+      sat_units <= '0;
+      units_clear <= 1'b0;
       accepted_count <= '0;
       refused_count <= '0;
     end else begin
       sticky <= (sticky & ~clear_mask) | events;
+      sat_units <= (sat_units & ~units_clear_mask) | unit_sat;
+      units_clear <= execute & request_clear & request_bin[3];
       accepted_count <= accepted_count + 32'(accepted_event);
       refused_count <= refused_count + 32'(refused_event);
     end
--- a/rtl/cde_engine.sv
+++ b/rtl/cde_engine.sv
@@ -468,6 +468,7 @@
   logic [23:0] scale_setting;
   logic [4:0]  shift_setting;
   logic [2:0]  sticky;
+  logic [7:0]  sat_units;
   logic [31:0] accepted_count;
   logic [31:0] refused_count;
   logic        request_toggle;
@@ -517,6 +518,7 @@
     .shift               (shift_setting),
     .idle                (idle),
     .sticky              (sticky),
+    .sat_units           (sat_units),
     .accepted_count      (accepted_count),
     .refused_count       (refused_count),
     .request_toggle      (request_toggle),
@@ -544,6 +546,7 @@
     .refused_event      (refused_event),
     .gap_event          (gap_event),
     .sat_event          (sat_event),
+    .unit_sat           ({output_sat, ifft_col_sat, twiddle_conj_sat, ifft_row_sat, response_sat, fft_row_sat, twiddle_sat, fft_col_sat}),
     .overlap_setting    (overlap_setting),
     .scale_setting      (scale_setting),
     .shift_setting      (shift_setting),
@@ -551,6 +554,7 @@
     .scale              (scale),
     .shift              (shift),
     .sticky             (sticky),
+    .sat_units          (sat_units),
     .accepted_count     (accepted_count),
     .refused_count      (refused_count),
     .request_toggle     (request_toggle),
--- a/rtl/cde_pkg.sv
+++ b/rtl/cde_pkg.sv
@@ -7,7 +7,7 @@
   localparam int FRAME = 4096;
 
   // register defaults, from the model's error analysis
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0110;
   localparam logic [11:0] OVERLAP_DEFAULT = 12'd1024;
   localparam logic [23:0] SCALE_DEFAULT = 24'h0C0_FFF;
   localparam logic [4:0] SHIFT_DEFAULT = 5'd15;
@@ -21,5 +21,6 @@
   localparam logic [15:0] ADDR_SHIFT = 16'h0014;
   localparam logic [15:0] ADDR_ACCEPTED = 16'h0018;
   localparam logic [15:0] ADDR_REFUSED = 16'h001C;
+  localparam logic [15:0] ADDR_SAT_UNITS = 16'h0020;
 
 endpackage
--- a/rtl/cde_registers.sv
+++ b/rtl/cde_registers.sv
@@ -1,7 +1,8 @@
 // AXI4-Lite slave and the configuration registers on cfg_clk.
 // The slave serves one transaction at a time, a write before a read when both
-// wait. STATUS clears and RESPONSE accesses go to the core domain through a
-// request toggle, and the slave waits for the matching acknowledge toggle.
+// wait. STATUS and SAT_UNITS clears and RESPONSE accesses go to the core
+// domain through a request toggle, and the slave waits for the matching
+// acknowledge toggle.
 
 module cde_registers
   import cde_pkg::*;
@@ -38,6 +39,7 @@
 
   input  logic        idle,
   input  logic [2:0]  sticky,
+  input  logic [7:0]  sat_units,
   input  logic [31:0] accepted_count,
   input  logic [31:0] refused_count,
 
@@ -79,6 +81,7 @@
   logic is_shift;
   logic is_accepted;
   logic is_refused;
+  logic is_sat_units;
   logic is_response;
   logic is_mapped;
   logic is_config;
@@ -92,8 +95,9 @@
   assign is_shift = address == ADDR_SHIFT;
   assign is_accepted = address == ADDR_ACCEPTED;
   assign is_refused = address == ADDR_REFUSED;
+  assign is_sat_units = address == ADDR_SAT_UNITS;
   assign is_response = aligned & (address[15:14] == 2'b01);
-  assign is_mapped = is_id | is_ctrl | is_status | is_overlap | is_scale | is_shift | is_accepted | is_refused | is_response;
+  assign is_mapped = is_id | is_ctrl | is_status | is_overlap | is_scale | is_shift | is_accepted | is_refused | is_sat_units | is_response;
   assign is_config = is_ctrl | is_overlap | is_scale | is_shift;
 
   // access rules
@@ -114,7 +118,7 @@
                      | ((is_overlap | is_scale | is_shift) & ~idle)
                      | (is_overlap & ~overlap_legal)
                      | (is_response & (~idle | ~core_rst_n))
-                     | (is_status & ~core_rst_n);
+                     | ((is_status | is_sat_units) & ~core_rst_n);
 
   assign read_error = ~is_mapped | (is_response & (~idle | ~core_rst_n));
 
@@ -150,6 +154,9 @@
     if (is_refused) begin
       read_value = refused_count;
     end
+    if (is_sat_units) begin
+      read_value[7:0] = sat_units;
+    end
   end
 
   // transaction sequence
@@ -292,7 +299,7 @@
       request_write <= 1'b0;
     end else if (start_request) begin
       request_toggle <= ~request_toggle;
-      request_clear <= is_status;
+      request_clear <= is_status | is_sat_units;
       request_write <= serving_write;
     end
   end
