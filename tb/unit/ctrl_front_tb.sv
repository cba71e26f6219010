module ctrl_front_tb;
  import tsu_pkg::*;

  localparam logic [31:0] F_ZERO     = 32'h0000_0000;
  localparam logic [31:0] F_ONE      = 32'h3F80_0000;
  localparam logic [31:0] F_TWO      = 32'h4000_0000;
  localparam logic [31:0] F_HALF     = 32'h3F00_0000;
  localparam logic [31:0] F_QUARTER  = 32'h3E80_0000;
  localparam logic [31:0] F_MINUS_1  = 32'hBF80_0000;
  localparam logic [31:0] F_INF      = 32'h7F80_0000;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic         vtx_valid;
  logic         vtx_ready;
  logic [4:0]   vtx_slot;
  logic [127:0] vtx_pos;
  logic         tri_valid;
  logic         tri_ready;
  logic [4:0]   tri_slot0;
  logic [4:0]   tri_slot1;
  logic [4:0]   tri_slot2;
  logic [15:0]  tri_tag;
  logic [1:0]   tri_cull;
  logic         ret_valid;
  logic         ret_ready;
  logic [15:0]  ret_tag;

  // between units
  logic         vw_valid;
  logic [4:0]   vw_slot;
  logic [127:0] vw_pos;
  logic         tq_valid;
  logic [4:0]   tq_slot0;
  logic [4:0]   tq_slot1;
  logic [4:0]   tq_slot2;
  logic [15:0]  tq_tag;
  logic [1:0]   tq_cull;
  logic         tq_ready;
  logic [31:0]  slot_in_use;
  logic         cfg_block;
  logic         queue_empty;
  logic [127:0] vb_rd_data;
  logic [31:0]  cfg_cx;
  logic [31:0]  cfg_cy;
  logic         sweep_start;
  logic         sweep_busy;
  logic [127:0] side_bits;
  logic [31:0]  slot_loaded;
  logic [31:0]  class_pending;
  logic         class_busy;
  logic [4:0]   inflight;
  logic         seq_idle;
  logic         rq_valid;
  logic [4:0]   rq_tid;
  logic [1:0]   rq_quad;
  logic [4:0]   rq_slot0;
  logic [4:0]   rq_slot1;
  logic [4:0]   rq_slot2;
  logic [1:0]   rq_cull;
  logic [15:0]  rq_tag;
  logic         rq_last;
  logic         rq_ready;
  logic         done_valid;
  logic [4:0]   done_tid;
  logic         cnt_tri_pulse;
  logic         cnt_unwritten_pulse;

  tsu_input_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_slot    (vtx_slot),
    .vtx_pos     (vtx_pos),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_slot0   (tri_slot0),
    .tri_slot1   (tri_slot1),
    .tri_slot2   (tri_slot2),
    .tri_tag     (tri_tag),
    .tri_cull    (tri_cull),
    .vw_valid    (vw_valid),
    .vw_slot     (vw_slot),
    .vw_pos      (vw_pos),
    .tq_valid    (tq_valid),
    .tq_slot0    (tq_slot0),
    .tq_slot1    (tq_slot1),
    .tq_slot2    (tq_slot2),
    .tq_tag      (tq_tag),
    .tq_cull     (tq_cull),
    .tq_ready    (tq_ready),
    .slot_in_use (slot_in_use),
    .cfg_block   (cfg_block),
    .queue_empty (queue_empty)
  );

  tsu_vertex_buffer u_vb (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .vw_valid      (vw_valid),
    .vw_slot       (vw_slot),
    .vw_pos        (vw_pos),
    .vb_rd_en      (1'b0),
    .vb_rd_slot    (5'd0),
    .vb_rd_data    (vb_rd_data),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .side_bits     (side_bits),
    .slot_loaded   (slot_loaded),
    .class_pending (class_pending),
    .class_busy    (class_busy)
  );

  tsu_quadrant_sequencer u_seq (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .tq_valid            (tq_valid),
    .tq_slot0            (tq_slot0),
    .tq_slot1            (tq_slot1),
    .tq_slot2            (tq_slot2),
    .tq_tag              (tq_tag),
    .tq_cull             (tq_cull),
    .tq_ready            (tq_ready),
    .side_bits           (side_bits),
    .slot_loaded         (slot_loaded),
    .class_pending       (class_pending),
    .slot_in_use         (slot_in_use),
    .inflight            (inflight),
    .seq_idle            (seq_idle),
    .rq_valid            (rq_valid),
    .rq_tid              (rq_tid),
    .rq_quad             (rq_quad),
    .rq_slot0            (rq_slot0),
    .rq_slot1            (rq_slot1),
    .rq_slot2            (rq_slot2),
    .rq_cull             (rq_cull),
    .rq_tag              (rq_tag),
    .rq_last             (rq_last),
    .rq_ready            (rq_ready),
    .done_valid          (done_valid),
    .done_tid            (done_tid),
    .ret_valid           (ret_valid),
    .ret_tag             (ret_tag),
    .ret_ready           (ret_ready),
    .cnt_tri_pulse       (cnt_tri_pulse),
    .cnt_unwritten_pulse (cnt_unwritten_pulse)
  );

  // normal or zero FP32 to real
  function automatic real to_real(input logic [31:0] f);
    if (f[30:23] == 8'h00) begin
      return 0.0;
    end
    return $bitstoreal({f[31], (f[30] ? 4'b1000 : 4'b0111), f[29:23], f[22:0], 29'd0});
  endfunction

  // reference side bits, exact for the values this bench uses
  function automatic logic [3:0] ref_side(input logic [127:0] pos, input logic [31:0] cx, input logic [31:0] cy);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    real         dx;
    real         dy;
    logic [3:0]  side;
    x = pos[31:0];
    y = pos[63:32];
    z = pos[95:64];
    w = pos[127:96];
    if (w[31] || w[30:23] == 8'h00 || x[30:23] == 8'hFF || y[30:23] == 8'hFF || z[30:23] == 8'hFF || w[30:23] == 8'hFF) begin
      return 4'b1111;
    end
    dx = to_real(x) - to_real(cx) * to_real(w);
    dy = to_real(y) - to_real(cy) * to_real(w);
    side[0] = dx <= 0.0;
    side[1] = dx >= 0.0;
    side[2] = dy <= 0.0;
    side[3] = dy >= 0.0;
    return side;
  endfunction

  function automatic logic [3:0] ref_cover(input logic [3:0] merged);
    logic [3:0] covered;
    covered[0] = merged[0] & merged[2];
    covered[1] = merged[1] & merged[2];
    covered[2] = merged[0] & merged[3];
    covered[3] = merged[1] & merged[3];
    return covered;
  endfunction

  function automatic logic [31:0] pick_coordinate(input int index);
    case (index % 7)
      0:       return 32'hC000_0000;
      1:       return 32'hBF00_0000;
      2:       return F_HALF;
      3:       return 32'h3FC0_0000;
      4:       return 32'h4040_0000;
      5:       return F_ZERO;
      default: return 32'hBFC0_0000;
    endcase
  endfunction

  function automatic logic [127:0] make_pos(input logic [31:0] x, input logic [31:0] y, input logic [31:0] w);
    return {w, F_HALF, y, x};
  endfunction

  // reference state in acceptance order
  logic [127:0] ref_pos [32];
  logic [31:0]  ref_loaded;

  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  quad;
    logic        last;
    logic [14:0] slots;
    logic [1:0]  cull;
  } emission_t;

  emission_t   expected_emissions [$];
  logic [15:0] expected_credits [$];
  logic [14:0] flight_slots [$];
  int          expected_unwritten = 0;
  int          seen_unwritten = 0;
  int          seen_tri = 0;
  int          accepted_tri = 0;
  int          errors = 0;
  int          emissions = 0;
  int          credits = 0;
  int          max_inflight = 0;
  int          leave_cycle [logic [15:0]];
  int          class_latency_min = 1000;
  logic        report_latency = 1'b0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // acceptance at the ports, write first
  always @(posedge clk) begin
    if (!rst && vtx_valid && vtx_ready) begin
      ref_pos[vtx_slot]    = vtx_pos;
      ref_loaded[vtx_slot] = 1'b1;
    end
    if (!rst && tri_valid && tri_ready) begin
      logic [3:0] merged;
      logic [3:0] covered;
      logic [4:0] slots [3];
      slots[0] = tri_slot0;
      slots[1] = tri_slot1;
      slots[2] = tri_slot2;
      accepted_tri++;
      expected_credits.push_back(tri_tag);
      if (!(ref_loaded[tri_slot0] && ref_loaded[tri_slot1] && ref_loaded[tri_slot2])) begin
        expected_unwritten++;
      end else begin
        merged = 4'd0;
        for (int i = 0; i < 3; i++) begin
          merged |= ref_side(ref_pos[slots[i]], cfg_cx, cfg_cy);
        end
        covered = ref_cover(merged);
        for (int q = 0; q < 4; q++) begin
          if (covered[q]) begin
            emission_t item;
            item.tag   = tri_tag;
            item.quad  = 2'(q);
            item.last  = (covered >> (q + 1)) == 4'd0;
            item.slots = {tri_slot2, tri_slot1, tri_slot0};
            item.cull  = tri_cull;
            expected_emissions.push_back(item);
          end
        end
      end
    end
  end

  // slot use seen by the bench, from the queue handshake to the credit handshake
  int          use_count [32];
  logic [31:0] use_vector;
  logic        release_pending;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      use_vector[s] = use_count[s] != 0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 32; s++) begin
        use_count[s] = 0;
      end
      flight_slots.delete();
      release_pending = 1'b0;
    end else begin
      if (vw_valid && use_vector[vw_slot]) begin
        fail($sformatf("vertex write landed in slot %0d while a triangle holds it", vw_slot));
      end
      if (slot_in_use !== use_vector) begin
        fail($sformatf("slot_in_use %h, expected %h", slot_in_use, use_vector));
      end
      // the sequencer releases a triangle's slots in the cycle after its credit handshake
      if (release_pending) begin
        logic [14:0] slots;
        logic [31:0] hit;
        slots = flight_slots.pop_front();
        hit = (32'd1 << slots[4:0]) | (32'd1 << slots[9:5]) | (32'd1 << slots[14:10]);
        for (int s = 0; s < 32; s++) begin
          if (hit[s]) begin
            use_count[s]--;
          end
        end
      end
      if (tq_valid && tq_ready) begin
        logic [31:0] hit;
        hit = (32'd1 << tq_slot0) | (32'd1 << tq_slot1) | (32'd1 << tq_slot2);
        for (int s = 0; s < 32; s++) begin
          if (hit[s]) begin
            use_count[s]++;
          end
        end
        flight_slots.push_back({tq_slot2, tq_slot1, tq_slot0});
        leave_cycle[tq_tag] = cycle;
      end
      release_pending = ret_valid && ret_ready;
    end
  end

  // plane-setup stand-in: takes emissions, reports each triangle's end after a random delay
  int   rq_ready_percent = 70;
  int   done_delay_max = 12;
  logic done_hold = 1'b0;
  int   done_time [$];
  logic [4:0] done_ids [$];
  int   last_due = 0;

  always @(posedge clk) begin
    if (rst) begin
      rq_ready   <= 1'b0;
      done_valid <= 1'b0;
      done_time.delete();
      done_ids.delete();
    end else begin
      if (rq_valid && rq_ready) begin
        emission_t item;
        emissions++;
        if (leave_cycle.exists(rq_tag)) begin
          if (cycle - leave_cycle[rq_tag] < class_latency_min) begin
            class_latency_min = cycle - leave_cycle[rq_tag];
          end
          if (report_latency) begin
            $display("queue to first emission of tag %h: %0d cycles", rq_tag, cycle - leave_cycle[rq_tag]);
          end
          leave_cycle.delete(rq_tag);
        end
        if (expected_emissions.size() == 0) begin
          fail($sformatf("unexpected emission tag %h quad %0d", rq_tag, rq_quad));
        end else begin
          item = expected_emissions.pop_front();
          if (item.tag !== rq_tag || item.quad !== rq_quad || item.last !== rq_last
              || item.slots !== {rq_slot2, rq_slot1, rq_slot0} || item.cull !== rq_cull) begin
            fail($sformatf("emission tag %h quad %0d last %0d, expected tag %h quad %0d last %0d",
                           rq_tag, rq_quad, rq_last, item.tag, item.quad, item.last));
          end
        end
        if (rq_last) begin
          int due;
          due = cycle + 1 + $urandom_range(done_delay_max);
          if (due <= last_due) begin
            due = last_due + 1;
          end
          last_due = due;
          done_time.push_back(due);
          done_ids.push_back(rq_tid);
        end
      end
      rq_ready   <= ($urandom_range(99) < rq_ready_percent);
      done_valid <= 1'b0;
      if (!done_hold && done_time.size() != 0 && done_time[0] <= cycle) begin
        void'(done_time.pop_front());
        done_valid <= 1'b1;
        done_tid   <= done_ids.pop_front();
      end
    end
  end

  // credits
  int ret_ready_percent = 70;

  always @(posedge clk) begin
    if (rst) begin
      ret_ready <= 1'b0;
    end else begin
      if (ret_valid && ret_ready) begin
        credits++;
        if (expected_credits.size() == 0) begin
          fail($sformatf("unexpected credit %h", ret_tag));
        end else begin
          logic [15:0] tag;
          tag = expected_credits.pop_front();
          if (tag !== ret_tag) begin
            fail($sformatf("credit %h, expected %h", ret_tag, tag));
          end
        end
      end
      ret_ready <= ($urandom_range(99) < ret_ready_percent);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (cnt_unwritten_pulse) begin
        seen_unwritten++;
      end
      if (cnt_tri_pulse) begin
        seen_tri++;
      end
      if (inflight > max_inflight) begin
        max_inflight = inflight;
      end
    end
  end

  // protocol properties
  property stable_until_taken(logic valid, logic ready, logic [63:0] payload);
    @(posedge clk) disable iff (rst) valid && !ready |=> valid && $stable(payload);
  endproperty

  assert property (stable_until_taken(rq_valid, rq_ready, {rq_tid, rq_quad, rq_slot0, rq_slot1, rq_slot2, rq_tag, rq_cull, rq_last}))
    else fail("rq changed before it was taken");
  assert property (stable_until_taken(ret_valid, ret_ready, ret_tag))
    else fail("credit changed before it was taken");
  assert property (@(posedge clk) rst |-> !vtx_ready && !tri_ready)
    else fail("port ready during reset");
  assert property (@(posedge clk) disable iff (rst) inflight <= 5'(N_TRI))
    else fail("more than N_TRI triangles in flight");
  assert property (@(posedge clk) disable iff (rst) inflight == 5'(N_TRI) |-> !tq_ready)
    else fail("tq_ready high at the in-flight limit");
  assert property (@(posedge clk) disable iff (rst) cfg_block |=> !vtx_ready)
    else fail("ready while configuration blocks");

  // upstream driver, every task starts and ends at a falling edge
  task automatic idle_ports();
    vtx_valid = 1'b0;
    tri_valid = 1'b0;
  endtask

  task automatic send(input logic has_vtx, input logic [4:0] vslot, input logic [127:0] pos,
                      input logic has_tri, input logic [14:0] slots, input logic [15:0] tag, input logic [1:0] cull);
    vtx_valid = has_vtx;
    vtx_slot  = vslot;
    vtx_pos   = pos;
    tri_valid = has_tri;
    {tri_slot2, tri_slot1, tri_slot0} = slots;
    tri_tag   = tag;
    tri_cull  = cull;
    while (!vtx_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    idle_ports();
  endtask

  task automatic write(input logic [4:0] vslot, input logic [127:0] pos);
    send(1'b1, vslot, pos, 1'b0, 15'd0, 16'd0, 2'd0);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  logic [15:0] next_tag = 16'h1000;

  task automatic triangle(input logic [4:0] s0, input logic [4:0] s1, input logic [4:0] s2);
    send(1'b0, 5'd0, 128'd0, 1'b1, {s2, s1, s0}, next_tag, 2'(next_tag));
    next_tag++;
  endtask

  task automatic write_and_triangle(input logic [4:0] vslot, input logic [127:0] pos,
                                    input logic [4:0] s0, input logic [4:0] s1, input logic [4:0] s2);
    send(1'b1, vslot, pos, 1'b1, {s2, s1, s0}, next_tag, 2'(next_tag));
    next_tag++;
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (expected_credits.size() != 0 || inflight != 0 || !queue_empty) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d credits outstanding, %0d in flight", expected_credits.size(), inflight));
        return;
      end
    end
  endtask

  task automatic configure_center(input logic [31:0] cx, input logic [31:0] cy);
    cfg_block = 1'b1;
    cycles(2);
    while (!queue_empty || inflight != 0 || class_busy) begin
      cycles(1);
    end
    cfg_cx      = cx;
    cfg_cy      = cy;
    sweep_start = 1'b1;
    cycles(1);
    sweep_start = 1'b0;
    cycles(1);
    while (sweep_busy) begin
      cycles(1);
    end
    cfg_block = 1'b0;
    cycles(1);
  endtask

  // slots 0..3: positive x and y; 4..7: negative; slot 8 spans zero
  logic [127:0] quad0_pos;
  logic [127:0] quad3_pos;
  logic [127:0] bad_pos;

  initial begin
    quad0_pos = make_pos(32'hBF80_0000, 32'hBF80_0000, F_ONE);
    quad3_pos = make_pos(F_ONE, F_ONE, F_ONE);
    bad_pos   = make_pos(F_ONE, F_ONE, F_MINUS_1);
  end

  // every state a slot can be in when a write and a triangle naming it arrive together
  task automatic same_cycle_cases();
    // unloaded slot
    write_and_triangle(5'd20, quad3_pos, 5'd20, 5'd20, 5'd20);
    // loaded and idle
    write(5'd21, quad0_pos);
    cycles(12);
    write_and_triangle(5'd21, quad3_pos, 5'd21, 5'd21, 5'd21);
    // write still in the class pipeline
    write(5'd22, quad0_pos);
    write_and_triangle(5'd22, quad3_pos, 5'd22, 5'd22, 5'd22);
    // held by an older triangle that plane setup has not finished
    write(5'd23, quad0_pos);
    done_hold = 1'b1;
    triangle(5'd23, 5'd23, 5'd23);
    cycles(10);
    write_and_triangle(5'd23, quad3_pos, 5'd23, 5'd23, 5'd23);
    cycles(10);
    done_hold = 1'b0;
    wait_drained(400);
    // held and with its own write still pending
    done_hold = 1'b1;
    write_and_triangle(5'd24, quad0_pos, 5'd24, 5'd24, 5'd24);
    write_and_triangle(5'd24, quad3_pos, 5'd24, 5'd24, 5'd24);
    cycles(10);
    done_hold = 1'b0;
    wait_drained(400);
  endtask

  // two quick writes to one free slot, then a triangle
  task automatic double_write_case();
    write(5'd25, quad0_pos);
    write(5'd25, quad3_pos);
    triangle(5'd25, 5'd25, 5'd25);
    write(5'd26, quad3_pos);
    write(5'd26, quad0_pos);
    triangle(5'd26, 5'd26, 5'd26);
    write(5'd27, quad0_pos);
    write_and_triangle(5'd27, quad3_pos, 5'd27, 5'd27, 5'd27);
    wait_drained(400);
  endtask

  // fill the triangle table while plane setup holds every end report
  task automatic limit_case();
    write(5'd28, quad0_pos);
    done_hold = 1'b1;
    fork
      begin
        for (int i = 0; i < N_TRI + 4; i++) begin
          triangle(5'd28, 5'd28, 5'd28);
        end
      end
    join_none
    cycles(100);
    if (inflight != 5'(N_TRI) || tri_ready) begin
      fail($sformatf("in-flight count %0d and tri_ready %0d at the limit", inflight, tri_ready));
    end
    done_hold = 1'b0;
    wait fork;
    wait_drained(1000);
  endtask

  // random traffic over a few slots, writes sent at once even into slots in use
  task automatic random_traffic(input int count, input int slots);
    for (int i = 0; i < count; i++) begin
      int kind;
      logic [127:0] pos;
      logic [4:0]   s [3];
      kind = $urandom_range(9);
      pos  = make_pos(pick_coordinate($urandom_range(100)), pick_coordinate($urandom_range(100)),
                      ($urandom_range(20) == 0) ? F_INF : (($urandom_range(1) != 0) ? F_TWO : F_ONE));
      for (int k = 0; k < 3; k++) begin
        s[k] = 5'($urandom_range(slots - 1));
      end
      if (kind < 3) begin
        write(s[0], pos);
      end else if (kind < 5) begin
        write_and_triangle(s[0], pos, s[0], s[1], s[2]);
      end else begin
        triangle(s[0], s[1], s[2]);
      end
      if ($urandom_range(3) == 0) begin
        cycles($urandom_range(3));
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ref_loaded  = '0;
    cfg_block   = 1'b0;
    cfg_cx      = F_ZERO;
    cfg_cy      = F_ZERO;
    sweep_start = 1'b0;
    idle_ports();
    rst = 1'b1;
    cycles(8);
    rst = 1'b0;
    cycles(1);

    // first triangles name unwritten slots
    triangle(5'd0, 5'd1, 5'd2);
    write(5'd0, quad3_pos);
    write(5'd1, make_pos(32'hBF80_0000, F_ONE, F_ONE));
    write(5'd2, bad_pos);
    triangle(5'd0, 5'd1, 5'd2);
    triangle(5'd0, 5'd1, 5'd3);
    wait_drained(400);

    // latency with a loaded slot and with a write in the same entry
    rq_ready_percent = 100;
    report_latency   = 1'b1;
    write(5'd29, quad3_pos);
    cycles(12);
    triangle(5'd29, 5'd29, 5'd29);
    cycles(12);
    write_and_triangle(5'd30, quad3_pos, 5'd30, 5'd30, 5'd30);
    wait_drained(400);
    report_latency   = 1'b0;
    rq_ready_percent = 70;

    $display("cycle %0d: %s", cycle, "same_cycle_cases");
    same_cycle_cases();
    $display("cycle %0d: %s", cycle, "double_write_case");
    double_write_case();
    $display("cycle %0d: %s", cycle, "limit_case");
    limit_case();

    random_traffic(600, 6);
    wait_drained(4000);

    // new lens center, loaded slots are swept
    configure_center(F_QUARTER, 32'hBF40_0000);
    triangle(5'd0, 5'd1, 5'd2);
    triangle(5'd25, 5'd26, 5'd27);
    random_traffic(600, 32);
    wait_drained(4000);

    // slow consumers
    rq_ready_percent  = 20;
    ret_ready_percent = 15;
    done_delay_max    = 40;
    random_traffic(400, 4);
    wait_drained(20000);

    // core reset in mid-traffic, then slots reused
    fork
      random_traffic(50, 8);
    join_none
    cycles(30);
    rst = 1'b1;
    cycles(8);
    disable fork;
    idle_ports();
    rst = 1'b0;
    ref_loaded = '0;
    expected_emissions.delete();
    expected_credits.delete();
    expected_unwritten = 0;
    seen_unwritten = 0;
    rq_ready_percent  = 70;
    ret_ready_percent = 70;
    done_delay_max    = 12;
    triangle(5'd3, 5'd4, 5'd5);
    random_traffic(300, 8);
    wait_drained(4000);

    if (expected_emissions.size() != 0) begin
      fail($sformatf("%0d emissions never came", expected_emissions.size()));
    end
    if (seen_unwritten != expected_unwritten) begin
      fail($sformatf("unwritten count %0d, expected %0d", seen_unwritten, expected_unwritten));
    end
    if (max_inflight != N_TRI) begin
      fail($sformatf("in-flight maximum %0d, expected %0d", max_inflight, N_TRI));
    end
    $display("front: %0d triangles, %0d emissions, %0d credits, in-flight maximum %0d, shortest queue to first emission %0d cycles",
             accepted_tri, emissions, credits, max_inflight, class_latency_min);
    if (errors != 0) begin
      $display("FAIL ctrl_front: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS ctrl_front");
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL ctrl_front: timeout");
    $fatal(1);
  end

endmodule
