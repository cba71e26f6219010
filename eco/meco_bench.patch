diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,13 +73,18 @@
              APB setup phase (78 trials)
 reset        mid-traffic core resets, one with an APB reset, and core
              resets (alone and with presetn) at each of the first 60 clk
-             cycles of an APB transfer, which an undisturbed write spans
+             cycles of an APB transfer, which an undisturbed write spans,
+             then the error flag across a core reset and core resets at
+             given edges of a transfer (below)
 apbreset     APB resets between transfers during case ``cross``, and at
              each pclk cycle of a transfer, with and without a long drain,
-             then case ``strip`` with ps_ready held low (below)
-registers    reset values, write and read back of every configuration
-             word, unmapped, misaligned and read-only accesses, STATUS,
-             PARAMS, ID, counters and CONTROL
+             then case ``strip`` with ps_ready held low, then the error
+             flag across an APB reset and APB resets at the first three
+             pclk edges of a transfer (below)
+registers    reset values, transfer timing, the error flag, write and
+             read back of every configuration word, unmapped, misaligned
+             and read-only accesses, STATUS, PARAMS, ID, counters and
+             CONTROL
 ============ =============================================================
 
 The apply test first takes, with a center inside the triangle, the plane
@@ -127,6 +132,113 @@
 300 clk cycles before ps_ready rises, and the case must finish with every
 plane set in order once it does.
 
+Error flag
+----------
+
+STATUS.ERROR (bit 1, from release 1.4) is read back after each transfer
+that could change it. The registers run sets it by each kind of error
+response in turn: a read and a write of an unmapped address, a misaligned
+read of STATUS and a misaligned write of a configuration word, writes of ID
+and STATUS, and a read of CONTROL. After each, the flag must survive a write
+of CONTROL with bit 0 at 0 and be cleared by one with bit 0 at 1. Reads of
+STATUS, ID and a configuration word, a configuration write and a write of
+CONTROL with bit 0 at 0 must leave it clear. Later STATUS reads in the run
+expect the flag that the refused accesses before them have set.
+
+The reset run expects the flag clear after each core reset in traffic. It
+sets the flag before each of its transfer rounds and expects it clear after
+the core reset, whether or not the round's transfer ended with PSLVERR. It
+then sets the flag once more and holds rst_n low for exactly 8 clk cycles.
+The first transfer after that reset is a read of STATUS whose setup phase
+ends at the fourth pclk edge after rst_n rises, and it must find the flag
+clear.
+
+The reset run ends with two rounds for each error kind (an unmapped
+address, a misaligned address, a write of a read-only register and a read
+of CONTROL), each with a core reset of 8 clk cycles while the transfer is
+in flight. In the first, rst_n falls after the sixth pclk edge of the
+transfer, when the core has answered it, and the first read of STATUS after
+the reset must find the flag clear. In the second, rst_n falls in the setup
+phase at least one clk period before the transfer starts, so the reset acts
+before the core can take it, and the first read of STATUS must find the flag
+set. In both rounds the transfer must end with PSLVERR and read data 0.
+
+The apbreset run sets the flag before each transfer round without a drain
+and expects it still set after the APB resets of the round. The rounds with
+a drain start with the flag clear, and their transfers, all good ones, must
+leave it clear across the APB resets. An APB reset alone follows, after
+which the first transfer reads STATUS and must find the flag set. The run
+ends with one transfer of each error kind during which presetn falls
+between the third and fourth pclk edges. The reset then acts at the sixth
+edge, after the core has answered and before the transfer can complete, so
+apb_pready must stay low until the reset ends and apb_pslverr must be low
+once the reset has acted. The first transfer after the reset reads STATUS
+and must find the flag set.
+
+Transfer timing
+---------------
+
+Pclk edges are numbered at the port, and P is the edge that ends a
+transfer's setup phase. A read, a CONTROL write or an error response must
+never complete before P+7. It must complete at exactly P+7 when the
+transfer before it was of the same kinds, completed undisturbed, and ended
+at least six pclk edges before P. Back to back, the bridge may still be
+closing the earlier handshake at P and start one edge later, which the
+specification allows. Every run prints how many transfers were timed to the
+edge this way. The registers run times 18 on purpose after its reset
+values, two rounds of a read of ID, of a configuration word and of a
+counter, a write of CONTROL and the five error responses, each after six
+idle pclk edges.
+
+The reset run adds these rounds, each with rst_n low for exactly 8 clk
+cycles and six idle pclk edges before the transfer:
+
+.. list-table:: Core resets at given edges of a transfer
+   :header-rows: 1
+
+   * - Transfer
+     - First low sample of rst_n
+     - Expected
+   * - each error kind, a read of ID, a CONTROL write
+     - the 4th clk edge after P, the core's answer
+     - PSLVERR, read data 0, completion at P+7. The first read of STATUS
+       after the reset finds ERROR set for an error kind and clear
+       otherwise.
+   * - write of Q0_SCALE_Y
+     - each clk edge of the pclk cycle before the bridge's first sample of
+       the answer, six edges before the completion of an undisturbed write
+     - PSLVERR. The word reads the written value or its reset value, and
+       the written value in one round at least.
+   * - read of ID
+     - pclk edge P+4 (one after the capture edge)
+     - PSLVERR, read data 0, completion at P+7
+   * - read of ID
+     - pclk edge P+5
+     - normal completion with the ID at P+7
+   * - read of ID, write of Q0_OFFSET_Y, one error kind
+     - the completing pclk edge
+     - normal completion at P+7 (the write at its own edge). The word then
+       reads its reset value and STATUS reads ERROR clear.
+
+The core's answer edge of a configuration write is not visible at the pins,
+so its round covers the five clk edges among which it lies.
+
+The apbreset run adds seven rounds with presetn low for 4 pclk cycles and
+first sampled low at P+1, P+2 or P+3, again after six idle pclk edges.
+Each of these edges is taken once with an error kind and once with a write
+of Q2_A, and a read of CONTROL comes last at one of them. In every round
+the transfer must be abandoned, and apb_pready and apb_pslverr must stay
+low from P until the bridge can start again, at H+5 with H the first pclk
+edge that samples presetn high (the sixth edge, counting H as the first).
+A read of STATUS follows, presented during the reset or with its setup
+phase ending at H+5. It must complete without PSLVERR, at H+12 with ERROR
+set after an error kind, and not before H+12 with ERROR clear after the
+write. The word must then read the written value. The rounds of the
+earlier APB reset trials with presetn first sampled low at P+1 to P+3 start
+after six idle edges as well. They must be abandoned, their write must
+take effect (with a drain too), and the write of LENS_CX presented behind
+them must not complete before H+12.
+
 Protocol checks
 ---------------
 
diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -463,7 +463,38 @@
     end
   end
 
+  // pclk edges as the port sees them, numbered from power-up
+  longint pclk_edge = 0;
+  longint setup_edge = 0;
+  longint done_edge = 0;
+  longint core_low_edge = -1;
+  longint apb_low_edge = -1;
+  longint apb_high_edge = -1;
+  logic   core_sampled = 1'b0;
+  logic   apb_sampled = 1'b0;
+
+  always @(posedge pclk) begin
+    pclk_edge++;
+    if (apb_psel && !apb_penable) setup_edge = pclk_edge;
+    if (apb_psel && apb_penable && apb_pready) done_edge = pclk_edge;
+    if (!rst_n && core_sampled) core_low_edge = pclk_edge;
+    if (!presetn && apb_sampled) apb_low_edge = pclk_edge;
+    if (presetn && !apb_sampled) apb_high_edge = pclk_edge;
+    core_sampled = rst_n;
+    apb_sampled = presetn;
+  end
+
+  localparam int APB_IDLE_EDGES = 6;
+
+  longint      apb_answer_start_edge = 0;
+  longint      apb_answer_end_edge = 0;
+  longint      apb_idle_from = 0;
+  bit          apb_bridge_idle = 1'b0;
+  int          apb_timed = 0;
+
   function automatic void apb_answer(bit done);
+    apb_answer_start_edge = setup_edge;
+    apb_answer_end_edge = done ? done_edge : pclk_edge;
     apb_answer_done = done;
     apb_answer_data = done ? apb_done_data : '0;
     apb_answer_error = done ? apb_done_error : 1'b0;
@@ -491,6 +522,7 @@
     end
 
     if (!presetn) begin
+      apb_bridge_idle = 1'b0;
       if (apb_phase != APB_IDLE) apb_answer(1'b0);
       if (!apb_hold_in_reset) begin
         apb_psel = 1'b0;
@@ -537,6 +569,8 @@
     int ticket;
     int resets_before;
     int k;
+    bit quick;
+    bit idle_before;
 
     while (apb_lock) @(negedge pclk);
     apb_lock = 1'b1;
@@ -551,6 +585,10 @@
     error = apb_answer_error;
     done = apb_answer_done;
     overlapped = core_resets != resets_before || apb_answer_start < core_reset_tail || !rst_n;
+    idle_before = apb_bridge_idle && apb_answer_start_edge >= apb_idle_from + APB_IDLE_EDGES;
+    quick = !(write && word_index(address) >= 0);
+    apb_bridge_idle = done && quick && !overlapped;
+    apb_idle_from = apb_answer_end_edge;
     apb_lock = 1'b0;
 
     if (done && !write && !relax_reads && !overlapped && apb_answer_cycles > 24) begin
@@ -559,6 +597,18 @@
     if (done && !write && !overlapped && apb_answer_cycles < 8) begin
       fail($sformatf("read of %h completed after %0d pclk cycles, before the 7th edge after its setup phase", address, apb_answer_cycles));
     end
+    // a read, a CONTROL write or an error response completes at the 7th pclk edge after its start. The bridge
+    // may start it later while it closes the handshake before, so the edge is exact only after an undisturbed
+    // transfer of the same kinds and a gap of APB_IDLE_EDGES.
+    if (done && quick && !overlapped && apb_answer_end_edge - apb_answer_start_edge < 7) begin
+      fail($sformatf("transfer to %h (write %0d) completed at pclk edge %0d after its start, before the 7th",
+                     address, write, apb_answer_end_edge - apb_answer_start_edge));
+    end
+    if (done && quick && !overlapped && idle_before) apb_timed++;
+    if (done && quick && !overlapped && idle_before && apb_answer_end_edge - apb_answer_start_edge != 7) begin
+      fail($sformatf("transfer to %h (write %0d) with the bridge idle completed at pclk edge %0d after its start, expected the 7th",
+                     address, write, apb_answer_end_edge - apb_answer_start_edge));
+    end
     // the capture edge is four pclk edges before completion, and the three edges before it follow the start
     if (done && core_reset_between(apb_answer_end - 7.0 * pclk_period_ns, apb_answer_end - 4.0 * pclk_period_ns)
         && (!error || read_data != 0)) begin
@@ -576,6 +626,10 @@
     end
   endtask
 
+  task automatic apb_idle();
+    repeat (APB_IDLE_EDGES) @(posedge pclk);
+  endtask
+
   // plain accesses, which must complete without a reset
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit want_error);
     logic [31:0] read_data;
@@ -629,6 +683,13 @@
     end
   endtask
 
