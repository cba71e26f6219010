diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,8 +8,8 @@
     fmul, fadd, fsub, recip, i2f, fix, from_float, to_float,
 )
 from tsu_model import (
-    side_bits, quadrant_mask, warp, unpack_wvs, plane_setup, run,
-    CNT_EMISSIONS, CNT_ZERO_AREA, CNT_BACKFACE, CNT_ERR_WNEG,
+    side_bits, quadrant_mask, warp, unpack_wvs, plane_setup, run, Tsu,
+    CNT_TRIANGLES, CNT_ERR_UNWRITTEN, CNT_EMISSIONS, CNT_ZERO_AREA, CNT_BACKFACE, CNT_ERR_WNEG,
     CNT_ERR_NONFINITE, CNT_ERR_RANGE, PARAMS,
 )
 
@@ -358,11 +358,25 @@
         self.assertEqual(len(model.plane_sets), 2)
         self.assertNotEqual(model.plane_sets[0] >> 192, model.plane_sets[1] >> 192)
         self.assertEqual(model.responses[8], (0, 0))
-        self.assertEqual(model.responses[9:16], [(0, 0), (0, 0), (PARAMS, 0), (0x54535501, 0),
+        self.assertEqual(model.responses[9:16], [(0, 0), (0, 0), (PARAMS, 0), (0x54535502, 0),
                                                  (0, 1), (0, 1), (0, 1)])
         self.assertEqual(model.responses[16], (0, 1))
         self.assertEqual(model.responses[18], (f(0.1), 0))
 
+    def test_counter_saturation(self):
+        model = Tsu()
+        model.counters[CNT_TRIANGLES] = 0xFFFFFFFD
+        for expected in (0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFF):
+            model.triangle((0, 1, 2), 0, 0)
+            self.assertEqual(model.apb_read(0x140 + 4 * CNT_TRIANGLES), (expected, 0))
+        self.assertEqual(model.apb_read(0x140 + 4 * CNT_ERR_UNWRITTEN), (3, 0))
+
+        # clear from the top
+        self.assertEqual(model.apb_write(0x100, 1), 0)
+        self.assertEqual(model.counters, [0] * 8)
+        model.triangle((0, 1, 2), 0, 0)
+        self.assertEqual(model.apb_read(0x140 + 4 * CNT_TRIANGLES), (1, 0))
+
     def test_r3_triangle(self):
         quadrants = [(-0.3, -0.3), (0.3, -0.3), (-0.3, 0.3), (0.5, 0.5)]
         operations = []
diff -ru a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -23,7 +23,7 @@
 SETUP_CYCLES = package_value("SETUP_CYCLES")
 N_TRI = package_value("N_TRI")
 LOOKAHEAD = package_value("LOOKAHEAD")
-BLOCK_ID = 0x54535501
+BLOCK_ID = 0x54535502
 
 PARAMS = SETUP_CYCLES | (N_TRI << 8) | (LOOKAHEAD << 16)
 
@@ -213,7 +213,7 @@
         self.trace = []
 
     def count(self, index):
-        self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF
+        self.counters[index] = min(self.counters[index] + 1, 0xFFFFFFFF)
 
     def write_vertex(self, slot, position):
         self.positions[slot] = tuple(position)
