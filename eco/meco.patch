diff -ruN a/rtl/tsu_config.sv b/rtl/tsu_config.sv
--- a/rtl/tsu_config.sv
+++ b/rtl/tsu_config.sv
@@ -235,7 +235,20 @@
     );
   end
 
-  assign status = {19'd0, inflight, 7'd0, ~queue_empty | (inflight != 5'd0)};
+  // error flag, cleared through d by the core reset
+  logic error_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_q <= 1'b0;
+    end else if ((state_q == S_DECODE) & error) begin
+      error_q <= 1'b1;
+    end else if (clear) begin
+      error_q <= 1'b0;
+    end
+  end
+
+  assign status = {19'd0, inflight, 6'd0, error_q, ~queue_empty | (inflight != 5'd0)};
   assign params = {8'd0, 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)};
 
   always_comb begin
diff -ruN a/rtl/tsu_pkg.sv b/rtl/tsu_pkg.sv
--- a/rtl/tsu_pkg.sv
+++ b/rtl/tsu_pkg.sv
@@ -17,6 +17,6 @@
   localparam int FP_ADD_LAT   = 2;
   localparam int FP_RECIP_LAT = 1 + 2 * FP_MUL_LAT + FP_ADD_LAT;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5453_5502;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_5503;
 
 endpackage
