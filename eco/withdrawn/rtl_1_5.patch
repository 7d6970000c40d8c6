Release 1.5 RTL: release 1.4's function, laid out again as a new base.

The AXI slave acts on a write or a RESPONSE read two cfg_clk edges after its
handshake, from the new state STATE_CONFIRM, and judges the access rules
there. If cfg_rst_n fell before the handshake, the early copy of the reset had
taken the ready away at the pins, no transfer took place, and the retimed
reset holds the slave at that edge, so the transfer does not act. ID reads
0x0CDE0120: a new base, whose metal revision field is back on its four low
tie cells.

--- a/rtl/cde_metal_revision.sv
+++ b/rtl/cde_metal_revision.sv
@@ -4,14 +4,13 @@
 // layout under its own name. The layout places an unused high tie cell beside
 // each, so that a fix made in the metal and via layers alone can move a bit
 // to 1 by joining its net to the high cell in place of the low one. The field
-// reads 0 in the base layout. Metal revision 1 (STATUS.OVERRUN) joins bit 0
-// to its high tie cell.
+// reads 0 in the base layout.
 
 module cde_metal_revision (
   output logic [3:0] revision
 );
 
-  TIEHIx1_ASAP7_75t_L u_bit0 (.H(revision[0]));
+  TIELOx1_ASAP7_75t_L u_bit0 (.L(revision[0]));
   TIELOx1_ASAP7_75t_L u_bit1 (.L(revision[1]));
   TIELOx1_ASAP7_75t_L u_bit2 (.L(revision[2]));
   TIELOx1_ASAP7_75t_L u_bit3 (.L(revision[3]));
--- a/rtl/cde_pkg.sv
+++ b/rtl/cde_pkg.sv
@@ -7,7 +7,7 @@
   localparam int FRAME = 4096;
 
   // register defaults, from the model's error analysis
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0110;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0120;
   localparam logic [11:0] OVERLAP_DEFAULT = 12'd1024;
   localparam logic [23:0] SCALE_DEFAULT = 24'h0C0_FFF;
   localparam logic [4:0] SHIFT_DEFAULT = 5'd15;
--- a/rtl/cde_registers.sv
+++ b/rtl/cde_registers.sv
@@ -3,6 +3,10 @@
 // wait. STATUS and SAT_UNITS clears and RESPONSE accesses go to the core
 // domain through a request toggle, and the slave waits for the matching
 // acknowledge toggle.
+// A write or a RESPONSE read acts two cfg_clk edges after its handshake. That
+// is the first edge at which the retimed reset already holds this domain if
+// cfg_rst_n fell before the handshake, when the early copy had taken the
+// ready away at the pins and no transfer took place.
 
 module cde_registers
   import cde_pkg::*;
@@ -63,7 +67,8 @@
     STATE_CONFIG_WRITE,
     STATE_WAIT_CORE,
     STATE_WRITE_RESPOND,
-    STATE_READ_RESPOND
+    STATE_READ_RESPOND,
+    STATE_CONFIRM
   } state_t;
 
   state_t      state;
@@ -127,8 +132,7 @@
   logic [31:0] read_value;
   logic [3:0]  metal_revision;
 
-  // ID[3:0] is the metal revision field: 1 since the metal fix that added
-  // STATUS.OVERRUN
+  // ID[3:0] is the metal revision field, 0 in this base layout
   cde_metal_revision u_metal_revision (
     .revision (metal_revision)
   );
@@ -174,6 +178,12 @@
   logic        rvalid_reg;
   logic [31:0] rdata_reg;
   logic        serving_write;
+  logic        confirm_wait;
+  logic        confirmed;
+
+  // The transfer taken at the last handshake acts from STATE_CONFIRM at the
+  // second cfg_clk edge after that handshake, unless the reset has come.
+  assign confirmed = (state == STATE_CONFIRM) & ~confirm_wait;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -187,6 +197,7 @@
       s_axi_bresp <= RESP_OKAY;
       s_axi_rresp <= RESP_OKAY;
       serving_write <= 1'b0;
+      confirm_wait <= 1'b0;
       config_clock_enable <= 1'b0;
     end else begin
       case (state)
@@ -206,16 +217,8 @@
         STATE_WRITE_ACCEPT: begin
           awready_reg <= 1'b0;
           wready_reg <= 1'b0;
-          if (write_error) begin
-            bvalid_reg <= 1'b1;
-            s_axi_bresp <= RESP_SLVERR;
-            state <= STATE_WRITE_RESPOND;
-          end else if (is_config) begin
-            config_clock_enable <= 1'b1;
-            state <= STATE_CONFIG_WRITE;
-          end else begin
-            state <= STATE_WAIT_CORE;
-          end
+          confirm_wait <= 1'b1;
+          state <= STATE_CONFIRM;
         end
 
         STATE_READ_ACCEPT: begin
@@ -225,7 +228,8 @@
             s_axi_rresp <= RESP_SLVERR;
             state <= STATE_READ_RESPOND;
           end else if (is_response) begin
-            state <= STATE_WAIT_CORE;
+            confirm_wait <= 1'b1;
+            state <= STATE_CONFIRM;
           end else begin
             rvalid_reg <= 1'b1;
             rdata_reg <= read_value;
@@ -234,6 +238,27 @@
           end
         end
 
+        // The access rules are judged again here, where the transfer acts
+        STATE_CONFIRM: begin
+          confirm_wait <= 1'b0;
+          if (!confirm_wait) begin
+            if (serving_write & write_error) begin
+              bvalid_reg <= 1'b1;
+              s_axi_bresp <= RESP_SLVERR;
+              state <= STATE_WRITE_RESPOND;
+            end else if (serving_write & is_config) begin
+              config_clock_enable <= 1'b1;
+              state <= STATE_CONFIG_WRITE;
+            end else if (~serving_write & read_error) begin
+              rvalid_reg <= 1'b1;
+              s_axi_rresp <= RESP_SLVERR;
+              state <= STATE_READ_RESPOND;
+            end else begin
+              state <= STATE_WAIT_CORE;
+            end
+          end
+        end
+
         STATE_CONFIG_WRITE: begin
           config_clock_enable <= 1'b0;
           bvalid_reg <= 1'b1;
@@ -296,8 +321,7 @@
   // request to the core domain, cleared by either reset
   logic start_request;
 
-  assign start_request = (state == STATE_WRITE_ACCEPT & ~write_error & ~is_config)
-                       | (state == STATE_READ_ACCEPT & ~read_error & is_response);
+  assign start_request = confirmed & (serving_write ? ~write_error & ~is_config : ~read_error);
 
   always_ff @(posedge clk) begin
     if (!rst_n || !core_rst_n) begin
