diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,13 +73,15 @@
              APB setup phase (78 trials)
 reset        mid-traffic core resets, one with an APB reset, and core
              resets (alone and with presetn) at each of the first 60 clk
-             cycles of an APB transfer, which an undisturbed write spans
+             cycles of an APB transfer, which an undisturbed write spans,
+             then the error flag across a core reset (below)
 apbreset     APB resets between transfers during case ``cross``, and at
              each pclk cycle of a transfer, with and without a long drain,
-             then case ``strip`` with ps_ready held low (below)
-registers    reset values, write and read back of every configuration
-             word, unmapped, misaligned and read-only accesses, STATUS,
-             PARAMS, ID, counters and CONTROL
+             then case ``strip`` with ps_ready held low, then the error
+             flag across an APB reset (below)
+registers    reset values, the error flag, write and read back of every
+             configuration word, unmapped, misaligned and read-only
+             accesses, STATUS, PARAMS, ID, counters and CONTROL
 ============ =============================================================
 
 The apply test first takes, with a center inside the triangle, the plane
@@ -127,6 +129,49 @@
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
 Protocol checks
 ---------------
 
diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -629,6 +629,13 @@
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
@@ -11,6 +11,47 @@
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
   task automatic test_registers();
     logic [31:0] read_data;
     logic [31:0] params;
@@ -33,6 +74,9 @@
     check_counters(counters_want, "after reset");
     apb_check(ADDR_CONTROL, 32'h0, 1'b1);
 
+    // error flag
+    test_error_flag();
+
     // every configuration word, written in full and read back
     for (int pattern = 0; pattern < 4; pattern++) begin
       for (int k = 0; k < N_WORDS; k++) begin
@@ -76,14 +120,14 @@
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
@@ -91,19 +135,23 @@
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
@@ -278,6 +278,7 @@
     check_words("after core reset");
     counters_expect(1, round % 2 == 1 ? 0 : 1, round % 2 == 1 ? 1 : 0);
     check_counters(counters_want, "after core reset");
+    status_check(32'h0, "after core reset in traffic");
     apb_write(ADDR_CONTROL, 32'h1, 1'b0);
     counters_expect(0, 0, 0);
     check_counters(counters_want, "after clear");
@@ -301,6 +302,7 @@
     write = k % 2 == 0;
     value = 32'h3F00_0000 + 32'(k);
     tag = 16'hC000 + 16'(k) + (both ? 16'h0100 : 16'h0);
+    apb_check(ADDR_CONTROL, 32'h0, 1'b1);
     @(negedge pclk);
     start = $realtime + 1.5 * pclk_period_ns;
     #(pclk_period_ns / 4.0);
@@ -340,6 +342,97 @@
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
   endtask
 
   task automatic test_core_reset();
@@ -356,6 +449,11 @@
     if (apb_answer_end - apb_answer_start > 60.0 * period_ns) fail("core resets at 60 offsets do not span a write of Q0_A");
     for (int k = 0; k < 60; k++) core_reset_in_transfer(k, 1'b0);
     for (int k = 0; k < 60; k += 3) core_reset_in_transfer(k, 1'b1);
+    error_across_core_reset();
+    for (int kind = 0; kind < 4; kind++) begin
+      error_transfer_across_core_reset(kind, 1'b0);
+      error_transfer_across_core_reset(kind, 1'b1);
+    end
   endtask
 
   // APB resets: between transfers while a case runs, and in each cycle of a transfer
@@ -413,6 +511,8 @@
       ret_block = 1'b1;
       expected_ret.push_back(tag);
       send_triangle(triangle_word(5'd31, 5'd31, 5'd31, tag, 2'b00));
+    end else begin
+      apb_check(ADDR_CONTROL, 32'h0, 1'b1);
     end
 
     apb_take();
@@ -450,6 +550,80 @@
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
   endtask
 
   // ps_ready held low until the plane-set buffer is full, with a configuration write waiting on it
@@ -525,4 +699,6 @@
     end
     write_behind_full_buffer();
     check_words("after APB resets");
+    error_across_apb_reset();
+    for (int kind = 0; kind < 4; kind++) error_transfer_across_apb_reset(kind);
   endtask
