diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
     NAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, NORMAL,
 )
 from tsu_model import (
-    run, quad_address, warp, unpack_wvs, COUNTER_NAMES, N_SLOTS,
+    run, quad_address, warp, unpack_wvs, COUNTER_NAMES, N_SLOTS, SETUP_CYCLES,
     WORD_A, WORD_B, WORD_SCALE_X, WORD_SCALE_Y, WORD_OFFSET_X, WORD_OFFSET_Y,
     ADDR_LENS_CX, ADDR_LENS_CY, ADDR_CONTROL, ADDR_STATUS, ADDR_PARAMS, ADDR_ID,
     ADDR_COUNTERS, CNT_EMISSIONS,
@@ -256,6 +256,53 @@
     return case
 
 
+def long_strip():
+    case = Case("long_strip", 808)
+    rng = case.rng
+    case.lens()
+    case.center(0.0, 0.0)
+
+    # the workload's zig-zag strip, long enough to feed the stall run's window, which closes 18,000 clk
+    # cycles after the first triangle, at one emission every SETUP_CYCLES with a fifth to spare
+    triangles = 21600 // SETUP_CYCLES
+    vertices = triangles + 2
+    step = 1.0 / vertices
+    for index in range(vertices):
+        x = -0.02 + 0.9 * index * step
+        y = 0.35 if index % 2 else 0.3
+        y += 0.01 * rng.uniform(-1.0, 1.0)
+        case.clip_vertex(index % N_SLOTS, x, y)
+        if index >= 2:
+            case.triangle([(index - 2) % N_SLOTS, (index - 1) % N_SLOTS, index % N_SLOTS], 0)
+    case.read_counters()
+    return case
+
+
+def wide():
+    """Plane sets in which every bit takes both values: depth beyond w' and behind the eye, small w, vertices
+    off screen on every side and triangles under a pixel, so that no bit of a plane set stays constant."""
+    case = Case("wide", 909)
+    rng = case.rng
+    case.lens()
+    case.center(0.0, 0.0)
+    slot = 0
+    for index in range(240):
+        quad = index % 4
+        cx, cy = region_point(rng, quad, 0.05, 2.5)
+        size = rng.choice((0.0015, 0.01, 0.1, 0.6))
+        w = rng.choice((0.01, 0.1, 1.0, 4.0))
+        slots = []
+        for _ in range(3):
+            x = cx + size * rng.uniform(-1.0, 1.0)
+            y = cy + size * rng.uniform(-1.0, 1.0)
+            case.clip_vertex(slot, x, y, rng.uniform(-3.0, 3.0), w * rng.uniform(0.5, 2.0))
+            slots.append(slot)
+            slot = (slot + 1) % N_SLOTS
+        case.triangle(slots, 0)
+    case.read_counters()
+    return case
+
+
 def cross():
     case = Case("cross", 303)
     rng = case.rng
@@ -664,7 +711,7 @@
     return case
 
 
-CASES = (basic, strip, cross, errors, interlock, config)
+CASES = (basic, strip, cross, errors, interlock, config, long_strip, wide)
 
 
 def main():
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,7 +32,11 @@
 ``tsu_tb_reset.svh``     core and APB resets, a write behind a full plane-set buffer
 ``tsu_tb_registers.svh`` register map
 ``tsu_tb_reuse.svh``     warp reuse latencies, after case ``interlock``
-``runs.json``            the runs, as the design description lists them
+``tsu_tb_deep.svh``      the 256-entry plane-set buffer of release 1.8:
+                         rate under a stalled rasterizer, fill, drain, a
+                         core reset with the buffer full, case ``wide``
+``runs.json``            every run of release 1.8: the twelve of its design
+                         description and the one moved out of that list
 ``run.sh``               build and run script
 ======================== ==================================================
 
@@ -79,7 +83,19 @@
              then case ``strip`` with ps_ready held low (below)
 registers    reset values, write and read back of every configuration
              word, unmapped, misaligned and read-only accesses, STATUS,
-             PARAMS, ID, counters and CONTROL
+             PARAMS (PSB_LOG2 in bits 31:24 reads 8), ID, counters and
+             CONTROL
+stall        case ``long_strip`` (the workload's strip, 21,600 /
+             SETUP_CYCLES triangles, 3,600 as built) with ps_ready low
+             for 1,000 clk cycles and then high for 1,000, repeated
+             (below)
+fill         case ``strip`` four times with ps_ready held low until the
+             plane-set buffer is full (below)
+wide         case ``wide`` with ps_ready low in half the cycles: depth
+             beyond w' and negative, small w, vertices off screen and
+             triangles under a pixel, so that every bit of a plane set
+             that can be 1 (all but the sign of 1/w') is seen at 0 and 1
+deep         stall, then fill, then wide
 ============ =============================================================
 
 The apply test first takes, with a center inside the triangle, the plane
@@ -121,12 +137,38 @@
 
 The last part of the apbreset run holds ps_ready low from the start of case
 ``strip`` until the credits have stopped for 400 clk cycles. By then the
-credited triangles must account for exactly 66 plane sets, one for each
+credited triangles must account for exactly 258 plane sets, one for each
 place of the plane-set buffer with its output and skid registers. A write of
 Q0_A with its own value is then presented, which must not complete in the
 300 clk cycles before ps_ready rises, and the case must finish with every
 plane set in order once it does.
 
+The stall run reads PARAMS for SETUP_CYCLES and starts the square wave
+of ps_ready, low first, at the clk edge after the first triangle is
+accepted. The rate is the plane sets transferred at the ``ps_`` port in
+periods 2 to 9 (16,000 clk cycles) over those cycles. The run fails if
+the last triangle of the case is accepted before that window closes,
+since upstream would then have run dry inside it, and when stall_rate x
+setup_cycles is below 0.9. Every plane set is compared with the model.
+
+Each round of the fill run clears the counters and holds ps_ready low
+from the start of case ``strip`` until the credits have stopped for 400
+clk cycles. The credited triangles must then account for exactly 258
+plane sets, and 25 or 26 triangles must be accepted and not credited (24
+in flight and the waiting head of the input queue). For 300 more cycles
+with ps_ready low, vtx_ready and tri_ready stay low while upstream offers
+a transfer, no credit comes, ps_valid stays high, and STATUS reads BUSY 1
+and INFLIGHT 24. The first round then drains with ps_ready low in half
+the cycles, drawn from the seed, every plane set compared with the model.
+The second is ended by a core reset of the minimum length with the buffer
+and output stage full and ps_ready low. For 100 clk cycles after the
+reset with ps_ready low and 100 with it high, ps_valid and ret_valid must
+stay low, and STATUS, the counters and the configuration words must read
+their reset values. The third round fills from the reset, so the same
+counts show the places and the in-flight limit back at their reset
+values, and drains as the buffer's pointers pass their wrap (402 writes
+after the reset). The fourth fills across the wrap and drains.
+
 Protocol checks
 ---------------
 
@@ -165,6 +207,8 @@
 credit_latency_max     clk cycles from a triangle's acceptance to its credit
 credit_latency_mean    the mean of the same
 inflight_max           most triangles between acceptance and credit
+stall_rate             the stall run's plane sets per clk cycle over its
+                       window (the stall run also prints setup_cycles)
 ====================== =====================================================
 
 Running
@@ -245,6 +289,11 @@
        in the cycle after a valid load, when it holds the same value. Only
        the WVS data pins change, and only while the write enable is low.
 
+Release 1.8's draw holds the same three survivors, and one mutant that
+only the deep run catches: bit 190 of the first plane-set macro's write data
+stuck at 0. It is bit 30 of d(1/w')/dy, which is 1 only for a gradient of 2
+or more per pixel, and only case ``wide`` has such plane sets.
+
 The scoreboard mark of slot 15 in quadrant 1 stuck at 0 (control) is caught
 only by the warp reuse trials. It leaves the entry empty while its warp is in the lane, so a
 second triangle naming the slot asks for a duplicate warp that writes the
diff -ruN a/tb/cells/TIEHIx1_ASAP7_75t_L.v b/tb/cells/TIEHIx1_ASAP7_75t_L.v
--- a/tb/cells/TIEHIx1_ASAP7_75t_L.v
+++ b/tb/cells/TIEHIx1_ASAP7_75t_L.v
@@ -0,0 +1,7 @@
+// simulation view of the kit's tie-high cell for the project's own runs
+module TIEHIx1_ASAP7_75t_L (H);
+  output H;
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/TIELOx1_ASAP7_75t_L.v b/tb/cells/TIELOx1_ASAP7_75t_L.v
--- a/tb/cells/TIELOx1_ASAP7_75t_L.v
+++ b/tb/cells/TIELOx1_ASAP7_75t_L.v
@@ -0,0 +1,7 @@
+// simulation view of the kit's tie-low cell for the project's own runs
+module TIELOx1_ASAP7_75t_L (L);
+  output L;
+
+  assign L = 1'b0;
+
+endmodule
diff -ruN a/tb/models/fakeram7_256x256.sv b/tb/models/fakeram7_256x256.sv
--- a/tb/models/fakeram7_256x256.sv
+++ b/tb/models/fakeram7_256x256.sv
@@ -0,0 +1,30 @@
+module fakeram7_256x256 (
+  output logic [255:0] rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic         ce_in,
+  input  logic [255:0] wd_in,
+  input  logic         clk
+);
+
+  logic [255:0] array [256];
+  logic [255:0] read_data;
+
+  // models power up with zero read data to keep four-state runs free of x
+  initial begin
+    read_data = '0;
+  end
+
+  // a write cycle leaves the read data unchanged
+  always @(posedge clk) begin
+    if (ce_in && we_in) begin
+      array[addr_in] <= wd_in;
+    end
+    if (ce_in && !we_in) begin
+      read_data <= array[addr_in];
+    end
+  end
+
+  assign rd_out = read_data;
+
+endmodule
diff -ruN a/tb/runs.json b/tb/runs.json
--- a/tb/runs.json
+++ b/tb/runs.json
@@ -10,6 +10,7 @@
   "+test=apply +seed=6",
   "+test=reset +seed=7",
   "+test=apbreset +seed=8",
-  "+test=registers +seed=9"
+  "+test=registers +seed=9",
+  "+test=deep +seed=10"
 ],
  "seconds": 10}
diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -195,6 +195,13 @@
   int ps_burst = 0;
   int ret_burst = 0;
 
+  // ps_ready patterns of the deep-buffer runs, which leave every other run's draws as they were: a square
+  // wave low for STALL_HALF clk cycles and then high for as long from the edge ps_square_from, or low in
+  // ps_coin_percent percent of cycles
+  localparam int STALL_HALF = 1000;
+  longint ps_square_from = -1;
+  int     ps_coin_percent = 0;
+
   always @(negedge clk) begin
     if (stall_percent != 0) begin
       if (ps_burst == 0 && below(600) == 0) ps_burst = 40 + below(200);
@@ -204,6 +211,12 @@
     end
     ps_ready = !ps_block && ps_burst == 0 && below(100) >= stall_percent;
     ret_ready = !ret_block && ret_burst == 0 && below(100) >= stall_percent;
+    // cycle is the number of the next rising edge here
+    if (ps_square_from >= 0 && cycle >= ps_square_from) begin
+      ps_ready = !ps_block && (cycle - ps_square_from) % (2 * STALL_HALF) >= STALL_HALF;
+    end else if (ps_coin_percent != 0) begin
+      ps_ready = !ps_block && below(100) >= ps_coin_percent;
+    end
   end
 
   // port transfers seen at the last rising edge, read by the drivers at the falling edge