+  task automatic status_check(input logic [31:0] want, input string when);
+    logic [31:0] read_data;
+    bit error;
+    apb_read(ADDR_STATUS, read_data, error);
+    if (error || read_data != want) fail($sformatf("%s: STATUS reads %h pslverr %0d, expected %h", when, read_data, error, want));
+  endtask
+
   // resets
   task automatic core_reset_pulse();
     rst_n = 1'b0;
@@ -862,6 +923,7 @@
     repeat (8) port_step();
     $display("done at %0.1f ns, %0d cycles, %0d plane sets, %0d credits, %0d cycles with the ports checked closed for a drain",
              $realtime, cycle, ps_total, ret_total, drain_closed);
+    $display("%0d APB transfers timed to the pclk edge with the bridge idle", apb_timed);
     finish_run();
   end
 
diff -ruN a/tb/tsu_tb_pkg.sv b/tb/tsu_tb_pkg.sv
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -22,7 +22,8 @@
   localparam logic [11:0] ADDR_PARAMS   = 12'h108;
   localparam logic [11:0] ADDR_ID       = 12'h10C;
   localparam logic [11:0] ADDR_COUNTERS = 12'h140;
-  localparam logic [31:0] BLOCK_ID      = 32'h5453_5502;
+  localparam logic [31:0] BLOCK_ID      = 32'h5453_5503;
+  localparam logic [31:0] STATUS_ERROR  = 32'h0000_0002;
   localparam int N_WORDS = 26;
   localparam int SPEC_N_TRI = 24;
   localparam int SPEC_LOOKAHEAD = 12;
diff -ruN a/tb/tsu_tb_registers.svh b/tb/tsu_tb_registers.svh
--- a/tb/tsu_tb_registers.svh
+++ b/tb/tsu_tb_registers.svh
@@ -11,6 +11,76 @@
     end
   endtask
 
