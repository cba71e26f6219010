diff -ruN a/scripts/four_state/four_state_tb.sv b/scripts/four_state/four_state_tb.sv
--- a/scripts/four_state/four_state_tb.sv
+++ b/scripts/four_state/four_state_tb.sv
@@ -12,7 +12,8 @@
   localparam logic [11:0] ADDR_ID            = 12'h10C;
   localparam logic [11:0] ADDR_CNT_TRIANGLES = 12'h140;
   localparam logic [11:0] ADDR_Q0_SCALE_X    = 12'h008;
-  localparam logic [31:0] BLOCK_ID           = 32'h5453_5502;
+  localparam logic [31:0] BLOCK_ID           = 32'h5453_5503;
+  localparam logic [11:0] ADDR_STATUS        = 12'h104;
   localparam logic [31:0] SCALE_RESET        = 32'h3F80_0000;
   localparam logic [31:0] SCALE_WRITTEN      = 32'h4000_0000;
 
@@ -435,6 +436,7 @@
       watch_apb("both resets", WATCH_CYCLES);
     join
     apb_read("both resets", ADDR_ID, BLOCK_ID, 1'b1);
+    apb_read("both resets", ADDR_STATUS, 32'h0, 1'b1);
     traffic("both resets", 16'hA001, 32'd1);
     apb_write("both resets", ADDR_Q0_SCALE_X, SCALE_WRITTEN);
     apb_read("both resets", ADDR_Q0_SCALE_X, SCALE_WRITTEN, 1'b1);
@@ -446,6 +448,7 @@
       watch_apb("core reset alone", WATCH_CYCLES / 4);
     join
     apb_read("core reset alone", ADDR_ID, BLOCK_ID, 1'b1);
+    apb_read("core reset alone", ADDR_STATUS, 32'h0, 1'b1);
     apb_read("core reset alone", ADDR_Q0_SCALE_X, SCALE_RESET, 1'b1);
     traffic("core reset alone", 16'hA002, 32'd1);
 
@@ -456,6 +459,7 @@
       watch_apb("apb reset alone", WATCH_CYCLES);
     join
     apb_read("apb reset alone", ADDR_ID, BLOCK_ID, 1'b1);
+    apb_read("apb reset alone", ADDR_STATUS, 32'h0, 1'b1);
     traffic("apb reset alone", 16'hA003, 32'd2);
 
     $display("%0d passed, %0d failed", passed, failed);
