diff -ruN a/rtl/cde_core_registers.sv b/rtl/cde_core_registers.sv
--- a/rtl/cde_core_registers.sv	2026-12-21 11:38:02.462537429 +0000
+++ b/rtl/cde_core_registers.sv	2026-12-21 11:38:02.569995023 +0000
@@ -14,6 +14,7 @@
   output logic        settings_stale,
   input  logic        accepted_event,
   input  logic        refused_event,
+  input  logic        overrun_event,
   input  logic        gap_event,
   input  logic        sat_event,
   input  logic [7:0]  unit_sat,
@@ -25,7 +26,7 @@
   output logic [23:0] scale,
   output logic [4:0]  shift,
 
-  output logic [2:0]  sticky,
+  output logic [3:0]  sticky,
   output logic [7:0]  sat_units,
   output logic [31:0] accepted_count,
   output logic [31:0] refused_count,
@@ -79,7 +80,7 @@
   logic reading;
   logic pending;
   logic execute;
-  logic [2:0] clear_mask;
+  logic [3:0] clear_mask;
   logic       units_clear;
   logic [7:0] units_clear_mask;
 
@@ -89,13 +90,13 @@
   // feed the flags.
   assign pending = (request_toggle != acknowledge_toggle) & cfg_rst_n;
   assign execute = pending & ~access_busy;
-  assign clear_mask = execute & request_clear & ~request_bin[3] ? request_data[10:8] : 3'd0;
+  assign clear_mask = execute & request_clear & ~request_bin[3] ? request_data[11:8] : 4'd0;
   assign units_clear_mask = units_clear ? access_wdata[7:0] : 8'd0;
 
   // sticky bits: an event wins over a clear in the same cycle
-  logic [2:0] events;
+  logic [3:0] events;
 
-  assign events = {refused_event, gap_event, sat_event};
+  assign events = {overrun_event, refused_event, gap_event, sat_event};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/cde_engine.sv b/rtl/cde_engine.sv
--- a/rtl/cde_engine.sv	2026-12-21 11:38:02.460942068 +0000
+++ b/rtl/cde_engine.sv	2026-12-21 11:38:02.568940205 +0000
@@ -87,6 +87,7 @@
   logic            settings_stale;
   logic            accepted_event;
   logic            refused_event;
+  logic            overrun_event;
   logic            gap_event;
   logic            frame_first;
   logic            frame_live;
@@ -108,6 +109,7 @@
     .idle           (idle),
     .accepted_event (accepted_event),
     .refused_event  (refused_event),
+    .overrun_event  (overrun_event),
     .gap_event      (gap_event)
   );
 
@@ -467,7 +469,7 @@
   logic [11:0] overlap_setting;
   logic [23:0] scale_setting;
   logic [4:0]  shift_setting;
-  logic [2:0]  sticky;
+  logic [3:0]  sticky;
   logic [7:0]  sat_units;
   logic [31:0] accepted_count;
   logic [31:0] refused_count;
@@ -544,6 +546,7 @@
     .settings_stale     (settings_stale),
     .accepted_event     (accepted_event),
     .refused_event      (refused_event),
+    .overrun_event      (overrun_event),
     .gap_event          (gap_event),
     .sat_event          (sat_event),
     .unit_sat           ({output_sat, ifft_col_sat, twiddle_conj_sat, ifft_row_sat, response_sat, fft_row_sat, twiddle_sat, fft_col_sat}),
diff -ruN a/rtl/cde_frame_control.sv b/rtl/cde_frame_control.sv
--- a/rtl/cde_frame_control.sv	2026-12-21 11:38:02.461107548 +0000
+++ b/rtl/cde_frame_control.sv	2026-12-21 11:38:02.567902169 +0000
@@ -2,7 +2,9 @@
 // A block-start is accepted when ENABLE is set and either the engine is idle,
 // which sets the frame phase, or the start falls on a frame boundary. While busy,
 // a new frame starts every 4,096 cycles, live only if it carries an accepted block,
-// and busy ends DRAIN_FRAMES frames after the last acceptance.
+// and busy ends DRAIN_FRAMES frames after the last acceptance. A start refused
+// while enabled and busy, off the frame boundary, is an overrun: it falls off
+// the frame phase of the blocks in flight.
 
 module cde_frame_control
   import cde_pkg::*;
@@ -22,6 +24,7 @@
   output logic            idle,
   output logic            accepted_event,
   output logic            refused_event,
+  output logic            overrun_event,
   output logic            gap_event
 );
 
@@ -51,10 +54,15 @@
       in_accept <= 1'b0;
       accepted_event <= 1'b0;
       refused_event <= 1'b0;
+      overrun_event <= 1'b0;
     end else begin
       in_accept <= accept;
       accepted_event <= accept;
       refused_event <= start_port & ~accept;
+      // the accept gate's own inputs in its cycle: enable already holds the
+      // wait for idle after a cfg reset, so only a start that neither ENABLE
+      // nor that wait explains is an overrun
+      overrun_event <= start_port & enable & busy & ~frame_end;
     end
   end
 
diff -ruN a/rtl/cde_metal_revision.sv b/rtl/cde_metal_revision.sv
--- a/rtl/cde_metal_revision.sv	2026-12-21 11:38:02.462561083 +0000
+++ b/rtl/cde_metal_revision.sv	2026-12-21 11:38:02.570874682 +0000
@@ -4,13 +4,14 @@
 // layout under its own name. The layout places an unused high tie cell beside
 // each, so that a fix made in the metal and via layers alone can move a bit
 // to 1 by joining its net to the high cell in place of the low one. The field
-// reads 0 in the base layout, so ID keeps its value.
+// reads 0 in the base layout. Metal revision 1 (STATUS.OVERRUN) joins bit 0
+// to its high tie cell.
 
 module cde_metal_revision (
   output logic [3:0] revision
 );
 
-  TIELOx1_ASAP7_75t_L u_bit0 (.L(revision[0]));
+  TIEHIx1_ASAP7_75t_L u_bit0 (.H(revision[0]));
   TIELOx1_ASAP7_75t_L u_bit1 (.L(revision[1]));
   TIELOx1_ASAP7_75t_L u_bit2 (.L(revision[2]));
   TIELOx1_ASAP7_75t_L u_bit3 (.L(revision[3]));
diff -ruN a/rtl/cde_registers.sv b/rtl/cde_registers.sv
--- a/rtl/cde_registers.sv	2026-12-21 11:38:02.462579427 +0000
+++ b/rtl/cde_registers.sv	2026-12-21 11:38:02.570558809 +0000
@@ -38,7 +38,7 @@
   output logic [4:0]  shift,
 
   input  logic        idle,
-  input  logic [2:0]  sticky,
+  input  logic [3:0]  sticky,
   input  logic [7:0]  sat_units,
   input  logic [31:0] accepted_count,
   input  logic [31:0] refused_count,
@@ -127,12 +127,13 @@
   logic [31:0] read_value;
   logic [3:0]  metal_revision;
 
-  // ID[3:0] is the metal revision field, 0 until a metal fix changes it
+  // ID[3:0] is the metal revision field: 1 since the metal fix that added
+  // STATUS.OVERRUN
   cde_metal_revision u_metal_revision (
     .revision (metal_revision)
   );
 
-  assign status_value = {21'd0, sticky, 6'd0, ~core_rst_n, idle};
+  assign status_value = {20'd0, sticky, 6'd0, ~core_rst_n, idle};
 
   always_comb begin
     read_value = '0;
