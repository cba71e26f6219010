module tsu_quadrant_sequencer
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tq_valid,
  input  logic [4:0]   tq_slot0,
  input  logic [4:0]   tq_slot1,
  input  logic [4:0]   tq_slot2,
  input  logic [15:0]  tq_tag,
  input  logic [1:0]   tq_cull,
  output logic         tq_ready,

  input  logic [127:0] side_bits,
  input  logic [31:0]  slot_loaded,
  input  logic [31:0]  class_pending,

  output logic [31:0]  slot_in_use,
  output logic [4:0]   inflight,
  output logic         seq_idle,

  output logic         rq_valid,
  output logic [4:0]   rq_tid,
  output logic [1:0]   rq_quad,
  output logic [4:0]   rq_slot0,
  output logic [4:0]   rq_slot1,
  output logic [4:0]   rq_slot2,
  output logic [1:0]   rq_cull,
  output logic [15:0]  rq_tag,
  output logic         rq_last,
  input  logic         rq_ready,

  input  logic         done_valid,
  input  logic [4:0]   done_tid,

  output logic         ret_valid,
  output logic [15:0]  ret_tag,
  input  logic         ret_ready,

  output logic         cnt_tri_pulse,
  output logic         cnt_unwritten_pulse
);

  localparam int ENTRY_BITS = 2 + 16 + 3 * 5;

  function automatic logic [4:0] next_index(input logic [4:0] index);
    return (index == 5'(N_TRI - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  function automatic logic [31:0] slot_mask(input logic [14:0] slots);
    return (32'd1 << slots[4:0]) | (32'd1 << slots[9:5]) | (32'd1 << slots[14:10]);
  endfunction

  // handshakes
  logic full_q;
  logic tq_fire;
  logic rq_fire;
  logic ret_valid_q;
  logic ret_fire;

  assign tq_ready = ~full_q;
  assign tq_fire  = tq_valid & ~full_q;
  assign rq_fire  = rq_valid & rq_ready;
  assign ret_fire = ret_valid_q & ret_ready;

  // triangle table, in order from allocation to credit
  logic [4:0]            alloc_ptr_q;
  logic [4:0]            class_ptr_q;
  logic [4:0]            head_ptr_q;
  logic [4:0]            inflight_q;
  logic [4:0]            waiting_q;
  logic [N_TRI-1:0]      done_q;
  logic [ENTRY_BITS-1:0] entry_q [N_TRI];

  for (genvar e = 0; e < N_TRI; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] data_q;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (tq_fire & (alloc_ptr_q == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {tq_cull, tq_tag, tq_slot2, tq_slot1, tq_slot0};
    end

    assign entry_q[e] = data_q;
  end

  // classification stage
  logic                  class_valid_q;
  logic [4:0]            class_tid_q;
  logic [ENTRY_BITS-1:0] class_entry_q;
  logic                  class_advance;
  logic                  class_load;

  // loads only into an empty stage, so the classification result never reaches the table pointers
  assign class_load = (waiting_q != 5'd0) & ~class_valid_q;

  logic class_clk;

  tsu_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_load),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  logic [ENTRY_BITS-1:0] class_next;
  logic [31:0]           class_hot0_q;
  logic [31:0]           class_hot1_q;
  logic [31:0]           class_hot2_q;

  assign class_next = entry_q[class_ptr_q];

  // slots are stored one-hot as well, to keep the selects below shallow
  always_ff @(posedge class_clk) begin
    class_entry_q <= class_next;
    class_tid_q   <= class_ptr_q;
    class_hot0_q  <= 32'd1 << class_next[4:0];
    class_hot1_q  <= 32'd1 << class_next[9:5];
    class_hot2_q  <= 32'd1 << class_next[14:10];
  end

  logic [3:0] side0;
  logic [3:0] side1;
  logic [3:0] side2;
  logic [3:0] merged;
  logic [3:0] covered;
  logic       class_wait;
  logic       class_written;

  always_comb begin
    side0 = 4'd0;
    side1 = 4'd0;
    side2 = 4'd0;
    for (int k = 0; k < 32; k++) begin
      side0 |= {4{class_hot0_q[k]}} & side_bits[4*k +: 4];
      side1 |= {4{class_hot1_q[k]}} & side_bits[4*k +: 4];
      side2 |= {4{class_hot2_q[k]}} & side_bits[4*k +: 4];
    end
  end

  assign merged        = side0 | side1 | side2;
  assign class_wait    = |((class_hot0_q | class_hot1_q | class_hot2_q) & class_pending);
  assign class_written = ~|((class_hot0_q | class_hot1_q | class_hot2_q) & ~slot_loaded);

  // quadrant q = {y, x}: bits 0/1 are x low/high, bits 2/3 are y low/high
  assign covered[0] = merged[0] & merged[2];
  assign covered[1] = merged[1] & merged[2];
  assign covered[2] = merged[0] & merged[3];
  assign covered[3] = merged[1] & merged[3];

  logic replay_free;
  logic emit;
  logic unwritten;

  assign replay_free   = ~rq_valid | (rq_fire & rq_last);
  assign class_advance = class_valid_q & ~class_wait & (~class_written | replay_free);
  assign emit          = class_advance & class_written;
  assign unwritten     = class_advance & ~class_written;

  // replay register, quadrants in ascending order
  logic [3:0] remaining_q;
  logic [3:0] pick_from;
  logic [1:0] pick;
  logic [3:0] pick_left;

  assign pick_from = emit ? covered : remaining_q;

  always_comb begin
    if (pick_from[0]) begin
      pick = 2'd0;
    end else if (pick_from[1]) begin
      pick = 2'd1;
    end else if (pick_from[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd3;
    end
  end

  assign pick_left = pick_from & ~(4'b0001 << pick);

  logic replay_clk;

  tsu_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (class_valid_q & replay_free),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  // the payload may load beside a waiting triangle, while rq_valid stays low
  always_ff @(posedge replay_clk) begin
    {rq_cull, rq_tag, rq_slot2, rq_slot1, rq_slot0} <= class_entry_q;
    rq_tid <= class_tid_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid    <= 1'b0;
      rq_quad     <= 2'd0;
      rq_last     <= 1'b0;
      remaining_q <= 4'd0;
    end else if (emit | (rq_fire & ~rq_last)) begin
      rq_valid    <= 1'b1;
      rq_quad     <= pick;
      rq_last     <= pick_left == 4'd0;
      remaining_q <= pick_left;
    end else if (rq_fire) begin
      rq_valid    <= 1'b0;
    end
  end

  // credit output and spare register, filled in order from the table; ret_ready only steers and enables them
  logic [4:0]  fill_ptr_q;
  logic        fill;
  logic [15:0] fill_tag;
  logic [14:0] fill_slots;
  logic        spare_valid_q;
  logic [15:0] spare_tag_q;
  logic [14:0] spare_slots_q;
  logic [15:0] ret_tag_q;
  logic [14:0] ret_slots_q;
  logic        out_load;
  logic        spare_load;

  assign fill       = ~spare_valid_q & done_q[fill_ptr_q];
  assign fill_tag   = entry_q[fill_ptr_q][30:15];
  assign fill_slots = entry_q[fill_ptr_q][14:0];
  assign out_load   = (~ret_valid_q | ret_ready) & (spare_valid_q | fill);
  assign spare_load = fill & ret_valid_q & ~ret_ready;

  logic out_clk;
  logic spare_clk;

  tsu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  tsu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      ret_tag_q   <= 16'd0;
      ret_slots_q <= 15'd0;
    end else begin
      ret_tag_q   <= spare_valid_q ? spare_tag_q : fill_tag;
      ret_slots_q <= spare_valid_q ? spare_slots_q : fill_slots;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_tag_q   <= fill_tag;
    spare_slots_q <= fill_slots;
  end

  // a credit releases its table entry and slots one cycle after the handshake, keeping ret_ready off the counters
  logic        release_q;
  logic [31:0] release_hot_q;
  logic        release_clk;

  tsu_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (ret_fire),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_hot_q <= slot_mask(ret_slots_q);
  end

  // table pointers and counts
  logic [4:0] inflight_next;
  logic       full_next;
  logic       idle_next;

  assign inflight_next = inflight_q + 5'(tq_fire) - 5'(release_q);
  assign full_next     = ((inflight_q == 5'(N_TRI - 1)) & tq_fire & ~release_q) | (full_q & ~release_q);
  assign idle_next     = ((inflight_q == 5'd0) & ~tq_fire) | ((inflight_q == 5'd1) & release_q & ~tq_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr_q   <= 5'd0;
      class_ptr_q   <= 5'd0;
      head_ptr_q    <= 5'd0;
      inflight_q    <= 5'd0;
      waiting_q     <= 5'd0;
      full_q        <= 1'b0;
      seq_idle      <= 1'b1;
      done_q        <= '0;
      class_valid_q <= 1'b0;
      ret_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
      fill_ptr_q    <= 5'd0;
      release_q     <= 1'b0;
    end else begin
      release_q <= ret_fire;
      if (fill) begin
        fill_ptr_q <= next_index(fill_ptr_q);
      end
      if (tq_fire) begin
        alloc_ptr_q         <= next_index(alloc_ptr_q);
        done_q[alloc_ptr_q] <= 1'b0;
      end
      if (class_load) begin
        class_ptr_q <= next_index(class_ptr_q);
      end
      if (done_valid) begin
        done_q[done_tid] <= 1'b1;
      end
      if (unwritten) begin
        done_q[class_tid_q] <= 1'b1;
      end
      if (release_q) begin
        head_ptr_q         <= next_index(head_ptr_q);
        done_q[head_ptr_q] <= 1'b0;
      end
      if (class_load) begin
        class_valid_q <= 1'b1;
      end
      if (class_advance) begin
        class_valid_q <= 1'b0;
      end
      if (out_load) begin
        ret_valid_q <= 1'b1;
      end else if (ret_fire) begin
        ret_valid_q <= 1'b0;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (ret_fire) begin
        spare_valid_q <= 1'b0;
      end
      waiting_q  <= waiting_q + 5'(tq_fire) - 5'(class_load);
      inflight_q <= inflight_next;
      full_q     <= full_next;
      seq_idle   <= idle_next;
    end
  end

  // per-slot use counts, each triangle once per slot
  logic [31:0] use_add;
  logic [31:0] use_sub;
  logic [31:0][4:0] use_q;
  logic [31:0] in_use_q;
  logic        use_clk;

  assign use_add = tq_fire ? slot_mask({tq_slot2, tq_slot1, tq_slot0}) : 32'd0;
  assign use_sub = {32{release_q}} & release_hot_q;

  tsu_clock_gate u_use_gate (
    .clk         (clk),
    .enable      (tq_fire | release_q | rst),
    .test_enable (scan_en),
    .gated_clk   (use_clk)
  );

  for (genvar s = 0; s < 32; s++) begin : g_use
    logic [4:0] use_next;
    logic       use_one;

    assign use_next = use_q[s] + 5'(use_add[s]) - 5'(use_sub[s]);
    assign use_one  = use_q[s] == 5'd1;

    always_ff @(posedge use_clk) begin
      if (rst) begin
        use_q[s]    <= 5'd0;
        in_use_q[s] <= 1'b0;
      end else begin
        use_q[s]    <= use_next;
        in_use_q[s] <= use_add[s] | (in_use_q[s] & ~(use_sub[s] & use_one));
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_tri_pulse       <= 1'b0;
      cnt_unwritten_pulse <= 1'b0;
    end else begin
      cnt_tri_pulse       <= tq_fire;
      cnt_unwritten_pulse <= unwritten;
    end
  end

  assign slot_in_use = in_use_q;
  assign inflight    = inflight_q;
  assign ret_valid   = ret_valid_q;
  assign ret_tag     = ret_tag_q;

endmodule
