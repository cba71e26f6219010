diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -358,11 +358,30 @@
         self.assertEqual(len(model.plane_sets), 2)
         self.assertNotEqual(model.plane_sets[0] >> 192, model.plane_sets[1] >> 192)
         self.assertEqual(model.responses[8], (0, 0))
-        self.assertEqual(model.responses[9:16], [(0, 0), (0, 0), (PARAMS, 0), (0x54535502, 0),
+        self.assertEqual(model.responses[9:16], [(0, 0), (0, 0), (PARAMS, 0), (0x54535503, 0),
                                                  (0, 1), (0, 1), (0, 1)])
         self.assertEqual(model.responses[16], (0, 1))
         self.assertEqual(model.responses[18], (f(0.1), 0))
 
+    def test_error_flag(self):
+        model = Tsu()
+        self.assertEqual(model.apb_read(0x104), (0, 0))
+        self.assertEqual(model.apb_write(0x060, f(0.1)), 0)
+        self.assertEqual(model.apb_read(0x104), (0, 0))
+        for operation, address in (("read", 0x018), ("read", 0x102), ("write", 0x108), ("read", 0x100)):
+            self.assertEqual(model.apb_write(0x100, 1), 0)
+            self.assertEqual(model.apb_read(0x104), (0, 0))
+            if operation == "read":
+                self.assertEqual(model.apb_read(address), (0, 1))
+            else:
+                self.assertEqual(model.apb_write(address, 1), 1)
+            self.assertEqual(model.apb_read(0x104), (2, 0))
+            self.assertEqual(model.apb_read(0x104), (2, 0))
+        self.assertEqual(model.apb_write(0x100, 0), 0)
+        self.assertEqual(model.apb_read(0x104), (2, 0))
+        self.assertEqual(model.apb_write(0x100, 1), 0)
+        self.assertEqual(model.apb_read(0x104), (0, 0))
+
     def test_counter_saturation(self):
         model = Tsu()
         model.counters[CNT_TRIANGLES] = 0xFFFFFFFD
diff -ruN a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -23,7 +23,7 @@
 SETUP_CYCLES = package_value("SETUP_CYCLES")
 N_TRI = package_value("N_TRI")
 LOOKAHEAD = package_value("LOOKAHEAD")
-BLOCK_ID = 0x54535502
+BLOCK_ID = 0x54535503
 
 PARAMS = SETUP_CYCLES | (N_TRI << 8) | (LOOKAHEAD << 16)
 
@@ -208,6 +208,7 @@
         self.cy = 0
         self.positions = [None] * N_SLOTS
         self.counters = [0] * len(COUNTER_NAMES)
+        self.error = 0
         self.plane_sets = []
         self.credits = []
         self.trace = []
@@ -274,7 +275,9 @@
         elif kind == "control":
             if data & 1:
                 self.counters = [0] * len(COUNTER_NAMES)
+                self.error = 0
         else:
+            self.error = 1
             return 1
         return 0
 
@@ -289,9 +292,10 @@
         if kind == "cy":
             return self.cy, 0
         if kind == "readonly":
-            return {ADDR_STATUS: 0, ADDR_PARAMS: PARAMS, ADDR_ID: BLOCK_ID}[detail], 0
+            return {ADDR_STATUS: self.error << 1, ADDR_PARAMS: PARAMS, ADDR_ID: BLOCK_ID}[detail], 0
         if kind == "counter":
             return self.counters[detail], 0
+        self.error = 1
         return 0, 1
 
 
