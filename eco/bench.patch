diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 11:29:18.000000000 +0000
+++ b/tb/README.rst	2026-12-25 11:38:28.105573257 +0000
@@ -183,6 +183,40 @@
 
    /var/cache/tsu-build/bench/obj/tsu_tb +test=apply +seed=6 +period_ns=1.111
 
+Cases are read from the folder that the define ``CASE_FOLDER`` names,
+relative to the run folder (``"tests/cases/"`` by default). A bench built
+from a copy of the sources, whose cases were generated in that copy, sets it
+to the copy's case folder.
+
+Counters at the top
+-------------------
+
+The eight counters stop at 0xFFFFFFFF. No simulation gives the 2^32 events
+that take a counter there from zero, so the configuration-unit bench
+(``tb/unit/cfg_tb.sv``, run by ``tb/unit/cfg_run.sh``) deposits a value
+near the top into the counter's register (``u_config.g_counter[c].count_q``)
+between clock edges, with no pulse and no clear pending. It then drives the
+unit's pulse inputs and reads the counter over APB. Each of the eight
+counters must count one per event below the top (from 0xFFFFFFFC one event
+at a time, across the carry from 0x7FFFFFFF, and from 0 after a clear),
+reach 0xFFFFFFFF from 0xFFFFFFFC, from 0xFFFFFFFE and in a burst of
+consecutive events from 0xFFFFFFFA, and hold it through further events. A
+clear at the top must give 0, also with an event in the clear cycle. All
+eight are then deposited just below the top and given random events
+together.
+
+=============================== =========================================
+Run                             Counters at the top
+=============================== =========================================
+configuration-unit bench, RTL   by deposit, as above
+``tsu_tb`` (every run)          not reached. The bench may not reach inside
+                                dut, so it checks counts from zero and
+                                clears only.
+netlist simulation              not reached. Synthesis renames the
+                                registers, so the deposit has nothing to
+                                write, and events alone cannot get there.
+=============================== =========================================
+
 Known weaknesses
 ----------------
 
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
diff -ruN a/tb/unit/cfg.f b/tb/unit/cfg.f
--- a/tb/unit/cfg.f	2026-12-25 11:29:18.000000000 +0000
+++ b/tb/unit/cfg.f	2026-12-25 11:33:09.355499193 +0000
@@ -1,6 +1,8 @@
 rtl/tsu_pkg.sv
 rtl/tsu_clock_gate.sv
 tb/cells/ICGx1_ASAP7_75t_R.v
+tb/cells/AND2x2_ASAP7_75t_L.v
+tb/cells/OR2x2_ASAP7_75t_L.v
 rtl/tsu_sync.sv
 rtl/tsu_reset_sync.sv
 rtl/tsu_config.sv
diff -ruN a/tb/unit/cfg_run.sh b/tb/unit/cfg_run.sh
--- a/tb/unit/cfg_run.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/unit/cfg_run.sh	2026-12-25 11:33:15.611499230 +0000
@@ -0,0 +1,26 @@
+#!/bin/sh
+# Configuration-unit bench: APB bridge, configuration words and event counters.
+# usage: tb/unit/cfg_run.sh [SEED]
+set -eu
+
+seed=${1:-1}
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD_DIR:-/var/cache/tsu-build/unit-cfg}
+cd "$root"
+mkdir -p "$build"
+
+verilator --binary --timing --assert -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
+  --top-module cfg_tb -Mdir "$build/obj" -o cfg_tb -f tb/unit/cfg.f > "$build/build.log" 2>&1 \
+  || { grep -m 10 '%Error' "$build/build.log"; exit 1; }
+
+status=0
+timeout 600 "$build/obj/cfg_tb" +verilator+seed+"$seed" > "$build/run.log" 2>&1 || status=$?
+grep -v '^- ' "$build/run.log" | grep -v '^FIGURE ' | tail -n 25
+sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/cfg_tb: cpu \1 s/p' "$build/run.log"
+
+# only the bench's own pass line counts
+verdict=$(grep -v '^- ' "$build/run.log" | tail -n 1)
+if [ "$status" -ne 0 ] || [ "$verdict" != "1 passed, 0 failed" ]; then
+  echo "cfg_tb: FAIL (exit $status)"
+  exit 1
+fi
diff -ruN a/tb/unit/cfg_tb.sv b/tb/unit/cfg_tb.sv
--- a/tb/unit/cfg_tb.sv	2026-12-25 11:29:18.000000000 +0000
+++ b/tb/unit/cfg_tb.sv	2026-12-25 11:33:15.611440239 +0000
@@ -14,6 +14,7 @@
   localparam logic [11:0] ADDR_COUNTER = 12'h140;
   localparam logic [11:0] ADDR_CX      = 12'h080;
   localparam logic [11:0] ADDR_CY      = 12'h084;
