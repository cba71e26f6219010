diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,5 +1,6 @@
 rtl/tsu_pkg.sv
 rtl/tsu_clock_gate.sv
+rtl/tsu_tie.sv
 rtl/tsu_sync.sv
 rtl/tsu_reset_sync.sv
 rtl/tsu_sram_vb.sv
diff -ruN a/rtl/tsu_config.sv b/rtl/tsu_config.sv
--- a/rtl/tsu_config.sv
+++ b/rtl/tsu_config.sv
@@ -224,6 +224,17 @@
   logic [31:0] params;
   logic [31:0] read_value;
 
+  // revision field of ID, one tie cell a bit, so that a metal-only change can set it
+  logic [7:0] revision;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
+    tsu_tie #(
+      .VALUE (BLOCK_ID[bit_index])
+    ) u_tie (
+      .value (revision[bit_index])
+    );
+  end
+
   assign status = {19'd0, inflight, 7'd0, ~queue_empty | (inflight != 5'd0)};
   assign params = {8'd0, 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)};
 
@@ -239,7 +250,7 @@
       read_value = params;
     end
     if (is_id) begin
-      read_value = BLOCK_ID;
+      read_value = {BLOCK_ID[31:8], revision};
     end
     if (is_counter) begin
       read_value = counters[counter_index];
diff -ruN a/rtl/tsu_tie.sv b/rtl/tsu_tie.sv
--- a/rtl/tsu_tie.sv
+++ b/rtl/tsu_tie.sv
@@ -0,0 +1,17 @@
+module tsu_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_high
+    TIEHIx1_ASAP7_75t_L u_cell (
+      .H (value)
+    );
+  end else begin : g_low
+    TIELOx1_ASAP7_75t_L u_cell (
+      .L (value)
+    );
+  end
+
+endmodule
