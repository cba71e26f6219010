module ctrl_scoreboard_tb;
  import tsu_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        rq_valid;
  logic [4:0]  rq_tid;
  logic [1:0]  rq_quad;
  logic [4:0]  rq_slot0;
  logic [4:0]  rq_slot1;
  logic [4:0]  rq_slot2;
  logic [1:0]  rq_cull;
  logic [15:0] rq_tag;
  logic        rq_last;
  logic        rq_ready;
  logic        wreq_valid;
  logic [4:0]  wreq_slot;
  logic [1:0]  wreq_quad;
  logic        wdone_valid;
  logic [4:0]  wdone_slot;
  logic [1:0]  wdone_quad;
  logic        inv_valid;
  logic [4:0]  inv_slot;
  logic        inv_all;
  logic        iss_valid;
  logic [4:0]  iss_tid;
  logic [1:0]  iss_quad;
  logic [4:0]  iss_slot0;
  logic [4:0]  iss_slot1;
  logic [4:0]  iss_slot2;
  logic [1:0]  iss_cull;
  logic [15:0] iss_tag;
  logic        iss_last;
  logic        iss_ready;
  logic        sb_idle;

  tsu_scoreboard u_sb (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_tid      (rq_tid),
    .rq_quad     (rq_quad),
    .rq_slot0    (rq_slot0),
    .rq_slot1    (rq_slot1),
    .rq_slot2    (rq_slot2),
    .rq_cull     (rq_cull),
    .rq_tag      (rq_tag),
    .rq_last     (rq_last),
    .rq_ready    (rq_ready),
    .wreq_valid  (wreq_valid),
    .wreq_slot   (wreq_slot),
    .wreq_quad   (wreq_quad),
    .wdone_valid (wdone_valid),
    .wdone_slot  (wdone_slot),
    .wdone_quad  (wdone_quad),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .inv_all     (inv_all),
    .iss_valid   (iss_valid),
    .iss_tid     (iss_tid),
    .iss_quad    (iss_quad),
    .iss_slot0   (iss_slot0),
    .iss_slot1   (iss_slot1),
    .iss_slot2   (iss_slot2),
    .iss_cull    (iss_cull),
    .iss_tag     (iss_tag),
    .iss_last    (iss_last),
    .iss_ready   (iss_ready),
    .sb_idle     (sb_idle)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // bench view of every entry: 0 empty, 1 requested, 2 warped
  int shadow [32][4];

  typedef struct packed {
    logic [4:0]  tid;
    logic [1:0]  quad;
    logic [14:0] slots;
    logic [1:0]  cull;
    logic [15:0] tag;
    logic        last;
  } request_t;

  request_t accepted [$];
  int       accepted_cycle [$];
  int       min_latency = 1000;
  int       use_count [32];
  int       requests = 0;
  int       issues = 0;
  int       warps = 0;
  int       max_depth = 0;

  // warp-lane stand-in, takes one request a cycle and finishes each after a random delay
  int         warp_delay_max = 30;
  int         warp_due [$];
  logic [6:0] warp_entry [$];

  // plane-setup stand-in
  int iss_ready_percent = 60;

  always @(posedge clk) begin
    if (rst) begin
      iss_ready   <= 1'b0;
      wdone_valid <= 1'b0;
      warp_due.delete();
      warp_entry.delete();
    end else begin
      // issue before this cycle's completion, so an issue beside its own completion fails
      if (iss_valid && iss_ready) begin
        request_t item;
        logic [4:0] slots [3];
        issues++;
        slots[0] = iss_slot0;
        slots[1] = iss_slot1;
        slots[2] = iss_slot2;
        for (int i = 0; i < 3; i++) begin
          if (shadow[slots[i]][iss_quad] != 2) begin
            fail($sformatf("issue of tag %h quad %0d with slot %0d not warped", iss_tag, iss_quad, slots[i]));
          end
        end
        if (accepted.size() == 0) begin
          fail("issue without a request");
        end else begin
          item = accepted.pop_front();
          if (cycle - accepted_cycle[0] < min_latency) begin
            min_latency = cycle - accepted_cycle[0];
          end
          void'(accepted_cycle.pop_front());
          if (item !== {iss_tid, iss_quad, iss_slot2, iss_slot1, iss_slot0, iss_cull, iss_tag, iss_last}) begin
            fail($sformatf("issue tag %h quad %0d out of order, expected tag %h quad %0d", iss_tag, iss_quad, item.tag, item.quad));
          end
          for (int i = 0; i < 3; i++) begin
            use_count[slots[i]]--;
          end
        end
      end

      if (wdone_valid) begin
        shadow[wdone_slot][wdone_quad] = 2;
      end

      if (wreq_valid) begin
        int  due;
        logic needed;
        warps++;
        if (shadow[wreq_slot][wreq_quad] != 0) begin
          fail($sformatf("second warp of slot %0d quad %0d in state %0d", wreq_slot, wreq_quad, shadow[wreq_slot][wreq_quad]));
        end
        needed = 1'b0;
        foreach (accepted[k]) begin
          if (accepted[k].quad == wreq_quad
              && (accepted[k].slots[4:0] == wreq_slot || accepted[k].slots[9:5] == wreq_slot || accepted[k].slots[14:10] == wreq_slot)) begin
            needed = 1'b1;
          end
        end
        if (!needed) begin
          fail($sformatf("warp of slot %0d quad %0d that no waiting request needs", wreq_slot, wreq_quad));
        end
        shadow[wreq_slot][wreq_quad] = 1;
        due = cycle + 1 + $urandom_range(warp_delay_max);
        warp_due.push_back(due);
        warp_entry.push_back({wreq_quad, wreq_slot});
      end

      wdone_valid <= 1'b0;
      foreach (warp_due[k]) begin
        if (warp_due[k] <= cycle) begin
          wdone_valid <= 1'b1;
          {wdone_quad, wdone_slot} <= warp_entry[k];
          warp_due.delete(k);
          warp_entry.delete(k);
          break;
        end
      end

      iss_ready <= ($urandom_range(99) < iss_ready_percent);
    end
  end

  // requests taken by the scoreboard
  always @(posedge clk) begin
    if (!rst) begin
      if (rq_valid && rq_ready) begin
        logic [4:0] slots [3];
        requests++;
        accepted.push_back({rq_tid, rq_quad, rq_slot2, rq_slot1, rq_slot0, rq_cull, rq_tag, rq_last});
        accepted_cycle.push_back(cycle);
        slots[0] = rq_slot0;
        slots[1] = rq_slot1;
        slots[2] = rq_slot2;
        for (int i = 0; i < 3; i++) begin
          use_count[slots[i]]++;
        end
      end
      if (inv_all) begin
        for (int s = 0; s < 32; s++) begin
          for (int q = 0; q < 4; q++) begin
            shadow[s][q] = 0;
          end
        end
      end else if (inv_valid) begin
        for (int q = 0; q < 4; q++) begin
          shadow[inv_slot][q] = 0;
        end
      end
      if (accepted.size() > max_depth) begin
        max_depth = accepted.size();
      end
    end
  end

  // state array as the bench reads it
  logic [1:0] rtl_state [32][4];

  for (genvar q = 0; q < 4; q++) begin : g_peek
    always_comb begin
      for (int s = 0; s < 32; s++) begin
        rtl_state[s][q] = u_sb.g_quad[q].state_q[s];
      end
    end
  end

  // properties
  assert property (@(posedge clk) disable iff (rst) u_sb.wreq_count_q <= 5'(WREQ_DEPTH))
    else fail("warp-request queue overflow");
  assert property (@(posedge clk) disable iff (rst) rq_valid && !rq_ready |=> rq_valid && $stable({rq_slot0, rq_slot1, rq_slot2, rq_quad, rq_tag}))
    else fail("bench changed a waiting request");
  assert property (@(posedge clk) disable iff (rst) iss_valid && !iss_ready |=> iss_valid && $stable({iss_tid, iss_quad, iss_slot0, iss_slot1, iss_slot2, iss_tag}))
    else fail("issue changed before it was taken");
  assert property (@(posedge clk) disable iff (rst) accepted.size() <= LOOKAHEAD)
    else fail("more than LOOKAHEAD triangle-quadrants between request and issue");

  // request driver, every task starts and ends at a falling edge
  logic [15:0] next_tag = 16'h2000;
  logic [4:0]  next_tid = 5'd0;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic request(input logic [4:0] s0, input logic [4:0] s1, input logic [4:0] s2, input logic [1:0] quad, input logic last);
    rq_valid = 1'b1;
    rq_slot0 = s0;
    rq_slot1 = s1;
    rq_slot2 = s2;
    rq_quad  = quad;
    rq_last  = last;
    rq_tid   = next_tid;
    rq_tag   = next_tag;
    rq_cull  = 2'(next_tag);
    while (!rq_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    rq_valid = 1'b0;
    if (last) begin
      next_tag++;
      next_tid = (next_tid == 5'(N_TRI - 1)) ? 5'd0 : next_tid + 5'd1;
    end
  endtask

  task automatic triangle(input logic [4:0] s0, input logic [4:0] s1, input logic [4:0] s2, input logic [3:0] mask);
    for (int q = 0; q < 4; q++) begin
      if (mask[q]) begin
        request(s0, s1, s2, 2'(q), (mask >> (q + 1)) == 4'd0);
      end
    end
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (accepted.size() != 0 || warp_due.size() != 0 || !sb_idle) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d requests waiting, %0d warps out", accepted.size(), warp_due.size()));
        return;
      end
    end
    cycles(2);
  endtask

  // a slot no waiting request names gets a new vertex
  task automatic invalidate_free_slot(input int range);
    logic [4:0] slot;
    slot = 5'($urandom_range(range - 1));
    if (use_count[slot] == 0 && !(rq_valid && (rq_slot0 == slot || rq_slot1 == slot || rq_slot2 == slot))) begin
      inv_valid = 1'b1;
      inv_slot  = slot;
      cycles(1);
      inv_valid = 1'b0;
    end
  endtask

  task automatic invalidate_all();
    drain(2000);
    inv_all = 1'b1;
    cycles(1);
    inv_all = 1'b0;
  endtask

  task automatic random_triangles(input int count, input int range);
    for (int i = 0; i < count; i++) begin
      logic [3:0] mask;
      mask = 4'($urandom_range(15));
      if (mask == 4'd0) begin
        mask = 4'b1000;
      end
      triangle(5'($urandom_range(range - 1)), 5'($urandom_range(range - 1)), 5'($urandom_range(range - 1)), mask);
      if ($urandom_range(4) == 0) begin
        invalidate_free_slot(range);
      end
      if ($urandom_range(5) == 0) begin
        cycles($urandom_range(6));
      end
    end
  endtask

  // a strip with one new vertex per triangle, slots reused round the buffer
  task automatic strip(input int count);
    for (int i = 0; i < count; i++) begin
      logic [4:0] newest;
      newest = 5'((i + 2) % 32);
      if (use_count[newest] == 0) begin
        inv_valid = 1'b1;
        inv_slot  = newest;
      end
      cycles(1);
      inv_valid = 1'b0;
      triangle(5'(i % 32), 5'((i + 1) % 32), newest, 4'b0001 << (i / 16 % 4));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rq_valid  = 1'b0;
    inv_valid = 1'b0;
    inv_all   = 1'b0;
    for (int s = 0; s < 32; s++) begin
      use_count[s] = 0;
      for (int q = 0; q < 4; q++) begin
        shadow[s][q] = 0;
      end
    end
    rst = 1'b1;
    cycles(8);
    rst = 1'b0;
    cycles(1);

    // stream start: three empty slots in all four quadrants, then new slots at full rate
    iss_ready_percent = 100;
    triangle(5'd0, 5'd1, 5'd2, 4'b1111);
    triangle(5'd3, 5'd4, 5'd5, 4'b1111);
    triangle(5'd6, 5'd7, 5'd8, 4'b1111);
    triangle(5'd9, 5'd9, 5'd9, 4'b1111);
    triangle(5'd10, 5'd11, 5'd10, 4'b1111);
    drain(2000);

    // warped entries, idle queues
    min_latency = 1000;
    triangle(5'd0, 5'd1, 5'd2, 4'b0001);
    drain(2000);
    $display("request to issue with warped entries: %0d cycles", min_latency);

    iss_ready_percent = 60;
    random_triangles(3000, 6);
    drain(2000);
    invalidate_all();

    random_triangles(3000, 32);
    drain(2000);
    invalidate_all();

    warp_delay_max    = 4;
    iss_ready_percent = 100;
    strip(400);
    drain(2000);
    invalidate_all();

    warp_delay_max    = 60;
    iss_ready_percent = 30;
    random_triangles(2000, 12);
    drain(5000);

    // everything idle: the bench's view must match the state array
    for (int s = 0; s < 32; s++) begin
      for (int q = 0; q < 4; q++) begin
        if (rtl_state[s][q] != 2'(shadow[s][q])) begin
          fail($sformatf("slot %0d quad %0d state %0d, bench %0d", s, q, rtl_state[s][q], shadow[s][q]));
        end
      end
    end

    $display("scoreboard: %0d requests, %0d issues, %0d warps, look-ahead maximum %0d, shortest request to issue %0d cycles",
             requests, issues, warps, max_depth, min_latency);
    if (requests != issues) begin
      fail("requests lost");
    end
    if (errors != 0) begin
      $display("FAIL ctrl_scoreboard: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS ctrl_scoreboard");
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL ctrl_scoreboard: timeout");
    $fatal(1);
  end

endmodule
