module tsu (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [15:0]  ret_tag,

  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [383:0] ps_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst;
  logic apb_rst;

  tsu_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  tsu_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // input queue to vertex buffer and sequencer
  logic         vw_valid;
  logic [4:0]   vw_slot;
  logic [127:0] vw_pos;
  logic         tq_valid;
  logic         tq_ready;
  logic [4:0]   tq_slot0;
  logic [4:0]   tq_slot1;
  logic [4:0]   tq_slot2;
  logic [15:0]  tq_tag;
  logic [1:0]   tq_cull;
  logic         queue_empty;

  // vertex buffer
  logic         vb_rd_en;
  logic [4:0]   vb_rd_slot;
  logic [127:0] vb_rd_data;
  logic [127:0] side_bits;
  logic [31:0]  slot_loaded;
  logic [31:0]  class_pending;
  logic         class_busy;
  logic         sweep_busy;

  // sequencer
  logic [31:0]  slot_in_use;
  logic [4:0]   inflight;
  logic         seq_idle;
  logic         rq_valid;
  logic         rq_ready;
  logic [4:0]   rq_tid;
  logic [1:0]   rq_quad;
  logic [4:0]   rq_slot0;
  logic [4:0]   rq_slot1;
  logic [4:0]   rq_slot2;
  logic [1:0]   rq_cull;
  logic [15:0]  rq_tag;
  logic         rq_last;

  // scoreboard
  logic         wreq_valid;
  logic [4:0]   wreq_slot;
  logic [1:0]   wreq_quad;
  logic         iss_valid;
  logic         iss_ready;
  logic [4:0]   iss_tid;
  logic [1:0]   iss_quad;
  logic [4:0]   iss_slot0;
  logic [4:0]   iss_slot1;
  logic [4:0]   iss_slot2;
  logic [1:0]   iss_cull;
  logic [15:0]  iss_tag;
  logic         iss_last;
  logic         sb_idle;

  // warp lane and warped-vertex store
  logic         wvs_wr_en;
  logic [6:0]   wvs_wr_addr;
  logic [127:0] wvs_wr_data;
  logic         wvs_rd_en;
  logic [6:0]   wvs_rd_addr;
  logic [127:0] wvs_rd_data;
  logic         wdone_valid;
  logic [4:0]   wdone_slot;
  logic [1:0]   wdone_quad;
  logic         lane_idle;

  // plane setup
  logic         psb_reserve;
  logic         psb_release;
  logic         psb_can_reserve;
  logic         pw_valid;
  logic [383:0] pw_data;
  logic         done_valid;
  logic [4:0]   done_tid;
  logic         setup_idle;

  // counters
  logic         cnt_tri_pulse;
  logic         cnt_emit_pulse;
  logic         cnt_zero_pulse;
  logic         cnt_backface_pulse;
  logic         cnt_unwritten_pulse;
  logic         cnt_wneg_pulse;
  logic         cnt_nonfinite_pulse;
  logic         cnt_range_pulse;

  // configuration
  logic [767:0] cfg_quad;
  logic [31:0]  cfg_cx;
  logic [31:0]  cfg_cy;
  logic         cfg_block;
  logic         inv_all;
  logic         sweep_start;

  // apb crossing
  logic         xfer_req;
  logic         xfer_open;
  logic         xfer_write;
  logic [11:0]  xfer_addr;
  logic [31:0]  xfer_wdata;
  logic         xfer_ack;
  logic         xfer_busy;
  logic [31:0]  xfer_rdata;
  logic         xfer_error;

  tsu_input_queue u_input_queue (
    .clk         (clk),
    .rst         (core_rst),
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
    .tq_ready    (tq_ready),
    .tq_slot0    (tq_slot0),
    .tq_slot1    (tq_slot1),
    .tq_slot2    (tq_slot2),
    .tq_tag      (tq_tag),
    .tq_cull     (tq_cull),
    .slot_in_use (slot_in_use),
    .cfg_block   (cfg_block),
    .queue_empty (queue_empty)
  );

  tsu_vertex_buffer u_vertex_buffer (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .vw_valid      (vw_valid),
    .vw_slot       (vw_slot),
    .vw_pos        (vw_pos),
    .vb_rd_en      (vb_rd_en),
    .vb_rd_slot    (vb_rd_slot),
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

  tsu_quadrant_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .tq_valid            (tq_valid),
    .tq_ready            (tq_ready),
    .tq_slot0            (tq_slot0),
    .tq_slot1            (tq_slot1),
    .tq_slot2            (tq_slot2),
    .tq_tag              (tq_tag),
    .tq_cull             (tq_cull),
    .side_bits           (side_bits),
    .slot_loaded         (slot_loaded),
    .class_pending       (class_pending),
    .slot_in_use         (slot_in_use),
    .inflight            (inflight),
    .seq_idle            (seq_idle),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_tid              (rq_tid),
    .rq_quad             (rq_quad),
    .rq_slot0            (rq_slot0),
    .rq_slot1            (rq_slot1),
    .rq_slot2            (rq_slot2),
    .rq_cull             (rq_cull),
    .rq_tag              (rq_tag),
    .rq_last             (rq_last),
    .done_valid          (done_valid),
    .done_tid            (done_tid),
    .ret_valid           (ret_valid),
    .ret_ready           (ret_ready),
    .ret_tag             (ret_tag),
    .cnt_tri_pulse       (cnt_tri_pulse),
    .cnt_unwritten_pulse (cnt_unwritten_pulse)
  );

  tsu_scoreboard u_scoreboard (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_tid      (rq_tid),
    .rq_quad     (rq_quad),
    .rq_slot0    (rq_slot0),
    .rq_slot1    (rq_slot1),
    .rq_slot2    (rq_slot2),
    .rq_cull     (rq_cull),
    .rq_tag      (rq_tag),
    .rq_last     (rq_last),
    .wreq_valid  (wreq_valid),
    .wreq_slot   (wreq_slot),
    .wreq_quad   (wreq_quad),
    .wdone_valid (wdone_valid),
    .wdone_slot  (wdone_slot),
    .wdone_quad  (wdone_quad),
    .inv_valid   (vw_valid),
    .inv_slot    (vw_slot),
    .inv_all     (inv_all),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_tid     (iss_tid),
    .iss_quad    (iss_quad),
    .iss_slot0   (iss_slot0),
    .iss_slot1   (iss_slot1),
    .iss_slot2   (iss_slot2),
    .iss_cull    (iss_cull),
    .iss_tag     (iss_tag),
    .iss_last    (iss_last),
    .sb_idle     (sb_idle)
  );

  tsu_warp_lane u_warp_lane (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wreq_valid  (wreq_valid),
    .wreq_slot   (wreq_slot),
    .wreq_quad   (wreq_quad),
    .vb_rd_en    (vb_rd_en),
    .vb_rd_slot  (vb_rd_slot),
    .vb_rd_data  (vb_rd_data),
    .cfg_quad    (cfg_quad),
    .wvs_wr_en   (wvs_wr_en),
    .wvs_wr_addr (wvs_wr_addr),
    .wvs_wr_data (wvs_wr_data),
    .wdone_valid (wdone_valid),
    .wdone_slot  (wdone_slot),
    .wdone_quad  (wdone_quad),
    .lane_idle   (lane_idle)
  );

  tsu_sram_wvs u_wvs (
    .clk     (clk),
    .wr_en   (wvs_wr_en),
    .wr_addr (wvs_wr_addr),
    .wr_data (wvs_wr_data),
    .rd_en   (wvs_rd_en),
    .rd_addr (wvs_rd_addr),
    .rd_data (wvs_rd_data)
  );

  tsu_plane_setup u_plane_setup (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_tid             (iss_tid),
    .iss_quad            (iss_quad),
    .iss_slot0           (iss_slot0),
    .iss_slot1           (iss_slot1),
    .iss_slot2           (iss_slot2),
    .iss_cull            (iss_cull),
    .iss_tag             (iss_tag),
    .iss_last            (iss_last),
    .wvs_rd_en           (wvs_rd_en),
    .wvs_rd_addr         (wvs_rd_addr),
    .wvs_rd_data         (wvs_rd_data),
    .psb_reserve         (psb_reserve),
    .psb_can_reserve     (psb_can_reserve),
    .pw_valid            (pw_valid),
    .pw_data             (pw_data),
    .psb_release         (psb_release),
    .done_valid          (done_valid),
    .done_tid            (done_tid),
    .cnt_emit_pulse      (cnt_emit_pulse),
    .cnt_zero_pulse      (cnt_zero_pulse),
    .cnt_backface_pulse  (cnt_backface_pulse),
    .cnt_wneg_pulse      (cnt_wneg_pulse),
    .cnt_nonfinite_pulse (cnt_nonfinite_pulse),
    .cnt_range_pulse     (cnt_range_pulse),
    .setup_idle          (setup_idle)
  );

  tsu_plane_buffer u_plane_buffer (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .pw_valid        (pw_valid),
    .pw_data         (pw_data),
    .psb_reserve     (psb_reserve),
    .psb_release     (psb_release),
    .psb_can_reserve (psb_can_reserve),
    .ps_valid        (ps_valid),
    .ps_ready        (ps_ready),
    .ps_data         (ps_data)
  );

  tsu_config u_config (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .xfer_req            (xfer_req),
    .xfer_open           (xfer_open),
    .xfer_write          (xfer_write),
    .xfer_addr           (xfer_addr),
    .xfer_wdata          (xfer_wdata),
    .xfer_ack            (xfer_ack),
    .xfer_busy           (xfer_busy),
    .xfer_rdata          (xfer_rdata),
    .xfer_error          (xfer_error),
    .cfg_quad            (cfg_quad),
    .cfg_cx              (cfg_cx),
    .cfg_cy              (cfg_cy),
    .cfg_block           (cfg_block),
    .inv_all             (inv_all),
    .sweep_start         (sweep_start),
    .queue_empty         (queue_empty),
    .inflight            (inflight),
    .seq_idle            (seq_idle),
    .sb_idle             (sb_idle),
    .lane_idle           (lane_idle),
    .setup_idle          (setup_idle),
    .class_busy          (class_busy),
    .sweep_busy          (sweep_busy),
    .cnt_tri_pulse       (cnt_tri_pulse),
    .cnt_emit_pulse      (cnt_emit_pulse),
    .cnt_zero_pulse      (cnt_zero_pulse),
    .cnt_backface_pulse  (cnt_backface_pulse),
    .cnt_unwritten_pulse (cnt_unwritten_pulse),
    .cnt_wneg_pulse      (cnt_wneg_pulse),
    .cnt_nonfinite_pulse (cnt_nonfinite_pulse),
    .cnt_range_pulse     (cnt_range_pulse)
  );

  tsu_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .rst          (apb_rst),
    .scan_en      (scan_en),
    .core_reset_n (rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .xfer_req     (xfer_req),
    .xfer_open    (xfer_open),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_busy    (xfer_busy),
    .xfer_rdata   (xfer_rdata),
    .xfer_error   (xfer_error)
  );

endmodule
