module tsu_warp_lane
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wreq_valid,
  input  logic [4:0]   wreq_slot,
  input  logic [1:0]   wreq_quad,

  output logic         vb_rd_en,
  output logic [4:0]   vb_rd_slot,
  input  logic [127:0] vb_rd_data,

  input  logic [767:0] cfg_quad,

  output logic         wvs_wr_en,
  output logic [6:0]   wvs_wr_addr,
  output logic [127:0] wvs_wr_data,

  output logic         wdone_valid,
  output logic [4:0]   wdone_slot,
  output logic [1:0]   wdone_quad,

  output logic         lane_idle
);

  // stage of each step, counted in cycles from the request
  localparam int S_VERTEX = 2;
  localparam int S_TERMS  = S_VERTEX + FP_MUL_LAT;
  localparam int S_SUM    = S_TERMS + FP_ADD_LAT;
  localparam int S_WP     = S_SUM + FP_ADD_LAT;
  localparam int S_IW     = S_WP + FP_RECIP_LAT;
  localparam int S_SCREEN = S_IW + FP_MUL_LAT;
  localparam int S_SCALED = S_SCREEN + FP_MUL_LAT;
  localparam int S_OFFSET = S_SCALED + FP_ADD_LAT;
  localparam int S_WRITE  = S_OFFSET + 1;
  localparam int S_DONE   = S_WRITE + 1;

  // coefficient words of a quadrant
  localparam int K_A        = 0;
  localparam int K_B        = 1;
  localparam int K_SCALE_X  = 2;
  localparam int K_SCALE_Y  = 3;
  localparam int K_OFFSET_X = 4;
  localparam int K_OFFSET_Y = 5;

  function automatic logic [31:0] coefficient(logic [767:0] words, logic [1:0] quad, int k);
    return words[(6 * quad + k) * 32 +: 32];
  endfunction

  // vertex buffer read
  assign vb_rd_en   = wreq_valid;
  assign vb_rd_slot = wreq_slot;

  // stage valids
  logic [S_DONE:0] valid;

  assign valid[0] = wreq_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[S_DONE:1] <= '0;
    end else begin
      valid[S_DONE:1] <= valid[S_DONE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle <= 1'b1;
    end else begin
      lane_idle <= ~|valid[S_DONE-1:0];
    end
  end

  // slot and quadrant of every stage
  logic [S_DONE:0][6:0] address;

  assign address[0] = {wreq_slot, wreq_quad};

  for (genvar s = 1; s <= S_DONE; s++) begin : g_address
    always_ff @(posedge clk) begin
      if (valid[s-1]) begin
        address[s] <= address[s-1];
      end
    end
  end

  // vertex and warp coefficients
  logic        vertex_clk;
  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] z;
  logic [31:0] w;
  logic [31:0] coef_a;
  logic [31:0] coef_b;

  tsu_clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (valid[S_VERTEX-1]),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    x      <= vb_rd_data[31:0];
    y      <= vb_rd_data[63:32];
    z      <= vb_rd_data[95:64];
    w      <= vb_rd_data[127:96];
    coef_a <= coefficient(cfg_quad, address[S_VERTEX-1][1:0], K_A);
    coef_b <= coefficient(cfg_quad, address[S_VERTEX-1][1:0], K_B);
  end

  // p = A * x, r = B * y
  logic [31:0] p;
  logic [31:0] r;

  tsu_fp_mul u_mul_p (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_VERTEX]),
    .a        (coef_a),
    .b        (x),
    .y        (p)
  );

  tsu_fp_mul u_mul_r (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_VERTEX]),
    .a        (coef_b),
    .b        (y),
    .y        (r)
  );

  // t = w + p
  logic [31:0] w_terms;
  logic [31:0] t;

  tsu_fp_delay #(.WIDTH(32), .DEPTH(FP_MUL_LAT)) u_delay_w (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[S_TERMS-1:S_VERTEX]),
    .d       (w),
    .q       (w_terms)
  );

  tsu_fp_add u_add_t (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_TERMS]),
    .sub      (1'b0),
    .a        (w_terms),
    .b        (p),
    .y        (t)
  );

  // w' = t + r
  logic [31:0] r_sum;
  logic [31:0] wp;

  tsu_fp_delay #(.WIDTH(32), .DEPTH(FP_ADD_LAT)) u_delay_r (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[S_SUM-1:S_TERMS]),
    .d       (r),
    .q       (r_sum)
  );

  tsu_fp_add u_add_wp (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_SUM]),
    .sub      (1'b0),
    .a        (t),
    .b        (r_sum),
    .y        (wp)
  );

  // w' must be positive and finite
  logic flag_w;
  logic flag_w_write;

  assign flag_w = wp[31] || wp[30:23] == 8'd0 || wp[30:23] == 8'hFF;

  tsu_fp_delay #(.WIDTH(1), .DEPTH(S_WRITE - S_WP)) u_delay_flag_w (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[S_WRITE-1:S_WP]),
    .d       (flag_w),
    .q       (flag_w_write)
  );

  // 1/w'
  logic [31:0] iw;

  tsu_fp_recip u_recip (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_WP]),
    .a        (wp),
    .y        (iw)
  );

  // x, y and z wait for 1/w'
  logic [95:0] position;

  tsu_fp_delay #(.WIDTH(96), .DEPTH(S_IW - S_VERTEX)) u_delay_position (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[S_IW-1:S_VERTEX]),
    .d       ({z, y, x}),
    .q       (position)
  );

  // x/w', y/w', z/w'
  logic [31:0] x_iw;
  logic [31:0] y_iw;
  logic [31:0] zw;

  tsu_fp_mul u_mul_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_IW]),
    .a        (position[31:0]),
    .b        (iw),
    .y        (x_iw)
  );

  tsu_fp_mul u_mul_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_IW]),
    .a        (position[63:32]),
    .b        (iw),
    .y        (y_iw)
  );

  tsu_fp_mul u_mul_z (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_IW]),
    .a        (position[95:64]),
    .b        (iw),
    .y        (zw)
  );

  // z/w' and 1/w' must be finite
  logic [31:0] iw_screen;
  logic        flag_nf;

  tsu_fp_delay #(.WIDTH(32), .DEPTH(FP_MUL_LAT)) u_delay_iw (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[S_SCREEN-1:S_IW]),
    .d       (iw),
    .q       (iw_screen)
  );

  assign flag_nf = zw[30:23] == 8'hFF || iw_screen[30:23] == 8'hFF;

  logic [31:0] zw_write;
  logic [31:0] iw_write;
  logic        flag_nf_write;

  tsu_fp_delay #(.WIDTH(65), .DEPTH(S_WRITE - S_SCREEN)) u_delay_depth (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[S_WRITE-1:S_SCREEN]),
    .d       ({flag_nf, iw_screen, zw}),
    .q       ({flag_nf_write, iw_write, zw_write})
  );

  // viewport scale
  logic        scale_clk;
  logic [31:0] scale_x;
  logic [31:0] scale_y;

  tsu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (valid[S_SCREEN-1]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_x <= coefficient(cfg_quad, address[S_SCREEN-1][1:0], K_SCALE_X);
    scale_y <= coefficient(cfg_quad, address[S_SCREEN-1][1:0], K_SCALE_Y);
  end

  logic [31:0] x_scaled;
  logic [31:0] y_scaled;

  tsu_fp_mul u_mul_scale_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_SCREEN]),
    .a        (x_iw),
    .b        (scale_x),
    .y        (x_scaled)
  );

  tsu_fp_mul u_mul_scale_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_SCREEN]),
    .a        (y_iw),
    .b        (scale_y),
    .y        (y_scaled)
  );

  // viewport offset
  logic        offset_clk;
  logic [31:0] offset_x;
  logic [31:0] offset_y;

  tsu_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (valid[S_SCALED-1]),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_x <= coefficient(cfg_quad, address[S_SCALED-1][1:0], K_OFFSET_X);
    offset_y <= coefficient(cfg_quad, address[S_SCALED-1][1:0], K_OFFSET_Y);
  end

  logic [31:0] x_screen;
  logic [31:0] y_screen;

  tsu_fp_add u_add_offset_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_SCALED]),
    .sub      (1'b0),
    .a        (x_scaled),
    .b        (offset_x),
    .y        (x_screen)
  );

  tsu_fp_add u_add_offset_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (valid[S_SCALED]),
    .sub      (1'b0),
    .a        (y_scaled),
    .b        (offset_y),
    .y        (y_screen)
  );

  // signed 16.8
  logic [23:0] sx;
  logic [23:0] sy;
  logic        sx_range;
  logic        sy_range;

  tsu_fp_to_fix u_fix_x (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_valid     (valid[S_OFFSET]),
    .a            (x_screen),
    .y            (sx),
    .out_of_range (sx_range)
  );

  tsu_fp_to_fix u_fix_y (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_valid     (valid[S_OFFSET]),
    .a            (y_screen),
    .y            (sy),
    .out_of_range (sy_range)
  );

  // warped-vertex store write
  assign wvs_wr_en   = valid[S_WRITE];
  assign wvs_wr_addr = address[S_WRITE];
  assign wvs_wr_data = {13'd0, sx_range | sy_range, flag_nf_write, flag_w_write, iw_write, zw_write, sy, sx};

  // completion
  assign wdone_valid = valid[S_DONE];
  assign wdone_slot  = address[S_DONE][6:2];
  assign wdone_quad  = address[S_DONE][1:0];

endmodule