+  // STATUS.ERROR after one transfer, through CONTROL writes with bit 0 at 0 and then at 1
+  task automatic error_trial(input string kind, input bit write, input logic [11:0] address);
+    if (write) apb_write(address, random32(), 1'b1);
+    else apb_check(address, 32'h0, 1'b1);
+    status_check(STATUS_ERROR, kind);
+    apb_write(ADDR_CONTROL, random32() & 32'hFFFF_FFFE, 1'b0);
+    status_check(STATUS_ERROR, {kind, ", then CONTROL with bit 0 at 0"});
+    apb_write(ADDR_CONTROL, random32() | 32'h1, 1'b0);
+    status_check(32'h0, {kind, ", then CONTROL with bit 0 at 1"});
+  endtask
+
+  task automatic test_error_flag();
+    int k;
+
+    // set by the read of CONTROL after reset
+    status_check(STATUS_ERROR, "after a read of CONTROL");
+    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+    status_check(32'h0, "after CONTROL clear");
+
+    // good transfers leave it clear
+    status_check(32'h0, "after a read of STATUS");
+    apb_check(ADDR_ID, BLOCK_ID, 1'b0);
+    status_check(32'h0, "after a read of ID");
+    k = below(N_WORDS);
+    apb_write(word_address(k), random32(), 1'b0);
+    status_check(32'h0, "after a configuration write");
+    apb_check(word_address(k), shadow[k], 1'b0);
+    status_check(32'h0, "after a configuration read");
+    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
+    status_check(32'h0, "after CONTROL with bit 0 at 0");
+
+    // each kind of error response sets it
+    error_trial("after a read of an unmapped address", 1'b0, 12'h018 + 12'(32 * below(4)));
+    error_trial("after a write of an unmapped address", 1'b1, 12'h160);
+    error_trial("after a misaligned read of STATUS", 1'b0, ADDR_STATUS + 12'h2);
+    error_trial("after a misaligned write of a configuration word", 1'b1, word_address(k) + 12'(1 + below(3)));
+    error_trial("after a write of ID", 1'b1, ADDR_ID);
+    error_trial("after a write of STATUS", 1'b1, ADDR_STATUS);
+    error_trial("after a read of CONTROL", 1'b0, ADDR_CONTROL);
+  endtask
+
+  // reads, CONTROL writes and each error response with the bridge idle, which apb_access times to the pclk edge
+  task automatic apb_timing();
+    int timed;
+
+    timed = apb_timed;
+    apb_check(ADDR_ID, BLOCK_ID, 1'b0);
+    for (int round = 0; round < 2; round++) begin
+      apb_idle();
+      apb_check(ADDR_ID, BLOCK_ID, 1'b0);
+      apb_idle();
+      apb_check(word_address(round), shadow[round], 1'b0);
+      apb_idle();
+      apb_check(ADDR_COUNTERS, 32'h0, 1'b0);
+      apb_idle();
+      apb_write(ADDR_CONTROL, 32'h0, 1'b0);
+      apb_idle();
+      apb_check(12'h018 + 12'(32 * below(4)), 32'h0, 1'b1);
+      apb_idle();
+      apb_write(12'h160, random32(), 1'b1);
+      apb_idle();
+      apb_check(ADDR_STATUS + 12'h2, 32'h0, 1'b1);
+      apb_idle();
+      apb_write(ADDR_ID, random32(), 1'b1);
+      apb_idle();
+      apb_check(ADDR_CONTROL, 32'h0, 1'b1);
+    end
+    if (apb_timed - timed != 18) fail($sformatf("%0d of 18 transfers with the bridge idle were timed to the pclk edge", apb_timed - timed));
+  endtask
+
   task automatic test_registers();
     logic [31:0] read_data;
     logic [31:0] params;
@@ -33,6 +103,12 @@
     check_counters(counters_want, "after reset");
     apb_check(ADDR_CONTROL, 32'h0, 1'b1);
 
+    // transfer timing
+    apb_timing();
+
+    // error flag
+    test_error_flag();
+
     // every configuration word, written in full and read back
     for (int pattern = 0; pattern < 4; pattern++) begin
       for (int k = 0; k < N_WORDS; k++) begin
@@ -76,14 +152,14 @@
     apb_write(ADDR_PARAMS, 32'hFFFF_FFFF, 1'b1);
     apb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
     for (int i = 0; i < N_COUNTERS; i++) apb_write(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
-    apb_check(ADDR_STATUS, 32'h0, 1'b0);
+    status_check(STATUS_ERROR, "after refused accesses");
     apb_check(ADDR_PARAMS, params, 1'b0);
     apb_check(ADDR_ID, BLOCK_ID, 1'b0);
     check_counters(counters_want, "after refused writes");
     check_words("after refused accesses");
     for (int k = 0; k < N_WORDS; k++) apb_write(word_address(k), word_reset(k), 1'b0);
 
-    // counters, STATUS while credits wait, and CONTROL
+    // counters, STATUS while credits wait, and CONTROL, with ERROR still set by the refused accesses
     send_unwritten(5, 16'hA000);
     wait_credits();
     counters_expect(5, 5, 0);
@@ -91,19 +167,23 @@
     ret_block = 1'b1;
     send_unwritten(3, 16'hA100);
     repeat (40) port_step();
-    apb_check(ADDR_STATUS, 32'h0000_0301, 1'b0);
+    status_check(32'h0000_0301 | STATUS_ERROR, "with three credits held");
     ret_block = 1'b0;
     wait_credits();
-    apb_check(ADDR_STATUS, 32'h0, 1'b0);
+    status_check(STATUS_ERROR, "after the credits");
     counters_expect(8, 8, 0);
     apb_write(ADDR_CONTROL, 32'h0, 1'b0);
     check_counters(counters_want, "after CONTROL 0");
+    status_check(STATUS_ERROR, "after CONTROL 0");
     apb_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
     check_counters(counters_want, "after CONTROL with bit 0 clear");
+    status_check(STATUS_ERROR, "after CONTROL with bit 0 clear");
     apb_write(ADDR_CONTROL, 32'h1, 1'b0);
     counters_expect(0, 0, 0);
     check_counters(counters_want, "after CONTROL clear");
+    status_check(32'h0, "after CONTROL clear");
     apb_check(ADDR_CONTROL, 32'h0, 1'b1);
+    status_check(STATUS_ERROR, "after a read of CONTROL");
 
     // a written slot named three times gives a zero-area emission
     send_vertex(5'd20, position(FP_HALF, FP_HALF, FP_HALF, FP_ONE));
diff -ruN a/tb/tsu_tb_reset.svh b/tb/tsu_tb_reset.svh
--- a/tb/tsu_tb_reset.svh
+++ b/tb/tsu_tb_reset.svh
@@ -14,6 +14,7 @@
                               output logic [31:0] read_data, output bit error, output bit done);
     int ticket;
     ticket = apb_answers + 1;
+    apb_bridge_idle = 1'b0;
     apb_request_write = write;
     apb_request_address = address;
     apb_request_data = data;
@@ -278,6 +279,7 @@
     check_words("after core reset");
     counters_expect(1, round % 2 == 1 ? 0 : 1, round % 2 == 1 ? 1 : 0);
     check_counters(counters_want, "after core reset");
+    status_check(32'h0, "after core reset in traffic");
     apb_write(ADDR_CONTROL, 32'h1, 1'b0);
     counters_expect(0, 0, 0);
     check_counters(counters_want, "after clear");
@@ -301,6 +303,7 @@
     write = k % 2 == 0;
     value = 32'h3F00_0000 + 32'(k);
     tag = 16'hC000 + 16'(k) + (both ? 16'h0100 : 16'h0);
+    apb_check(ADDR_CONTROL, 32'h0, 1'b1);
     @(negedge pclk);
     start = $realtime + 1.5 * pclk_period_ns;
     #(pclk_period_ns / 4.0);
@@ -340,6 +343,301 @@
     shadow_known[0] = 1'b1;
     counters_expect(1, 1, 0);
     check_counters(counters_want, $sformatf("after core reset %0d cycles into a transfer", k));
+    status_check(32'h0, $sformatf("after core reset %0d cycles into a transfer, with ERROR set before it", k));
+  endtask
+
+  // ERROR set, then a core reset of the minimum length, then STATUS as the first transfer after it
+  task automatic error_across_core_reset();
+    apb_check(ADDR_CONTROL, 32'h0, 1'b1);
+    status_check(STATUS_ERROR, "after a read of CONTROL");
+
+    // from a falling clk edge, so that exactly 8 rising edges sample rst_n low
+    port_step();
+    core_reset_pulse();
+    shadow_reset();
+
+    // the read starts at the fourth pclk edge, so rst_n is high from three edges before its start
+    repeat (3) @(posedge pclk);
+    status_check(32'h0, "first read after a core reset of 8 clk cycles");
+  endtask
+
+  // one transfer of each error kind: unmapped, misaligned, a write of a read-only register, a read of CONTROL
+  task automatic pick_error_transfer(input int kind, output bit write, output logic [11:0] address);
+    write = below(2) == 1;
+    case (kind)
+      0: address = write ? 12'h160 + 12'(4 * below(8)) : 12'h018 + 12'(4 * below(2)) + 12'(32 * below(4));
+      1: address = (write ? word_address(below(N_WORDS)) : ADDR_STATUS) + 12'(1 + below(3));
+      2: begin
+        write = 1'b1;
+        address = below(2) == 1 ? ADDR_ID : ADDR_COUNTERS + 12'(4 * below(N_COUNTERS));
+      end
+      default: begin
+        write = 1'b0;
+        address = ADDR_CONTROL;
+      end
+    endcase
+  endtask
+
+  function automatic string transfer_text(bit write, logic [11:0] address);
+    if (write) return $sformatf("write of %h", address);
+    return $sformatf("read of %h", address);
+  endfunction
+
+  // an error transfer in flight when rst_n falls, either in its setup phase or after its capture edge
+  task automatic error_transfer_across_core_reset(input int kind, input bit in_setup);
+    logic [31:0] read_data;
+    logic [11:0] address;
+    bit          write;
+    bit          error;
+    bit          done;
+    bit          overlapped;
+    bit          open_at_fall;
+    real         start;
+    real         fall;
+    string       text;
+
+    pick_error_transfer(kind, write, address);
+    text = {transfer_text(write, address), " with rst_n falling"};
+    if (in_setup) text = {text, " in its setup phase"};
+    else text = {text, " after its capture edge"};
+    fork
+      apb_access(write, address, random32(), read_data, error, done, overlapped);
+      begin
+        wait (apb_phase == APB_SETUP);
+        start = apb_answer_start;
+        if (!in_setup) #(start + 6.5 * pclk_period_ns - $realtime);
+        @(negedge clk);
+        rst_n = 1'b0;
+        fall = $realtime;
+        open_at_fall = apb_phase != APB_IDLE;
+        shadow_reset();
+        #(8.0 * period_ns);
+        rst_n = 1'b1;
+      end
+    join
+
+    // rst_n falls at least one clk period before the start, so the reset acts before the third clk edge
+    // after it, the earliest at which the core takes a request, and the core decodes it after the reset
+    if (in_setup && (fall <= start - pclk_period_ns / 2.0 || fall > start - period_ns)) begin
+      fail($sformatf("%s: rst_n fell %0.3f ns from the start, outside the setup phase or too late", text, fall - start));
+    end
+    if (!in_setup && !open_at_fall) fail($sformatf("%s: completed before its 7th pclk edge", text));
+
+    if (!done) fail($sformatf("%s: abandoned", text));
+    else if (!error || read_data != 0) fail($sformatf("%s: pslverr %0d data %h, expected pslverr and data 0", text, error, read_data));
+    $display("%s at %0.3f ns from its start: pslverr %0d", text, fall - start, error);
+
+    // an error decoded after the reset sets the flag, one decoded before it is cleared by it
+    repeat (3) @(posedge pclk);
+    status_check(in_setup ? STATUS_ERROR : 32'h0, $sformatf("first read after the core reset, %s", text));
+    if (in_setup) begin
+      apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+      status_check(32'h0, "after CONTROL clear");
+    end
+  endtask
+
+  // rst_n low for exactly 8 clk cycles from a falling clk edge
+  task automatic core_reset_from(input real fall);
+    #(fall - $realtime);
+    rst_n = 1'b0;
+    shadow_reset();
+    #(8.0 * period_ns);
+    rst_n = 1'b1;
+  endtask
+
+  // a read, a CONTROL write or an error transfer with rst_n first sampled at the 4th clk edge after the start,
+  // the edge at which the core answers it
+  task automatic core_reset_at_answer(input int kind);
+    logic [31:0] read_data;
+    logic [11:0] address;
+    bit          write;
+    bit          error;
+    bit          done;
+    bit          overlapped;
+    int          clk_edges;
+    real         start;
+    string       text;
+
+    case (kind)
+      4: begin
+        write = 1'b0;
+        address = ADDR_ID;
+      end
+      5: begin
+        write = 1'b1;
+        address = ADDR_CONTROL;
+      end
+      default: pick_error_transfer(kind, write, address);
+    endcase
+    text = {transfer_text(write, address), " with rst_n first sampled at the core's answer"};
+    apb_idle();
+    fork
+      apb_access(write, address, random32(), read_data, error, done, overlapped);
+      begin
+        wait (apb_phase == APB_SETUP);
+        start = apb_answer_start;
+        clk_edges = 0;
+        while (clk_edges < 3) begin
+          @(posedge clk);
+          if ($realtime > start) clk_edges++;
+        end
+        core_reset_from($realtime + period_ns / 2.0);
+      end
+    join
+
+    if (!done) fail($sformatf("%s: abandoned", text));
+    else if (!error || read_data != 0) fail($sformatf("%s: pslverr %0d data %h, expected pslverr and data 0", text, error, read_data));
+    else if (apb_answer_end_edge - apb_answer_start_edge != 7) begin
+      fail($sformatf("%s: completed at pclk edge %0d after its start, expected the 7th", text, apb_answer_end_edge - apb_answer_start_edge));
+    end
+    $display("%s: pslverr %0d, completed at pclk edge %0d", text, error, apb_answer_end_edge - apb_answer_start_edge);
+
+    // the core takes the request again after the reset, so an error kind sets the flag
+    repeat (3) @(posedge pclk);
+    status_check(kind < 4 ? STATUS_ERROR : 32'h0, $sformatf("first read after a %s", text));
+    if (kind < 4) apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+  endtask
+
+  // a configuration write with rst_n first sampled at each clk edge of the pclk cycle that ends at the bridge's
+  // first sample of the answer. The answer edge is one of the five, but which one is not seen at the ports, so
+  // the new value is required of one round at least.
+  task automatic config_write_reset_at_answer();
+    logic [31:0] read_data;
+    logic [31:0] value;
+    bit          error;
+    bit          done;
+    bit          overlapped;
+    bit          kept;
+    bit          word_error;
+    int          span;
+    int          index;
+    real         start;
+    real         sample;
+    real         fall;
+
+    index = 3;
+    core_reset_from($realtime + period_ns / 2.0);
+    repeat (3) @(posedge pclk);
+    apb_write(word_address(index), FP_HALF, 1'b0);
+    span = int'(apb_answer_end_edge - apb_answer_start_edge);
+    $display("a configuration write of %h after a core reset completes at pclk edge %0d after its start", word_address(index), span);
+    kept = 1'b0;
+
+    for (int j = 0; j < 5; j++) begin
+      value = 32'h4100_0000 + 32'(j);
+      core_reset_from($realtime + period_ns / 2.0);
+      repeat (3) @(posedge pclk);
+      fork
+        apb_access(1'b1, word_address(index), value, read_data, error, done, overlapped);
+        begin
+          wait (apb_phase == APB_SETUP);
+          start = apb_answer_start;
+          // the bridge first samples the answer six pclk edges before completion
+          sample = start + real'(span - 7) * pclk_period_ns;
+          fall = (real'(longint'($floor((sample - period_ns / 2.0) / period_ns))) + 1.0 + real'(j)) * period_ns;
+          core_reset_from(fall);
+        end
+      join
+      if (!done || !error) fail($sformatf("write of %h with rst_n falling %0.3f ns after the pclk edge before the answer's sample: done %0d pslverr %0d, expected pslverr",
+                                          word_address(index), fall - sample, done, error));
+      repeat (3) @(posedge pclk);
+      apb_read(word_address(index), read_data, word_error);
+      if (word_error || !(read_data == value || read_data == word_reset(index))) begin
+        fail($sformatf("word %h after a core reset in its write reads %h pslverr %0d, expected %h or %h",
+                       word_address(index), read_data, word_error, value, word_reset(index)));
+      end
+      if (read_data == value) kept = 1'b1;
+      $display("write of %h with rst_n falling %0.3f ns after the pclk edge before the answer's sample: pslverr %0d, the word reads %h",
+               word_address(index), fall - sample, error, read_data);
+      shadow[index] = read_data;
+    end
+    if (!kept) fail($sformatf("no write of %h with a core reset at the clk edges before the answer's sample kept its value", word_address(index)));
+  endtask
+
+  // a read of ID with rst_n first sampled by the bridge at a given pclk edge after the start
+  task automatic core_reset_at_bridge_edge(input int edge_count);
+    logic [31:0] read_data;
+    bit          error;
+    bit          done;
+    bit          overlapped;
+    bit          want_error;
+    string       text;
+
+    text = $sformatf("read of ID with rst_n first sampled at pclk edge %0d after its start", edge_count);
+    want_error = edge_count <= 4;
+    apb_idle();
+    fork
+      apb_access(1'b0, ADDR_ID, '0, read_data, error, done, overlapped);
+      begin
+        wait (apb_phase == APB_SETUP);
+        repeat (edge_count) @(posedge pclk);
+        @(negedge pclk);
+        core_reset_from($realtime);
+      end
+    join
+
+    if (core_low_edge - apb_answer_start_edge != edge_count) fail($sformatf("%s: rst_n first sampled at edge %0d", text, core_low_edge - apb_answer_start_edge));
+    if (!done) fail($sformatf("%s: abandoned", text));
+    else if (error != want_error || read_data != (want_error ? 32'h0 : BLOCK_ID)) begin
+      fail($sformatf("%s: pslverr %0d data %h, expected pslverr %0d", text, error, read_data, want_error));
+    end else if (apb_answer_end_edge - apb_answer_start_edge != 7) begin
+      fail($sformatf("%s: completed at pclk edge %0d after its start, expected the 7th", text, apb_answer_end_edge - apb_answer_start_edge));
+    end
+    repeat (3) @(posedge pclk);
+  endtask
+
+  // a read of ID, a configuration write or an error transfer with rst_n first sampled by the bridge at the
+  // completing edge, which leaves the transfer a normal one
+  task automatic core_reset_at_completion(input int kind);
+    logic [31:0] read_data;
+    logic [11:0] address;
+    bit          write;
+    bit          error;
+    bit          done;
+    bit          overlapped;
+    bit          want_error;
+    int          index;
+    string       text;
+
+    index = 5;
+    case (kind)
+      0: begin
+        write = 1'b0;
+        address = ADDR_ID;
+      end
+      1: begin
+        write = 1'b1;
+        address = word_address(index);
+      end
+      default: pick_error_transfer(below(4), write, address);
+    endcase
+    want_error = kind >= 2;
+    text = {transfer_text(write, address), " with rst_n first sampled at its completing edge"};
+    apb_idle();
+    fork
+      apb_access(write, address, 32'h4200_0000, read_data, error, done, overlapped);
+      begin
+        wait (apb_phase == APB_SETUP);
+        @(posedge pclk);
+        wait (apb_pready);
+        @(negedge pclk);
+        core_reset_from($realtime);
+      end
+    join
+
+    if (core_low_edge != apb_answer_end_edge) fail($sformatf("%s: rst_n first sampled %0d pclk edges after completion", text, core_low_edge - apb_answer_end_edge));
+    if (!done) fail($sformatf("%s: abandoned", text));
+    else if (error != want_error || read_data != (kind == 0 ? BLOCK_ID : 32'h0)) begin
+      fail($sformatf("%s: pslverr %0d data %h, expected a normal completion", text, error, read_data));
+    end else if (kind != 1 && apb_answer_end_edge - apb_answer_start_edge != 7) begin
+      fail($sformatf("%s: completed at pclk edge %0d after its start, expected the 7th", text, apb_answer_end_edge - apb_answer_start_edge));
+    end
+    $display("%s: pslverr %0d data %h", text, error, read_data);
+
+    // the reset clears what the transfer wrote
+    repeat (3) @(posedge pclk);
+    if (kind == 1) apb_check(address, word_reset(index), 1'b0);
+    status_check(32'h0, $sformatf("first read after a %s", text));
   endtask
 
   task automatic test_core_reset();
@@ -356,6 +654,16 @@
     if (apb_answer_end - apb_answer_start > 60.0 * period_ns) fail("core resets at 60 offsets do not span a write of Q0_A");
     for (int k = 0; k < 60; k++) core_reset_in_transfer(k, 1'b0);
     for (int k = 0; k < 60; k += 3) core_reset_in_transfer(k, 1'b1);
+    error_across_core_reset();
+    for (int kind = 0; kind < 4; kind++) begin
+      error_transfer_across_core_reset(kind, 1'b0);
+      error_transfer_across_core_reset(kind, 1'b1);
+    end
+    for (int kind = 0; kind < 6; kind++) core_reset_at_answer(kind);
+    config_write_reset_at_answer();
+    core_reset_at_bridge_edge(4);
+    core_reset_at_bridge_edge(5);
+    for (int kind = 0; kind < 3; kind++) core_reset_at_completion(kind);
   endtask
 
   // APB resets: between transfers while a case runs, and in each cycle of a transfer
@@ -413,9 +721,12 @@
       ret_block = 1'b1;
       expected_ret.push_back(tag);
       send_triangle(triangle_word(5'd31, 5'd31, 5'd31, tag, 2'b00));
+    end else begin
+      apb_check(ADDR_CONTROL, 32'h0, 1'b1);
     end
 
     apb_take();
+    apb_idle();
     apb_hold_in_reset = k % 2;
     apb_reset_after = k;
     fork
@@ -441,8 +752,16 @@
       fail($sformatf("first write after an APB reset %0d cycles into a transfer: done %0d pslverr %0d", k, second_done, second_error));
     end
     if (done && !write && !error && read_data != BLOCK_ID) fail($sformatf("read of ID gave %h", read_data));
+    if (k <= 3 && done) fail($sformatf("transfer with presetn first sampled low at pclk edge %0d after its start (drain %0d) completed", k, drain));
+    if (k <= 3 && apb_answer_end_edge < apb_high_edge + 12) begin
+      fail($sformatf("first write after an APB reset at pclk edge %0d of a transfer completed at edge %0d after presetn was sampled high, before the 12th",
+                     k, apb_answer_end_edge - apb_high_edge));
+    end
     wait_credits();
     apb_read(word_address(index), read_data, error);
+    if (k <= 3 && write && read_data != value) begin
+      fail($sformatf("Q1_B after an APB reset at pclk edge %0d of its write (drain %0d) reads %h, expected %h", k, drain, read_data, value));
+    end
     if (error || !(read_data == previous || (write && read_data == value)) || (write && done && !error && read_data != value)) begin
       fail($sformatf("Q1_B after an APB reset %0d cycles into its write (drain %0d) reads %h pslverr %0d, previously %h, written %h",
                      k, drain, read_data, error, previous, value));
@@ -450,6 +769,173 @@
     shadow[index] = read_data;
     shadow[24] = center;
     apb_check(ADDR_LENS_CX, center, 1'b0);
+    status_check(drain ? 32'h0 : STATUS_ERROR, $sformatf("after an APB reset %0d cycles into a transfer (drain %0d)", k, drain));
+    if (!drain) apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+  endtask
+
+  // ERROR set, then an APB reset alone, then STATUS as the first transfer after it
+  task automatic error_across_apb_reset();
+    apb_write(ADDR_ID, random32(), 1'b1);
+    status_check(STATUS_ERROR, "after a write of ID");
+    apb_reset_pulse();
+    status_check(STATUS_ERROR, "first read after an APB reset of 4 pclk cycles");
+    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+    status_check(32'h0, "after CONTROL clear");
+  endtask
+
+  // an error transfer with presetn falling between its 3rd and 4th pclk edges, so that the reset acts at the
+  // 6th, after the core has answered by the 5th and before the transfer can complete at the 7th
+  task automatic error_transfer_across_apb_reset(input int kind);
+    logic [31:0] read_data;
+    logic [11:0] address;
+    bit          write;
+    bit          error;
+    bit          done;
+    bit          sampled_low;
+    int          first_low;
+    int          low_edges;
+    int          readies;
+    int          errors;
+    string       text;
+
+    pick_error_transfer(kind, write, address);
+    text = {transfer_text(write, address), " abandoned by an APB reset"};
+    first_low = 0;
+    low_edges = 0;
+    readies = 0;
+    errors = 0;
+
+    apb_take();
+    apb_hold_in_reset = kind % 2;
+    apb_reset_after = 4;
+    fork
+      apb_transfer(write, address, random32(), read_data, error, done);
+
+      // the port after each pclk edge from the start to the last one that samples presetn low
+      begin
+        wait (apb_phase == APB_SETUP);
+        @(posedge pclk);
+        for (int edge_count = 1; edge_count <= 16; edge_count++) begin
+          @(posedge pclk);
+          sampled_low = !presetn;
+          #(pclk_period_ns / 4.0);
+          if (sampled_low) begin
+            low_edges++;
+            if (low_edges == 1) first_low = edge_count;
+          end else if (low_edges > 0) begin
+            break;
+          end
+          if (apb_pready) readies++;
+          if (apb_pslverr && low_edges >= 3) errors++;
+        end
+      end
+    join
+    apb_reset_after = -1;
+    apb_hold_in_reset = 1'b0;
+    apb_lock = 1'b0;
+
+    if (first_low != 4) fail($sformatf("%s: presetn first sampled low at pclk edge %0d after the start, meant for 4", text, first_low));
+    if (readies != 0) fail($sformatf("%s: apb_pready high after %0d pclk edges up to the end of the reset", text, readies));
+    if (errors != 0) fail($sformatf("%s: apb_pslverr high after %0d pclk edges once the reset had acted", text, errors));
+    $display("%s, psel held %0d: pready after %0d edges, pslverr after %0d edges once the reset acted", text, kind % 2, readies, errors);
+
+    // the core answered it, and the APB reset leaves the flag
+    status_check(STATUS_ERROR, $sformatf("first read after a %s", text));
+    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+    status_check(32'h0, "after CONTROL clear");
+  endtask
+
+  // an error transfer or a configuration write with presetn first sampled low at the first, second or third
+  // pclk edge after its start, then a read of STATUS presented during the reset or with its setup phase ending
+  // at the sixth edge after presetn is sampled high
+  task automatic apb_reset_early(input int first_low, input int kind, input bit early);
+    logic [31:0] read_data;
+    logic [31:0] status_data;
+    logic [31:0] value;
+    logic [31:0] want;
+    logic [11:0] address;
+    bit          write;
+    bit          error;
+    bit          done;
+    bit          status_error;
+    bit          status_done;
+    int          index;
+    int          readies;
+    int          errors;
+    int          span;
+    longint      start_edge;
+    string       text;
+
+    index = 12;
+    if (kind < 4) begin
+      pick_error_transfer(kind, write, address);
+    end else begin
+      write = 1'b1;
+      address = word_address(index);
+    end
+    value = 32'h4300_0000 + 32'(first_low);
+    text = $sformatf("%s with presetn first sampled low at pclk edge %0d after its start", transfer_text(write, address), first_low);
+    readies = 0;
+    errors = 0;
+
+    apb_take();
+    apb_idle();
+    apb_hold_in_reset = below(2);
+    apb_reset_after = first_low;
+    fork
+      begin
+        apb_transfer(write, address, value, read_data, error, done);
+        if (early) apb_transfer(1'b0, ADDR_STATUS, '0, status_data, status_error, status_done);
+      end
+      begin
+        wait (apb_phase == APB_SETUP);
+        @(posedge pclk);
+        #(pclk_period_ns / 4.0);
+        start_edge = pclk_edge;
+        forever begin
+          if (apb_pready) readies++;
+          if (apb_pslverr) errors++;
+          if (apb_high_edge > start_edge && pclk_edge >= apb_high_edge + 4) break;
+          @(posedge pclk);
+          #(pclk_period_ns / 4.0);
+        end
+      end
+    join
+    apb_reset_after = -1;
+    apb_hold_in_reset = 1'b0;
+
+    // presented now, the read ends its setup phase at the sixth edge, H + 5 with H the first high sample
+    if (!early) apb_transfer(1'b0, ADDR_STATUS, '0, status_data, status_error, status_done);
+    apb_lock = 1'b0;
+    span = int'(apb_answer_end_edge - apb_high_edge);
+
+    if (apb_low_edge - start_edge != first_low) fail($sformatf("%s: presetn first sampled low at edge %0d", text, apb_low_edge - start_edge));
+    if (!early && apb_answer_start_edge - apb_high_edge != 5) begin
+      fail($sformatf("%s: the next setup phase ended at edge %0d after presetn was sampled high", text, apb_answer_start_edge - apb_high_edge));
+    end
+    if (done) fail($sformatf("%s: completed with pslverr %0d, expected it abandoned", text, error));
+    if (readies != 0 || errors != 0) begin
+      fail($sformatf("%s: apb_pready high in %0d and apb_pslverr high in %0d pclk cycles before the next transfer", text, readies, errors));
+    end
+
+    // the next transfer starts at the sixth edge after presetn is sampled high, or later behind a configuration write
+    want = kind < 4 ? STATUS_ERROR : 32'h0;
+    if (!status_done || status_error || status_data != want) begin
+      fail($sformatf("%s: the next transfer, a read of STATUS, gave done %0d pslverr %0d data %h, expected %h",
+                     text, status_done, status_error, status_data, want));
+    end else if (kind < 4 ? span != 12 : span < 12) begin
+      fail($sformatf("%s: the next transfer (presented early %0d) completed at pclk edge %0d after presetn was sampled high, expected the 12th",
+                     text, early, span));
+    end
+    $display("%s: the next read (presented early %0d) completed at pclk edge %0d after presetn was sampled high", text, early, span);
+
+    // the core executed the abandoned transfer
+    if (kind < 4) begin
+      apb_write(ADDR_CONTROL, 32'h1, 1'b0);
+    end else begin
+      apb_check(address, value, 1'b0);
+      shadow[index] = value;
+    end
   endtask
 
   // ps_ready held low until the plane-set buffer is full, with a configuration write waiting on it
@@ -525,4 +1011,11 @@
     end
     write_behind_full_buffer();
     check_words("after APB resets");
+    error_across_apb_reset();
+    for (int kind = 0; kind < 4; kind++) error_transfer_across_apb_reset(kind);
+    for (int first_low = 1; first_low <= 3; first_low++) begin
+      apb_reset_early(first_low, first_low - 1, first_low == 2);
+      apb_reset_early(first_low, 4, first_low != 2);
+    end
+    apb_reset_early(1 + below(3), 3, 1'b1);
   endtask
