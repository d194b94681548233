deliberate test bug: the patched copy with the register file of the sources,
written by make eco-fault-patch
--- a/build/eco/src/rtl/config_registers.sv
+++ b/build/eco/src/rtl/config_registers.sv
@@ -70,7 +70,7 @@
   localparam logic [2:0] LEVEL_NMS_CYCLES = 3'd6;
   localparam logic [2:0] LEVEL_RESULT     = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = {16'h5a52, 8'h01, 4'h2, 4'(NMS_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5a52, 8'h01, 4'h1, 4'(NMS_LANES)};
 
   localparam logic [15:0] EXCESS_FLOOR = 16'h8000;
 
@@ -120,8 +120,6 @@
   logic         run_q;
   logic [4:0]   irq_status_q;
   logic [4:0]   irq_enable_q;
-  logic [4:0]   level_done_q;
-  logic         level_done_enable_q;
   logic [10:0]  xmax_q;
   logic [10:0]  ymax_q;
   logic [31:0]  frame_count_q;
@@ -131,15 +129,12 @@
 
   logic         ctrl_write;
   logic         irq_status_write;
-  logic         irq_status_write_high;
   logic         irq_enable_write;
   logic         image_write;
   logic         max_excess_write;
   logic [31:0]  image_merged;
   logic [4:0]   irq_events;
   logic [4:0]   irq_clear;
-  logic [4:0]   level_done_events;
-  logic [4:0]   level_done_clear;
   logic         discard_step;
   logic         excess_step;
   logic         image_enable;
@@ -162,30 +157,19 @@
   assign irq_events = {cap_reached, error_keep, error_count, error_sequence, frame_sent};
   assign irq_clear  = irq_status_write ? request_write_data[4:0] : 5'd0;
 
-  // Level done, one bit per level, set when its NMS_CYCLES and RESULT are written
-  // Bits 8 and 9 lie in the second byte, so their clear takes its strobe.
-  assign irq_status_write_high = global_write(request_address, ADDRESS_IRQ_STATUS, write) & request_strobe[1];
-  assign level_done_clear = {irq_status_write_high ? request_write_data[9:8] : 2'd0,
-                             irq_status_write ? request_write_data[7:5] : 3'd0};
-
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      run_q               <= 1'b0;
-      irq_enable_q        <= 5'd0;
-      irq_status_q        <= 5'd0;
-      level_done_enable_q <= 1'b0;
-      level_done_q        <= 5'd0;
-      irq_q               <= 1'b0;
+      run_q        <= 1'b0;
+      irq_enable_q <= 5'd0;
+      irq_status_q <= 5'd0;
+      irq_q        <= 1'b0;
     end else begin
       if (ctrl_write)
         run_q <= request_write_data[0];
-      if (irq_enable_write) begin
-        irq_enable_q        <= request_write_data[4:0];
-        level_done_enable_q <= request_write_data[5];
-      end
+      if (irq_enable_write)
+        irq_enable_q <= request_write_data[4:0];
       irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
-      level_done_q <= (level_done_q & ~level_done_clear) | level_done_events;
-      irq_q        <= (|(irq_status_q & irq_enable_q)) | ((|level_done_q) & level_done_enable_q);
+      irq_q        <= |(irq_status_q & irq_enable_q);
     end
   end
 
@@ -304,8 +288,7 @@
     assign size_enable   = (level_write & (level_register == LEVEL_SIZE)) | ~reset_n;
     assign grid_enable   = (level_write & (level_register == LEVEL_GRID)) | ~reset_n;
     assign select_enable = (level_write & (level_register == LEVEL_SELECT)) | ~reset_n;
-    assign result_enable = level_done_events[level] | ~reset_n;
-    assign level_done_events[level] = nms_level_done & (nms_level_number == 3'(level));
+    assign result_enable = (nms_level_done & (nms_level_number == 3'(level))) | ~reset_n;
 
     assign size_merged   = merge({16'd0, level_size_q}, request_write_data, request_strobe);
     assign grid_merged   = merge({16'd0, grid_q}, request_write_data, request_strobe);
@@ -471,8 +454,8 @@
       ADDRESS_ID[3:0]:             global_read = ID_VALUE;
       ADDRESS_CTRL[3:0]:           global_read = {31'd0, run_q};
       ADDRESS_STATUS[3:0]:         global_read = {29'd0, seeking, zeroing, front_idle & back_idle};
-      ADDRESS_IRQ_STATUS[3:0]:     global_read = {22'd0, level_done_q, irq_status_q};
-      ADDRESS_IRQ_ENABLE[3:0]:     global_read = {26'd0, level_done_enable_q, irq_enable_q};
+      ADDRESS_IRQ_STATUS[3:0]:     global_read = {27'd0, irq_status_q};
+      ADDRESS_IRQ_ENABLE[3:0]:     global_read = {27'd0, irq_enable_q};
       ADDRESS_IMAGE[3:0]:          global_read = {5'd0, ymax_q, 5'd0, xmax_q};
       ADDRESS_FRAME_COUNT[3:0]:    global_read = frame_count_q;
       ADDRESS_DISCARD_COUNT[3:0]:  global_read = {16'd0, discard_count_q};
