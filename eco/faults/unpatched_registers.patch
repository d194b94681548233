deliberate test bug: the patched copy with the register file of the sources,
written by make eco-fault-patch
--- a/build/eco/src/rtl/config_registers.sv
+++ b/build/eco/src/rtl/config_registers.sv
@@ -70,7 +70,7 @@
   localparam logic [2:0] LEVEL_NMS_CYCLES = 3'd6;
   localparam logic [2:0] LEVEL_RESULT     = 3'd7;
 
-  localparam logic [3:0] REVISION = 4'h3;
+  localparam logic [3:0] REVISION = 4'h2;
 
   localparam logic [15:0] EXCESS_FLOOR = 16'h8000;
 
@@ -164,7 +164,6 @@
   // ----------------------------------------------------------------
 
   logic         run_q;
-  logic         mark_q;
   logic [4:0]   irq_status_q;
   logic [4:0]   irq_enable_q;
   logic [4:0]   level_done_q;
@@ -220,17 +219,14 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       run_q               <= 1'b0;
-      mark_q              <= 1'b0;
       irq_enable_q        <= 5'd0;
       irq_status_q        <= 5'd0;
       level_done_enable_q <= 1'b0;
       level_done_q        <= 5'd0;
       irq_q               <= 1'b0;
     end else begin
-      if (ctrl_write) begin
-        run_q  <= request_write_data[0];
-        mark_q <= request_write_data[1];
-      end
+      if (ctrl_write)
+        run_q <= request_write_data[0];
       if (irq_enable_write) begin
         irq_enable_q        <= request_write_data[4:0];
         level_done_enable_q <= request_write_data[5];
@@ -536,7 +532,7 @@
   // AND-OR of every register's select and value
   always_comb begin
     read_value = ({32{read_select_id}}             & id_value)
-               | ({32{read_select_ctrl}}           & {30'd0, mark_q, run_q})
+               | ({32{read_select_ctrl}}           & {31'd0, run_q})
                | ({32{read_select_status}}         & {29'd0, seeking, zeroing, front_idle & back_idle})
                | ({32{read_select_irq_status}}     & {22'd0, level_done_q, irq_status_q})
                | ({32{read_select_irq_enable}}     & {26'd0, level_done_enable_q, irq_enable_q})