+  localparam logic [31:0] BLOCK_ID     = 32'h5453_5502;
 
   // clocks with a random phase between them
   logic clk  = 1'b0;
@@ -221,6 +222,8 @@
   bit  block_seen_early;
   int  sweep_left;
   int  pulse_percent;
+  logic [7:0] event_hold = '0;
+  logic [7:0] clear_events = '0;
 
   assign queue_empty = (stage_count[0] == 0);
   assign class_busy  = (stage_count[1] != 0);
@@ -281,12 +284,14 @@
         sweep_left = 32 + $urandom_range(8);
       end
       for (int c = 0; c < 8; c++) begin
-        pulses[c] = ($urandom_range(99) < pulse_percent);
+        pulses[c] = ($urandom_range(99) < pulse_percent) || event_hold[c] || (clear_events[c] && u_config.clear);
       end
     end
   end
 
-  // counter model: a pulse seen in a cycle counts at the next edge
+  // counter model: a pulse seen in a cycle counts at the next edge, up to the top
+  int clear_hits [8];
+
   always @(posedge clk) begin
     if (core_rst) begin
       for (int c = 0; c < 8; c++) begin
@@ -294,7 +299,10 @@
       end
     end else begin
       for (int c = 0; c < 8; c++) begin
-        if (pulses[c]) begin
+        if (pulses[c] && u_config.clear) begin
+          clear_hits[c]++;
+        end
+        if (pulses[c] && counts[c] != 32'hFFFF_FFFF) begin
           counts[c]++;
         end
       end
@@ -501,6 +509,54 @@
     end
   endtask
 
+  // near the top by a deposit into the register, between clock edges and with no pulse
+  task automatic deposit(int c, logic [31:0] value);
+    @(negedge clk);
+    case (c)
+      0: u_config.g_counter[0].count_q = value;
+      1: u_config.g_counter[1].count_q = value;
+      2: u_config.g_counter[2].count_q = value;
+      3: u_config.g_counter[3].count_q = value;
+      4: u_config.g_counter[4].count_q = value;
+      5: u_config.g_counter[5].count_q = value;
+      6: u_config.g_counter[6].count_q = value;
+      7: u_config.g_counter[7].count_q = value;
+      default: fail($sformatf("no counter %0d", c));
+    endcase
+    counts[c] = value;
+  endtask
+
+  // count events in consecutive cycles on the counters of mask
+  task automatic events(logic [7:0] mask, int count);
+    @(posedge clk);
+    event_hold = mask;
+    repeat (count) @(posedge clk);
+    event_hold = '0;
+    repeat (2) @(posedge clk);
+  endtask
+
+  int top_reads = 0;
+
+  task automatic check_counter(int c, logic [31:0] expected, string step);
+    logic [31:0] rdata;
+    bit error;
+    bit completed;
+    apb(1'b0, 12'(ADDR_COUNTER + 4 * c), 32'h0, rdata, error, completed);
+    top_reads++;
+    if (error || rdata !== expected) begin
+      fail($sformatf("counter %0d %s: %h err %0d, expected %h", c, step, rdata, error, expected));
+    end
+  endtask
+
+  task automatic clear_counters();
+    logic [31:0] rdata;
+    bit error;
+    bit completed;
+    apb(1'b1, ADDR_CONTROL, 32'h1, rdata, error, completed);
+    if (error) fail("CONTROL clear gave PSLVERR");
+    for (int c = 0; c < 8; c++) counts[c] = 0;
+  endtask
+
   task automatic both_resets();
     rst_n     = 1'b0;
     presetn   = 1'b0;
@@ -576,7 +632,7 @@
     check_read(ADDR_CONTROL, 32'h0, 1'b1);
     check_read(ADDR_STATUS, 32'h0, 1'b0);
     check_read(ADDR_PARAMS, {8'd0, 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)}, 1'b0);
-    check_read(ADDR_ID, 32'h5453_5501, 1'b0);
+    check_read(ADDR_ID, BLOCK_ID, 1'b0);
     read_cycles = last_cycles;
     read_counters();
     $display("FIGURE apb_read_cycles %0d", read_cycles);
@@ -641,6 +697,68 @@
     read_counters();
     $display("FIGURE apb_control_write_cycles %0d", control_cycles);
 
+    // each counter near the top: single events, a burst, a carry below the top
+    for (int c = 0; c < 8; c++) begin
+      logic [7:0] mask;
+      mask = 8'(1 << c);
+
+      deposit(c, 32'hFFFF_FFFC);
+      check_counter(c, 32'hFFFF_FFFC, "after the deposit");
+      for (int k = 1; k <= 5; k++) begin
+        events(mask, 1);
+        check_counter(c, (k < 3) ? 32'hFFFF_FFFC + 32'(k) : 32'hFFFF_FFFF, $sformatf("after %0d events from fffffffc", k));
+      end
+      events(mask, 40);
+      check_counter(c, 32'hFFFF_FFFF, "after 40 more events");
+
+      deposit(c, 32'hFFFF_FFFA);
+      events(mask, 12);
+      check_counter(c, 32'hFFFF_FFFF, "after 12 events in a row from fffffffa");
+      deposit(c, 32'hFFFF_FFFE);
+      events(mask, 1);
+      check_counter(c, 32'hFFFF_FFFF, "after one event from fffffffe");
+      deposit(c, 32'h7FFF_FFFF);
+      events(mask, 3);
+      check_counter(c, 32'h8000_0002, "after 3 events from 7fffffff");
+      read_counters();
+
+      // clear at the top, then counting from zero
+      deposit(c, 32'hFFFF_FFFF);
+      clear_counters();
+      check_counter(c, 32'h0, "after a clear at the top");
+      events(mask, 1);
+      check_counter(c, 32'h1, "after a clear and one event");
+
+      // clear at the top with an event in the clear cycle
+      deposit(c, 32'hFFFF_FFFF);
+      clear_hits[c] = 0;
+      clear_events = mask;
+      clear_counters();
+      clear_events = '0;
+      if (clear_hits[c] != 1) begin
+        fail($sformatf("counter %0d: %0d events in the clear cycle, expected 1", c, clear_hits[c]));
+      end
+      check_counter(c, 32'h0, "after a clear with an event in its cycle");
+      events(mask, 2);
+      check_counter(c, 32'h2, "after that clear and two events");
+      read_counters();
+    end
+
+    // all counters near the top with random events
+    for (int c = 0; c < 8; c++) begin
+      deposit(c, 32'hFFFF_FFF0 + 32'(c));
+    end
+    pulse_percent = 40;
+    repeat (200) @(posedge clk);
+    quiet_counters();
+    read_counters();
+    for (int c = 0; c < 8; c++) begin
+      check_counter(c, 32'hFFFF_FFFF, "after random events from below the top");
+    end
+    clear_counters();
+    read_counters();
+    $display("cfg_tb: %0d counter reads at and near the top", top_reads);
+
     load_percent = 60;
     move_percent = 40;
     repeat (50) @(posedge clk);
@@ -736,7 +854,7 @@
         // first transfers after the reset
         write_word(7, $urandom);
         check_read(word_addr(7), words[7], 1'b0);
-        check_read(ADDR_ID, 32'h5453_5501, 1'b0);
+        check_read(ADDR_ID, BLOCK_ID, 1'b0);
       end
     end
     read_all_words();
@@ -781,7 +899,7 @@
         end
         wait (apb_reset_done);
         apb_abort = 0;
-        if (completed && kind == 1 && (error || rdata !== 32'h5453_5501)) begin
+        if (completed && kind == 1 && (error || rdata !== BLOCK_ID)) begin
           fail("ID read completed wrongly previous an APB reset");
         end
         if (completed && kind == 0 && error) begin
--- a/scripts/four_state/four_state_tb.sv
+++ b/scripts/four_state/four_state_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_ID            = 12'h10C;
   localparam logic [11:0] ADDR_CNT_TRIANGLES = 12'h140;
   localparam logic [11:0] ADDR_Q0_SCALE_X    = 12'h008;
-  localparam logic [31:0] BLOCK_ID           = 32'h5453_5501;
+  localparam logic [31:0] BLOCK_ID           = 32'h5453_5502;
   localparam logic [31:0] SCALE_RESET        = 32'h3F80_0000;
   localparam logic [31:0] SCALE_WRITTEN      = 32'h4000_0000;
 
