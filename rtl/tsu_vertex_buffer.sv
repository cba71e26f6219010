module tsu_vertex_buffer
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         vw_valid,
  input  logic [4:0]   vw_slot,
  input  logic [127:0] vw_pos,

  input  logic         vb_rd_en,
  input  logic [4:0]   vb_rd_slot,
  output logic [127:0] vb_rd_data,

  input  logic [31:0]  cfg_cx,
  input  logic [31:0]  cfg_cy,
  input  logic         sweep_start,
  output logic         sweep_busy,

  output logic [127:0] side_bits,
  output logic [31:0]  slot_loaded,
  output logic [31:0]  class_pending,
  output logic         class_busy
);

  localparam int LAT = 1 + FP_MUL_LAT + FP_ADD_LAT;

  // sweep reads, one slot per cycle
  logic       sweep_reading_q;
  logic [4:0] sweep_slot_q;
  logic       sweep_data_q;
  logic [4:0] sweep_data_slot_q;
  logic       sweep_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_reading_q <= 1'b0;
      sweep_slot_q    <= 5'd0;
      sweep_data_q    <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_reading_q <= 1'b1;
        sweep_slot_q    <= 5'd0;
      end else if (sweep_reading_q) begin
        sweep_reading_q <= sweep_slot_q != 5'd31;
        sweep_slot_q    <= sweep_slot_q + 5'd1;
      end
      sweep_data_q <= sweep_reading_q;
    end
  end

  always_ff @(posedge clk) begin
    sweep_data_slot_q <= sweep_slot_q;
  end

  // vertex memory, read port shared by the warp lane and the sweep
  logic       rd_en;
  logic [4:0] rd_addr;

  assign rd_en   = vb_rd_en | sweep_reading_q;
  assign rd_addr = sweep_reading_q ? sweep_slot_q : vb_rd_slot;

  tsu_sram_vb u_sram (
    .clk     (clk),
    .wr_en   (vw_valid),
    .wr_addr (vw_slot),
    .wr_data (vw_pos),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (vb_rd_data)
  );

  // class unit input, a landing write or a swept slot
  logic         class_in_valid;
  logic [127:0] class_in_pos;
  logic [4:0]   class_in_slot;
  logic [3:0]   class_side;

  assign class_in_valid = vw_valid | sweep_data_q;
  assign class_in_pos   = sweep_data_q ? vb_rd_data : vw_pos;
  assign class_in_slot  = sweep_data_q ? sweep_data_slot_q : vw_slot;

  tsu_class_unit u_class (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (class_in_valid),
    .in_pos   (class_in_pos),
    .cx       (cfg_cx),
    .cy       (cfg_cy),
    .side     (class_side)
  );

  // slot and origin of every vertex in the class pipeline
  logic [LAT:1] track_valid_q;
  logic [LAT:1] track_sweep_q;
  logic [LAT:1][4:0] track_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid_q <= '0;
    end else begin
      track_valid_q <= {track_valid_q[LAT-1:1], class_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_sweep_q   <= {track_sweep_q[LAT-1:1], sweep_data_q};
    track_slot_q[1] <= class_in_slot;
    for (int k = 2; k <= LAT; k++) begin
      track_slot_q[k] <= track_slot_q[k-1];
    end
  end

  logic       result_valid;
  logic       result_sweep;
  logic [4:0] result_slot;

  assign result_valid = track_valid_q[LAT];
  assign result_sweep = track_sweep_q[LAT];
  assign result_slot  = track_slot_q[LAT];

  // a result keeps the slot pending while a younger write to it is in flight
  logic younger_write;

  always_comb begin
    younger_write = vw_valid & (vw_slot == result_slot);
    for (int k = 1; k < LAT; k++) begin
      younger_write |= track_valid_q[k] & ~track_sweep_q[k] & (track_slot_q[k] == result_slot);
    end
  end

  logic side_write;
  logic pending_clear;

  assign side_write    = result_valid & (~result_sweep | slot_loaded[result_slot]);
  assign pending_clear = result_valid & ~result_sweep & ~younger_write;

  // side bits
  logic         side_clk;
  logic [127:0] side_q;

  tsu_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_write | rst),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  // one decoded write per slot keeps the store free of a variable part-select
  for (genvar s = 0; s < 32; s++) begin : g_side
    always_ff @(posedge side_clk) begin
      if (rst) begin
        side_q[4*s +: 4] <= '0;
      end else if (result_slot == 5'(s)) begin
        side_q[4*s +: 4] <= class_side;
      end
    end
  end

  // loaded and pending bits
  logic        slot_clk;
  logic [31:0] loaded_q;
  logic [31:0] pending_q;

  tsu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (vw_valid | result_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      loaded_q  <= '0;
      pending_q <= '0;
    end else begin
      if (pending_clear) begin
        pending_q[result_slot] <= 1'b0;
      end
      if (vw_valid) begin
        loaded_q[vw_slot]  <= 1'b1;
        pending_q[vw_slot] <= 1'b1;
      end
    end
  end

  // busy flags
  logic class_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_busy_q <= 1'b0;
      sweep_busy_q <= 1'b0;
    end else begin
      class_busy_q <= vw_valid | (|track_valid_q[LAT-1:1]);
      sweep_busy_q <= sweep_start | (sweep_busy_q & ~(result_valid & result_sweep & (result_slot == 5'd31)));
    end
  end

  assign side_bits     = side_q;
  assign slot_loaded   = loaded_q;
  assign class_pending = pending_q;
  assign class_busy    = class_busy_q;
  assign sweep_busy    = sweep_busy_q;

endmodule
