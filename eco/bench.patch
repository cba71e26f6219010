diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv	2026-12-25 11:29:18.000000000 +0000
+++ b/tb/tsu_tb.sv	2026-12-25 11:32:51.332642059 +0000
@@ -1,3 +1,8 @@
+// the case folder, relative to the run folder
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module tsu_tb;
 
   import tsu_tb_pkg::*;
@@ -667,7 +672,7 @@
 
   task automatic load_case(input string name, output bit loaded);
     string base;
-    base = {"tests/cases/", name};
+    base = {`CASE_FOLDER, name};
     loaded = 1'b1;
     foreach (stim_memory[i]) stim_memory[i] = '0;
     foreach (ps_memory[i]) ps_memory[i] = '1;
diff -ruN a/tb/tsu_tb_pkg.sv b/tb/tsu_tb_pkg.sv
--- a/tb/tsu_tb_pkg.sv	2026-12-25 11:29:18.000000000 +0000
+++ b/tb/tsu_tb_pkg.sv	2026-12-25 11:32:51.144504752 +0000
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDR_PARAMS   = 12'h108;
   localparam logic [11:0] ADDR_ID       = 12'h10C;
   localparam logic [11:0] ADDR_COUNTERS = 12'h140;
-  localparam logic [31:0] BLOCK_ID      = 32'h5453_5501;
+  localparam logic [31:0] BLOCK_ID      = 32'h5453_5502;
   localparam int N_WORDS = 26;
   localparam int SPEC_N_TRI = 24;
   localparam int SPEC_LOOKAHEAD = 12;
