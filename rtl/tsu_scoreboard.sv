module tsu_scoreboard
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rq_valid,
  input  logic [4:0]  rq_tid,
  input  logic [1:0]  rq_quad,
  input  logic [4:0]  rq_slot0,
  input  logic [4:0]  rq_slot1,
  input  logic [4:0]  rq_slot2,
  input  logic [1:0]  rq_cull,
  input  logic [15:0] rq_tag,
  input  logic        rq_last,
  output logic        rq_ready,

  output logic        wreq_valid,
  output logic [4:0]  wreq_slot,
  output logic [1:0]  wreq_quad,

  input  logic        wdone_valid,
  input  logic [4:0]  wdone_slot,
  input  logic [1:0]  wdone_quad,

  input  logic        inv_valid,
  input  logic [4:0]  inv_slot,
  input  logic        inv_all,

  output logic        iss_valid,
  output logic [4:0]  iss_tid,
  output logic [1:0]  iss_quad,
  output logic [4:0]  iss_slot0,
  output logic [4:0]  iss_slot1,
  output logic [4:0]  iss_slot2,
  output logic [1:0]  iss_cull,
  output logic [15:0] iss_tag,
  output logic        iss_last,
  input  logic        iss_ready,

  output logic        sb_idle
);

  localparam int QUEUE_DEPTH = LOOKAHEAD - 1;
  localparam int ENTRY_BITS  = 5 + 2 + 3 * 5 + 2 + 16 + 1;

  function automatic logic [3:0] queue_next(input logic [3:0] index);
    return (index == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // request stage handshake, stalls on registered flags only
  logic wreq_full_q;
  logic queue_full_q;
  logic rq_fire;

  assign rq_ready = ~wreq_full_q & ~queue_full_q;
  assign rq_fire  = rq_valid & ~wreq_full_q & ~queue_full_q;

  // invalidations are applied one cycle late, which is safe because a freed slot is named by no request until its class result
  logic [31:0] inv_hot_q;
  logic        inv_any_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_hot_q <= '0;
      inv_any_q <= 1'b0;
    end else begin
      inv_hot_q <= {32{inv_all}} | ({32{inv_valid}} & (32'd1 << inv_slot));
      inv_any_q <= inv_all | inv_valid;
    end
  end

  // one-hot selects
  logic [31:0] rq_hot0;
  logic [31:0] rq_hot1;
  logic [31:0] rq_hot2;
  logic [31:0] rq_hit;
  logic [31:0] wdone_hot;
  logic [3:0]  rq_quad_hot;
  logic [3:0]  wdone_quad_hot;

  assign rq_hot0        = 32'd1 << rq_slot0;
  assign rq_hot1        = 32'd1 << rq_slot1;
  assign rq_hot2        = 32'd1 << rq_slot2;
  assign rq_hit         = rq_hot0 | rq_hot1 | rq_hot2;
  assign wdone_hot      = {32{wdone_valid}} & (32'd1 << wdone_slot);
  assign rq_quad_hot    = {4{rq_fire}} & (4'd1 << rq_quad);
  assign wdone_quad_hot = 4'd1 << wdone_quad;

  // state per slot and quadrant: 00 empty, 01 pending, 10 valid
  logic [31:0] empty_now [4];
  logic [31:0] valid_q   [4];

  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic             state_clk;
    logic [31:0][1:0] state_q;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | inv_any_q | (wdone_valid & wdone_quad_hot[q]) | rq_quad_hot[q]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    for (genvar s = 0; s < 32; s++) begin : g_slot
      logic [1:0] merged;
      logic       mark;

      // invalidation first, then completion, then the request's mark
      always_comb begin
        if (inv_hot_q[s]) begin
          merged = 2'b00;
        end else if (wdone_hot[s] & wdone_quad_hot[q]) begin
          merged = 2'b10;
        end else begin
          merged = state_q[s];
        end
      end

      assign empty_now[q][s] = merged == 2'b00;
      assign mark            = rq_quad_hot[q] & rq_hit[s] & empty_now[q][s];
      assign valid_q[q][s]   = state_q[s][1];

      always_ff @(posedge state_clk) begin
        if (rst) begin
          state_q[s] <= 2'b00;
        end else if (mark) begin
          state_q[s] <= 2'b01;
        end else begin
          state_q[s] <= merged;
        end
      end
    end
  end

  // warps to request, a repeated slot once
  logic [31:0] rq_empty;
  logic        push0;
  logic        push1;
  logic        push2;

  assign rq_empty = empty_now[rq_quad];
  assign push0    = rq_fire & |(rq_hot0 & rq_empty);
  assign push1    = rq_fire & |(rq_hot1 & rq_empty) & (rq_slot1 != rq_slot0);
  assign push2    = rq_fire & |(rq_hot2 & rq_empty) & (rq_slot2 != rq_slot0) & (rq_slot2 != rq_slot1);

  // warp-request queue, up to three writes and one read per cycle
  logic [4:0]  first_slot;
  logic [4:0]  second_slot;
  logic        write_one;
  logic        write_two;
  logic        write_three;

  assign first_slot  = push0 ? rq_slot0 : (push1 ? rq_slot1 : rq_slot2);
  assign second_slot = (push0 & push1) ? rq_slot1 : rq_slot2;
  assign write_one   = push0 | push1 | push2;
  assign write_two   = (push0 & push1) | (push0 & push2) | (push1 & push2);
  assign write_three = push0 & push1 & push2;

  logic [WREQ_DEPTH-1:0] write_hot_q;
  logic [WREQ_DEPTH-1:0] read_hot_q;
  logic [4:0]            wreq_count_q;
  logic [6:0]            wreq_entry_q [WREQ_DEPTH];

  for (genvar e = 0; e < WREQ_DEPTH; e++) begin : g_wreq
    localparam int E1 = (e + WREQ_DEPTH - 1) % WREQ_DEPTH;
    localparam int E2 = (e + WREQ_DEPTH - 2) % WREQ_DEPTH;

    logic [6:0] data_q;
    logic       load;
    logic [4:0] slot;

    assign load = (write_hot_q[e] & write_one) | (write_hot_q[E1] & write_two) | (write_hot_q[E2] & write_three);
    assign slot = write_hot_q[e] ? first_slot : (write_hot_q[E1] ? second_slot : rq_slot2);

    always_ff @(posedge clk) begin
      if (load) begin
        data_q <= {rq_quad, slot};
      end
    end

    assign wreq_entry_q[e] = data_q;
  end

  logic [6:0] wreq_head;

  always_comb begin
    wreq_head = 7'd0;
    for (int e = 0; e < WREQ_DEPTH; e++) begin
      wreq_head |= {7{read_hot_q[e]}} & wreq_entry_q[e];
    end
  end

  assign wreq_valid = wreq_count_q != 5'd0;
  assign {wreq_quad, wreq_slot} = wreq_head;

  // next count and almost-full chosen from values formed from the flops alone
  logic [4:0] count_minus;
  logic [4:0] count_plus [4];
  logic [4:0] wreq_count_next;
  logic       wreq_full_next;

  assign count_minus = wreq_count_q - 5'(wreq_valid);

  for (genvar k = 0; k < 4; k++) begin : g_count
    assign count_plus[k] = count_minus + 5'(k);
  end

  always_comb begin
    case ({write_three, write_two, write_one})
      3'b111:  wreq_count_next = count_plus[3];
      3'b011:  wreq_count_next = count_plus[2];
      3'b001:  wreq_count_next = count_plus[1];
      default: wreq_count_next = count_plus[0];
    endcase
  end

  assign wreq_full_next = wreq_count_next > 5'(WREQ_DEPTH - 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_hot_q  <= WREQ_DEPTH'(1);
      read_hot_q   <= WREQ_DEPTH'(1);
      wreq_count_q <= 5'd0;
      wreq_full_q  <= 1'b0;
    end else begin
      case ({write_three, write_two, write_one})
        3'b001:  write_hot_q <= {write_hot_q[WREQ_DEPTH-2:0], write_hot_q[WREQ_DEPTH-1]};
        3'b011:  write_hot_q <= {write_hot_q[WREQ_DEPTH-3:0], write_hot_q[WREQ_DEPTH-1:WREQ_DEPTH-2]};
        3'b111:  write_hot_q <= {write_hot_q[WREQ_DEPTH-4:0], write_hot_q[WREQ_DEPTH-1:WREQ_DEPTH-3]};
        default: write_hot_q <= write_hot_q;
      endcase
      if (wreq_valid) begin
        read_hot_q <= {read_hot_q[WREQ_DEPTH-2:0], read_hot_q[WREQ_DEPTH-1]};
      end
      wreq_count_q <= wreq_count_next;
      wreq_full_q  <= wreq_full_next;
    end
  end

  // look-ahead queue
  logic [3:0]            queue_write_q;
  logic [3:0]            queue_read_q;
  logic [3:0]            queue_count_q;
  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] data_q;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rq_fire & (queue_write_q == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {rq_last, rq_tag, rq_cull, rq_slot2, rq_slot1, rq_slot0, rq_quad, rq_tid};
    end

    assign queue_entry[e] = data_q;
  end

  // issue register, checked one cycle after it loads
  logic iss_busy_q;
  logic iss_valid_q;
  logic iss_fire;
  logic iss_load;

  assign iss_fire = iss_valid_q & iss_ready;
  assign iss_load = (queue_count_q != 4'd0) & (~iss_busy_q | iss_fire);

  logic iss_clk;

  tsu_clock_gate u_iss_gate (
    .clk         (clk),
    .enable      (iss_load),
    .test_enable (scan_en),
    .gated_clk   (iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    {iss_last, iss_tag, iss_cull, iss_slot2, iss_slot1, iss_slot0, iss_quad, iss_tid} <= queue_entry[queue_read_q];
  end

  logic [31:0] iss_state;
  logic        iss_ready_state;

  assign iss_state       = valid_q[iss_quad];
  assign iss_ready_state = iss_state[iss_slot0] & iss_state[iss_slot1] & iss_state[iss_slot2];

  logic [3:0] queue_count_next;

  assign queue_count_next = queue_count_q + 4'(rq_fire) - 4'(iss_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 4'd0;
      queue_read_q  <= 4'd0;
      queue_count_q <= 4'd0;
      queue_full_q  <= 1'b0;
      iss_busy_q    <= 1'b0;
      iss_valid_q   <= 1'b0;
      sb_idle       <= 1'b1;
    end else begin
      if (rq_fire) begin
        queue_write_q <= queue_next(queue_write_q);
      end
      if (iss_load) begin
        queue_read_q <= queue_next(queue_read_q);
      end
      queue_count_q <= queue_count_next;
      queue_full_q  <= queue_count_next == 4'(QUEUE_DEPTH);
      if (iss_load) begin
        iss_busy_q  <= 1'b1;
        iss_valid_q <= 1'b0;
      end else if (iss_fire) begin
        iss_busy_q  <= 1'b0;
        iss_valid_q <= 1'b0;
      end else begin
        iss_valid_q <= iss_busy_q & (iss_valid_q | iss_ready_state);
      end
      sb_idle <= (wreq_count_next == 5'd0) & (queue_count_next == 4'd0) & ~(iss_load | (iss_busy_q & ~iss_fire));
    end
  end

  assign iss_valid = iss_valid_q;

endmodule