@@ -825,6 +838,7 @@
   `include "tsu_tb_reset.svh"
   `include "tsu_tb_registers.svh"
   `include "tsu_tb_reuse.svh"
+  `include "tsu_tb_deep.svh"
 
   // run selection
   initial begin
@@ -856,6 +870,14 @@
       "reset":     test_core_reset();
       "apbreset":  test_apb_reset();
       "registers": test_registers();
+      "stall":     test_stall();
+      "fill":      test_fill();
+      "wide":      test_wide();
+      "deep": begin
+        test_stall();
+        test_fill();
+        test_wide();
+      end
       default:     fail($sformatf("unknown test %s", test));
     endcase
 
diff -ruN a/tb/tsu_tb_deep.svh b/tb/tsu_tb_deep.svh
--- a/tb/tsu_tb_deep.svh
+++ b/tb/tsu_tb_deep.svh
@@ -0,0 +1,261 @@
+  // the plane-set buffer of release 1.8: plane sets per clk cycle with the rasterizer stalled for 1,000 clk
+  // cycles in every 2,000, the buffer filled, drained, reset while full and filled again across the wrap of
+  // its pointers, and plane sets in which every bit takes both values
+
+  // whole periods of the square wave that the rate counts, from the second period on
+  localparam int STALL_PERIODS = 8;
+  // clk cycles of the hold once the credits have stopped, and of each look at the port after the reset
+  localparam int FILL_HOLD = 300;
+  localparam int RESET_LOOK = 100;
+  // ps_ready low in this percentage of the cycles of a drain
+  localparam int FILL_COIN = 50;
+
+  // the stall run's window, in clk edges as cycle numbers them, and the last triangle accepted
+  bit     stall_arm = 1'b0;
+  longint stall_window_from = -1;
+  longint stall_window_to = -1;
+  int     stall_transfers = 0;
+  longint last_tri_cycle = -1;
+
+  // what the port shows at the edges of a hold or of a look after the reset
+  bit hold_watch = 1'b0;
+  int hold_edges = 0;
+  int hold_open_edges = 0;
+  int hold_idle_edges = 0;
+  int hold_full_edges = 0;
+  int hold_accepted = 0;
+  int hold_credit_edges = 0;
+  int hold_plane_sets = 0;
+
+  function automatic void hold_clear();
+    hold_edges = 0;
+    hold_open_edges = 0;
+    hold_idle_edges = 0;
+    hold_full_edges = 0;
+    hold_accepted = 0;
+    hold_credit_edges = 0;
+    hold_plane_sets = 0;
+  endfunction
+
+  always @(posedge clk) begin
+    if (tri_valid && tri_ready) begin
+      last_tri_cycle = cycle;
+      // the square wave starts low at the edge after the first triangle
+      if (stall_arm && ps_square_from < 0) begin
+        ps_square_from = cycle + 1;
+        stall_window_from = ps_square_from + 2 * STALL_HALF;
+        stall_window_to = stall_window_from + 2 * STALL_HALF * STALL_PERIODS;
+      end
+    end
+    if (ps_valid && ps_ready && stall_window_from >= 0 && cycle >= stall_window_from && cycle < stall_window_to) begin
+      stall_transfers++;
+    end
+    if (hold_watch) begin
+      hold_edges++;
+      if (vtx_ready || tri_ready) hold_open_edges++;
+      if (!vtx_valid && !tri_valid) hold_idle_edges++;
+      if (ps_valid) hold_full_edges++;
+      if ((vtx_valid && vtx_ready) || (tri_valid && tri_ready)) hold_accepted++;
+      if (ret_valid) hold_credit_edges++;
+      if (ps_valid && ps_ready) hold_plane_sets++;
+    end
+  end
+
+  // the long strip with ps_ready low for STALL_HALF clk cycles and then high for as long, from the edge after
+  // the first triangle; the rate counts the plane sets transferred in periods 2 to STALL_PERIODS + 1
+  task automatic test_stall();
+    logic [31:0] params;
+    bit          error;
+    bit          finished;
+    int          setup_cycles;
+    real         rate;
+
+    apb_read(ADDR_PARAMS, params, error);
+    setup_cycles = int'(params[3:0]);
+    if (error || setup_cycles < 3 || setup_cycles > 6) fail($sformatf("PARAMS reads %h pslverr %0d", params, error));
+    ps_block = 1'b0;
+    ps_square_from = -1;
+    stall_window_from = -1;
+    stall_window_to = -1;
+    stall_transfers = 0;
+    last_tri_cycle = -1;
+    stall_arm = 1'b1;
+    run_case("long_strip", finished);
+    stall_arm = 1'b0;
+    ps_square_from = -1;
+    if (!finished) begin
+      fail("case long_strip under the stall pattern did not finish");
+      return;
+    end
+    if (stall_window_to < 0 || cycle < stall_window_to) begin
+      fail($sformatf("case long_strip ended at clk edge %0d, before the window closed at %0d", cycle, stall_window_to));
+      return;
+    end
+
+    rate = real'(stall_transfers) / real'(2 * STALL_HALF * STALL_PERIODS);
+    $display("stall: %0d plane sets in %0d whole periods of %0d clk cycles, clk edges %0d to %0d; last triangle accepted at edge %0d",
+             stall_transfers, STALL_PERIODS, 2 * STALL_HALF, stall_window_from, stall_window_to - 1, last_tri_cycle);
+    $display("FIGURE stall_rate %0.4f", rate);
+    $display("FIGURE setup_cycles %0d", setup_cycles);
+    if (last_tri_cycle < stall_window_to) begin
+      fail($sformatf("upstream ran out of triangles inside the window: the last was accepted at clk edge %0d, the window closes at %0d",
+                     last_tri_cycle, stall_window_to));
+    end
+    if (rate * setup_cycles < SPEC_STALL_SHARE) begin
+      fail($sformatf("stall rate %0.4f plane sets per cycle is below %0.2f / %0d", rate, SPEC_STALL_SHARE, setup_cycles));
+    end
+  endtask
+
+  // once the credits have stopped with ps_ready low since the start of the case: the plane sets held, the
+  // triangles outstanding, and over FILL_HOLD more cycles the closed input ports and the full output register
+  task automatic fill_and_hold(input string when, input int credits_start);
+    logic [31:0] status;
+    logic [15:0] last_tag;
+    bit          error;
+    int          quiet;
+    int          credits_seen;
+    int          places;
+    int          outstanding;
+
+    wait (ret_total > credits_start);
+    quiet = 0;
+    while (quiet < 400) begin
+      credits_seen = ret_total;
+      @(negedge clk);
+      quiet = ret_total == credits_seen ? quiet + 1 : 0;
+    end
+
+    // no plane set has left, so the credited triangles' plane sets lead the expected queue
+    last_tag = ret_memory[ret_total - credits_start - 1][15:0];
+    places = 0;
+    foreach (expected_ps[i]) if (expected_ps[i][351:336] == last_tag) places = i + 1;
+    outstanding = inflight.size();
+    $display("%s: credits stopped with ps_ready low after %0d credits, %0d plane sets held, %0d triangles outstanding",
+             when, ret_total - credits_start, places, outstanding);
+    if (places != SPEC_PSB_PLACES) begin
+      fail($sformatf("%s: %0d plane sets held with ps_ready low, expected %0d, one for each of the %0d entries and the output and skid registers",
+                     when, places, SPEC_PSB_PLACES, SPEC_PSB_ENTRIES));
+    end
+    // N_TRI in flight, and the head triangle waiting in the full input queue with at most one more
+    if (outstanding < SPEC_N_TRI + 1 || outstanding > SPEC_N_TRI + 2) begin
+      fail($sformatf("%s: %0d triangles accepted and not credited with the plane-set buffer full, expected %0d or %0d",
+                     when, outstanding, SPEC_N_TRI + 1, SPEC_N_TRI + 2));
+    end
+
+    // ps_ready stays low for FILL_HOLD cycles whatever the read of STATUS does
+    hold_clear();
+    hold_watch = 1'b1;
+    fork
+      apb_read(ADDR_STATUS, status, error);
+      repeat (FILL_HOLD) @(negedge clk);
+    join
+    hold_watch = 1'b0;
+    if (error || status[0] != 1'b1 || status[12:8] != 5'(SPEC_N_TRI)) begin
+      fail($sformatf("%s: STATUS reads %h pslverr %0d with the plane-set buffer full, expected BUSY 1 and INFLIGHT %0d",
+                     when, status, error, SPEC_N_TRI));
+    end
+    if (hold_open_edges != 0 || hold_accepted != 0) begin
+      fail($sformatf("%s: vtx_ready or tri_ready high at %0d of %0d clk edges with the plane-set buffer full, %0d transfers accepted",
+                     when, hold_open_edges, hold_edges, hold_accepted));
+    end
+    if (hold_idle_edges != 0) begin
+      fail($sformatf("%s: upstream offered nothing at %0d of %0d clk edges of the hold", when, hold_idle_edges, hold_edges));
+    end
+    if (hold_credit_edges != 0) fail($sformatf("%s: ret_valid high at %0d clk edges of the hold", when, hold_credit_edges));
+    if (hold_full_edges != hold_edges) begin
+      fail($sformatf("%s: ps_valid low at %0d of %0d clk edges with the plane-set buffer full", when, hold_edges - hold_full_edges, hold_edges));
+    end
+  endtask
+
+  // a core reset of the minimum length with the buffer and its output stage full, ps_ready low throughout
+  task automatic reset_when_full();
+    real fall;
+
+    @(negedge clk);
+    #(period_ns / 4.0);
+    abort_case = 1'b1;
+    rst_n = 1'b0;
+    fall = $realtime;
+    shadow_reset();
+    #(fall + 8.0 * period_ns - $realtime);
+    if (reset_low < 8) begin
+      wait (reset_low >= 8);
+      #(period_ns / 4.0);
+    end
+    rst_n = 1'b1;
+    $display("core reset with the plane-set buffer full from %0.3f to %0.3f ns", fall, $realtime);
+  endtask
+
+  // after that reset: nothing at the port, with ps_ready low and then high, and the registers at reset values
+  task automatic after_full_reset();
+    string when;
+
+    when = "after the core reset with the plane-set buffer full";
+    for (int look = 0; look < 2; look++) begin
+      ps_block = look == 0;
+      hold_clear();
+      hold_watch = 1'b1;
+      repeat (RESET_LOOK) @(negedge clk);
+      hold_watch = 1'b0;
+      if (hold_full_edges != 0 || hold_credit_edges != 0) begin
+        fail($sformatf("%s: ps_valid high at %0d and ret_valid high at %0d of %0d clk edges with ps_ready %0s",
+                       when, hold_full_edges, hold_credit_edges, hold_edges, look == 0 ? "low" : "high"));
+      end
+    end
+    apb_check(ADDR_STATUS, 32'h0, 1'b0);
+    counters_expect(0, 0, 0);
+    check_counters(counters_want, when);
+    check_words(when);
+  endtask
+
+  // case strip with ps_ready low from its start until the buffer is full, then drained with ps_ready low in
+  // FILL_COIN percent of cycles, or reset while full
+  task automatic fill_round(input string when, input bit reset);
+    bit finished;
+    int credits_start;
+
+    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+    ps_block = 1'b1;
+    abort_case = 1'b0;
+    credits_start = ret_total;
+    fork
+      run_case("strip", finished);
+      begin
+        fill_and_hold(when, credits_start);
+        if (reset) begin
+          reset_when_full();
+        end else begin
+          ps_coin_percent = FILL_COIN;
+          ps_block = 1'b0;
+        end
+      end
+    join
+    ps_coin_percent = 0;
+    if (reset) begin
+      abort_case = 1'b0;
+      if (finished) fail($sformatf("%s: case strip ended before the core reset", when));
+      after_full_reset();
+    end else begin
+      ps_block = 1'b0;
+      if (!finished) fail($sformatf("%s: case strip did not finish", when));
+    end
+  endtask
+
+  // the buffer filled and drained, filled and reset, filled from the reset and drained as its pointers pass
+  // their wrap, and filled across the wrap
+  task automatic test_fill();
+    ps_square_from = -1;
+    fill_round("first fill", 1'b0);
+    fill_round("fill before the core reset", 1'b1);
+    fill_round("fill after the core reset", 1'b0);
+    fill_round("fill across the pointers' wrap", 1'b0);
+  endtask
+
+  // case wide, whose plane sets set and clear every bit that a plane set can carry, with ps_ready low in
+  // FILL_COIN percent of cycles
+  task automatic test_wide();
+    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+    ps_coin_percent = FILL_COIN;
+    test_case("wide");
+    ps_coin_percent = 0;
+  endtask
diff -ruN a/tb/tsu_tb_pkg.sv b/tb/tsu_tb_pkg.sv
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -1,7 +1,7 @@
 package tsu_tb_pkg;
 
   // case file sizes
-  localparam int STIM_MAX = 8192;
+  localparam int STIM_MAX = 16384;
   localparam int PS_MAX   = 8192;
   localparam int RET_MAX  = 8192;
   localparam int N_COUNTERS = 8;
@@ -26,7 +26,14 @@
   localparam int N_WORDS = 26;
   localparam int SPEC_N_TRI = 24;
   localparam int SPEC_LOOKAHEAD = 12;
-  localparam int SPEC_PSB_PLACES = 66;
+  // the plane-set buffer of release 1.8: 256 entries on its two macros, plus the output and skid registers
+  localparam int SPEC_PSB_ENTRIES = 256;
+  localparam int SPEC_PSB_PLACES = 258;
+  // PARAMS[31:24], PSB_LOG2: log2 of the plane-set buffer's entries (0 in the 64-entry releases)
+  localparam int PARAMS_PSB_LOG2_LSB = 24;
+  localparam int SPEC_PSB_LOG2 = 8;
+  // least plane sets per clk cycle times SETUP_CYCLES with ps_ready low for 1,000 clk cycles in every 2,000
+  localparam real SPEC_STALL_SHARE = 0.9;
 
   // FP32 constants
   localparam logic [31:0] FP_ZERO      = 32'h0000_0000;
@@ -100,6 +107,11 @@
     return mask;
   endfunction
 
+  // the PSB_LOG2 field of a PARAMS value
+  function automatic logic [7:0] params_psb_log2(logic [31:0] params);
+    return params[PARAMS_PSB_LOG2_LSB +: 8];
+  endfunction
+
   function automatic logic [383:0] with_tag(logic [383:0] plane_set, logic [15:0] tag);
     logic [383:0] result;
     result = plane_set;
diff -ruN a/tb/tsu_tb_registers.svh b/tb/tsu_tb_registers.svh
--- a/tb/tsu_tb_registers.svh
+++ b/tb/tsu_tb_registers.svh
@@ -25,9 +25,13 @@
     apb_check(ADDR_STATUS, 32'h0, 1'b0);
     apb_read(ADDR_PARAMS, params, error);
     if (error || params[3:0] < 3 || params[3:0] > 6 || params[7:4] != 0 || params[15:8] != 8'(SPEC_N_TRI)
-        || params[23:16] != 8'(SPEC_LOOKAHEAD) || params[31:24] != 0) begin
+        || params[23:16] != 8'(SPEC_LOOKAHEAD)) begin
       fail($sformatf("PARAMS reads %h pslverr %0d", params, error));
     end
+    if (params_psb_log2(params) != 8'(SPEC_PSB_LOG2)) begin
+      fail($sformatf("PARAMS.PSB_LOG2 (bits 31:24) reads %0d, expected %0d for %0d plane-set buffer entries",
+                     params_psb_log2(params), SPEC_PSB_LOG2, SPEC_PSB_ENTRIES));
+    end
     apb_check(ADDR_ID, BLOCK_ID, 1'b0);
     counters_expect(0, 0, 0);
     check_counters(counters_want, "after reset");
diff -ruN a/tb/unit/psb.f b/tb/unit/psb.f
--- a/tb/unit/psb.f
+++ b/tb/unit/psb.f
@@ -1,7 +1,7 @@
 rtl/tsu_pkg.sv
 rtl/tsu_clock_gate.sv
 tb/cells/ICGx1_ASAP7_75t_R.v
-tb/models/fakeram7_64x256.sv
+tb/models/fakeram7_256x256.sv
 rtl/tsu_sram_psb.sv
 rtl/tsu_plane_buffer.sv
 tb/unit/psb_tb.sv
