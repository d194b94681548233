Metal-only trial of release 1.6: revision 3, and CTRL[1] (MARK), a
read-write bit with no effect, reset 0. Applied to a copy of the sources
by make eco-source.

diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -969,6 +969,11 @@
     case.model.reset_clk()
     case.check(REG_IMAGE)
     case.check(REG_CTRL)
+
+    # CTRL[1] of the trial, written and read back with run off
+    case.write(REG_CTRL, 2)
+    case.check(REG_CTRL)
+    case.write(REG_CTRL, 0)
     start(case, levels)
     case.frame(realistic_frame(rng, levels, IMAGE, objects=8))
     case.wait_output()
diff -ruN a/model/zouk_rpn_model.py b/model/zouk_rpn_model.py
--- a/model/zouk_rpn_model.py
+++ b/model/zouk_rpn_model.py
@@ -59,7 +59,7 @@
 
 # Writable bits of each read-write register
 WRITABLE = {
-    REG_CTRL: 0x00000001,
+    REG_CTRL: 0x00000003,
     REG_IRQ_ENABLE: 0x0000003F,
     REG_IMAGE: 0x07FF07FF,
 }
@@ -76,8 +76,9 @@
     return LEVEL_BASE + LEVEL_STEP * level + offset
 
 
-# Revision in ID[7:4], 1 from release 1.1 and 2 from release 1.5
-REVISION = 2
+# Revision in ID[7:4], 1 from release 1.1, 2 from release 1.5 and 3 in the
+# metal-only trial of release 1.6
+REVISION = 3
 
 
 def id_value(lanes):
diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -70,7 +70,7 @@
   localparam logic [2:0] LEVEL_NMS_CYCLES = 3'd6;
   localparam logic [2:0] LEVEL_RESULT     = 3'd7;
 
-  localparam logic [3:0] REVISION = 4'h2;
+  localparam logic [3:0] REVISION = 4'h3;
 
   localparam logic [15:0] EXCESS_FLOOR = 16'h8000;
 
@@ -164,6 +164,7 @@
   // ----------------------------------------------------------------
 
   logic         run_q;
+  logic         mark_q;
   logic [4:0]   irq_status_q;
   logic [4:0]   irq_enable_q;
   logic [4:0]   level_done_q;
@@ -217,14 +218,17 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       run_q               <= 1'b0;
+      mark_q              <= 1'b0;
       irq_enable_q        <= 5'd0;
       irq_status_q        <= 5'd0;
       level_done_enable_q <= 1'b0;
       level_done_q        <= 5'd0;
       irq_q               <= 1'b0;
     end else begin
-      if (ctrl_write)
-        run_q <= request_write_data[0];
+      if (ctrl_write) begin
+        run_q  <= request_write_data[0];
+        mark_q <= request_write_data[1];
+      end
       if (irq_enable_write) begin
         irq_enable_q        <= request_write_data[4:0];
         level_done_enable_q <= request_write_data[5];
@@ -530,7 +534,7 @@
   // AND-OR of every register's select and value
   always_comb begin
     read_value = ({32{read_select_id}}             & id_value)
-               | ({32{read_select_ctrl}}           & {31'd0, run_q})
+               | ({32{read_select_ctrl}}           & {30'd0, mark_q, run_q})
                | ({32{read_select_status}}         & {29'd0, seeking, zeroing, front_idle & back_idle})
                | ({32{read_select_irq_status}}     & {22'd0, level_done_q, irq_status_q})
                | ({32{read_select_irq_enable}}     & {26'd0, level_done_enable_q, irq_enable_q})
diff -ruN a/tb/zouk_rpn_tb.sv b/tb/zouk_rpn_tb.sv
--- a/tb/zouk_rpn_tb.sv
+++ b/tb/zouk_rpn_tb.sv
@@ -58,8 +58,8 @@
   localparam logic [11:0] LEVEL_NMS_CYCLES   = 12'h118;
   localparam logic [11:0] LEVEL_RESULT       = 12'h11c;
 
-  // ID[31:4], revision 2 of version 1
-  localparam logic [27:0] ID_UPPER = 28'h5a52012;
+  // ID[31:4], revision 3 of version 1
+  localparam logic [27:0] ID_UPPER = 28'h5a52013;
 
   localparam logic [31:0] LEVEL_BITS   = 32'h3e0;
   localparam logic [31:0] EVENT_BITS   = 32'h1f;
diff -ruN a/tests/netlist/four_state_tb.sv b/tests/netlist/four_state_tb.sv
--- a/tests/netlist/four_state_tb.sv
+++ b/tests/netlist/four_state_tb.sv
@@ -13,7 +13,7 @@
   localparam int  IDLE_CLK       = 300;
   localparam int  REPORTED       = 8;
 
-  localparam logic [31:0] ID_VALUE = 32'h5a52_0126;
+  localparam logic [31:0] ID_VALUE = 32'h5a52_0136;
 
   // ----------------------------------------------------------------
   // Design in functional mode
