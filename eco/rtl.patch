diff -ru a/rtl/tsu_config.sv b/rtl/tsu_config.sv
--- a/rtl/tsu_config.sv
+++ b/rtl/tsu_config.sv
@@ -196,7 +196,7 @@
 
   assign clear = (state_q == S_DECODE) & write_q & is_control & aligned & wdata_q[0];
 
-  // a clear in the same cycle as an event wins
+  // a clear in the same cycle as an event wins, and a counter stops at the top
   for (genvar c = 0; c < N_COUNTERS; c++) begin : g_counter
     logic        counter_clk;
     logic [31:0] count_q;
@@ -212,7 +212,7 @@
       if (rst || clear) begin
         count_q <= '0;
       end else begin
-        count_q <= count_q + 32'd1;
+        count_q <= count_q + 32'(~&count_q);
       end
     end
 
diff -ru a/rtl/tsu_pkg.sv b/rtl/tsu_pkg.sv
--- a/rtl/tsu_pkg.sv
+++ b/rtl/tsu_pkg.sv
@@ -17,6 +17,6 @@
   localparam int FP_ADD_LAT   = 2;
   localparam int FP_RECIP_LAT = 1 + 2 * FP_MUL_LAT + FP_ADD_LAT;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5453_5501;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_5502;
 
 endpackage
