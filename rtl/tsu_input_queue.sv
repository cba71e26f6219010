module tsu_input_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [4:0]   vtx_slot,
  input  logic [127:0] vtx_pos,

  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [4:0]   tri_slot0,
  input  logic [4:0]   tri_slot1,
  input  logic [4:0]   tri_slot2,
  input  logic [15:0]  tri_tag,
  input  logic [1:0]   tri_cull,

  output logic         vw_valid,
  output logic [4:0]   vw_slot,
  output logic [127:0] vw_pos,

  output logic         tq_valid,
  output logic [4:0]   tq_slot0,
  output logic [4:0]   tq_slot1,
  output logic [4:0]   tq_slot2,
  output logic [15:0]  tq_tag,
  output logic [1:0]   tq_cull,
  input  logic         tq_ready,

  input  logic [31:0]  slot_in_use,
  input  logic         cfg_block,
  output logic         queue_empty
);

  // both ports share one ready flop
  logic ready_q;
  logic port_ready;
  logic accept;

  // the reset flop masks the ready flop, so a transfer is never accepted in the first reset cycle
  assign port_ready = ready_q & ~rst;
  assign vtx_ready  = port_ready;
  assign tri_ready  = port_ready;
  assign accept     = port_ready & (vtx_valid | tri_valid);

  // two entries, each a vertex write and/or a triangle
  logic [1:0]   entry_vtx_q;
  logic [1:0]   entry_tri_q;
  logic [165:0] entry_data [2];
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   count_q;

  // entry payload, gated per entry
  logic [1:0] load;
  logic [1:0] entry_clk;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign load[e] = accept & (write_ptr_q == 1'(e));

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [165:0] data_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= {tri_cull, tri_tag, tri_slot2, tri_slot1, tri_slot0, vtx_slot, vtx_pos};
    end

    assign entry_data[e] = data_q;
  end

  // head entry
  logic        head_valid;
  logic        head_vtx;
  logic        head_tri;
  logic [4:0]   head_vslot;
  logic [127:0] head_pos;
  logic [32:0]  head_tri_data;

  assign head_valid    = count_q != 2'd0;
  assign head_vtx      = head_valid & entry_vtx_q[read_ptr_q];
  assign head_tri      = head_valid & entry_tri_q[read_ptr_q];
  assign {head_tri_data, head_vslot, head_pos} = entry_data[read_ptr_q];

  // the write lands only into a slot that no triangle holds
  assign vw_valid = head_vtx & ~slot_in_use[head_vslot];
  assign vw_slot  = head_vslot;
  assign vw_pos   = head_pos;

  // the triangle follows its own entry's write, in the same cycle at the earliest
  assign tq_valid = head_tri & (~head_vtx | vw_valid);
  assign {tq_cull, tq_tag, tq_slot2, tq_slot1, tq_slot0} = head_tri_data;

  logic tq_fire;
  logic vtx_done;
  logic tri_done;
  logic pop;

  assign tq_fire  = tq_valid & tq_ready;
  assign vtx_done = ~head_vtx | vw_valid;
  assign tri_done = ~head_tri | tq_fire;
  assign pop      = head_valid & vtx_done & tri_done;

  logic [1:0] count_next;

  assign count_next = count_q + 2'(accept) - 2'(pop);

  // queue control
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_vtx_q <= 2'b00;
      entry_tri_q <= 2'b00;
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      count_q     <= 2'd0;
      ready_q     <= 1'b0;
    end else begin
      if (vw_valid) begin
        entry_vtx_q[read_ptr_q] <= 1'b0;
      end
      if (tq_fire) begin
        entry_tri_q[read_ptr_q] <= 1'b0;
      end
      if (accept) begin
        entry_vtx_q[write_ptr_q] <= vtx_valid;
        entry_tri_q[write_ptr_q] <= tri_valid;
        write_ptr_q              <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_next;
      ready_q <= (count_next != 2'd2) & ~cfg_block;
    end
  end

  // also low while a transfer is being accepted, so a drain check in any cycle is safe
  assign queue_empty = (count_q == 2'd0) & ~accept;

endmodule
