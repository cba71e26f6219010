diff -ruN a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -23,9 +23,11 @@
 SETUP_CYCLES = package_value("SETUP_CYCLES")
 N_TRI = package_value("N_TRI")
 LOOKAHEAD = package_value("LOOKAHEAD")
+PSB_DEPTH = package_value("PSB_DEPTH")
 BLOCK_ID = 0x54535502
 
-PARAMS = SETUP_CYCLES | (N_TRI << 8) | (LOOKAHEAD << 16)
+# PARAMS[31:24] is PSB_LOG2, log2 of the plane-set buffer's entries
+PARAMS = SETUP_CYCLES | (N_TRI << 8) | (LOOKAHEAD << 16) | ((PSB_DEPTH.bit_length() - 1) << 24)
 
 # configuration words
 WORD_A, WORD_B, WORD_SCALE_X, WORD_SCALE_Y, WORD_OFFSET_X, WORD_OFFSET_Y = range(6)
diff -ruN a/rtl/tsu_config.sv b/rtl/tsu_config.sv
--- a/rtl/tsu_config.sv
+++ b/rtl/tsu_config.sv
@@ -236,7 +236,8 @@
   end
 
   assign status = {19'd0, inflight, 7'd0, ~queue_empty | (inflight != 5'd0)};
-  assign params = {8'd0, 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)};
+  // PSB_LOG2, log2 of the plane-set buffer's entries, reads zero in the 64-entry releases
+  assign params = {8'($clog2(PSB_DEPTH)), 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)};
 
   always_comb begin
     read_value = '0;
diff -ruN a/rtl/tsu_pkg.sv b/rtl/tsu_pkg.sv
--- a/rtl/tsu_pkg.sv
+++ b/rtl/tsu_pkg.sv
@@ -10,7 +10,7 @@
   localparam int TRI_FIFO   = 4;
   localparam int LOOKAHEAD  = 12;
   localparam int WREQ_DEPTH = 16;
-  localparam int PSB_DEPTH  = 64;
+  localparam int PSB_DEPTH  = 256;
 
   // floating-point pipeline depths
   localparam int FP_MUL_LAT   = 2;
diff -ruN a/rtl/tsu_plane_buffer.sv b/rtl/tsu_plane_buffer.sv
--- a/rtl/tsu_plane_buffer.sv
+++ b/rtl/tsu_plane_buffer.sv
@@ -169,12 +169,17 @@
 
   // reservations cover every plane set from acceptance in setup to the port
   logic [USED_BITS-1:0] used_q;
+  logic [USED_BITS-1:0] used_kept;
+  logic [USED_BITS-1:0] used_popped;
   logic [USED_BITS-1:0] used_next;
 
-  assign used_next = used_q
-                   + USED_BITS'(psb_reserve)
-                   - USED_BITS'(psb_release)
-                   - USED_BITS'(pop);
+  // ps_ready arrives late in the cycle, so the count and its bound are formed with and without a pop
+  // and the pop only selects
+  assign used_kept   = used_q
+                     + USED_BITS'(psb_reserve)
+                     - USED_BITS'(psb_release);
+  assign used_popped = used_kept - 1'b1;
+  assign used_next   = pop ? used_popped : used_kept;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -182,7 +187,7 @@
       psb_can_reserve <= 1'b0;
     end else begin
       used_q          <= used_next;
-      psb_can_reserve <= used_next < USED_BITS'(CAPACITY);
+      psb_can_reserve <= pop ? used_popped < USED_BITS'(CAPACITY) : used_kept < USED_BITS'(CAPACITY);
     end
   end
 
diff -ruN a/rtl/tsu_sram_psb.sv b/rtl/tsu_sram_psb.sv
--- a/rtl/tsu_sram_psb.sv
+++ b/rtl/tsu_sram_psb.sv
@@ -2,7 +2,7 @@
   input  logic         clk,
   input  logic         en,
   input  logic         write,
-  input  logic [5:0]   addr,
+  input  logic [7:0]   addr,
   input  logic [383:0] wr_data,
   output logic [383:0] rd_data
 );
@@ -11,7 +11,7 @@
   logic [255:0] read_low;
   logic [255:0] read_high;
 
-  fakeram7_64x256 u_macro0 (
+  fakeram7_256x256 u_macro0 (
     .rd_out  (read_low),
     .addr_in (addr),
     .we_in   (write),
@@ -20,7 +20,7 @@
     .clk     (clk)
   );
 
-  fakeram7_64x256 u_macro1 (
+  fakeram7_256x256 u_macro1 (
     .rd_out  (read_high),
     .addr_in (addr),
     .we_in   (write),
