module tsu_class_unit
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cx,
  input  logic [31:0]  cy,
  output logic [3:0]   side
);

  localparam int DEPTH = FP_MUL_LAT + FP_ADD_LAT;

  // valid chain for the clock enables
  logic [DEPTH-1:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid;
    for (int k = 1; k < DEPTH; k++) begin
      stage_valid[k] <= stage_valid[k-1];
    end
  end

  // vertex checks
  logic [31:0] in_x;
  logic [31:0] in_y;
  logic [7:0]  in_z_exponent;
  logic [31:0] in_w;
  logic        in_bad;

  assign in_x          = in_pos[31:0];
  assign in_y          = in_pos[63:32];
  assign in_z_exponent = in_pos[94:87];
  assign in_w          = in_pos[127:96];
  assign in_bad = in_w[31]
                | (in_w[30:23] == 8'h00)
                | (in_x[30:23] == 8'hFF)
                | (in_y[30:23] == 8'hFF)
                | (in_z_exponent == 8'hFF)
                | (in_w[30:23] == 8'hFF);

  // input register
  logic        input_clk;
  logic [31:0] x_q;
  logic [31:0] y_q;
  logic [31:0] w_q;
  logic        bad_q;

  tsu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    x_q   <= in_x;
    y_q   <= in_y;
    w_q   <= in_w;
    bad_q <= in_bad;
  end

  // center times w
  logic [31:0] px;
  logic [31:0] py;

  tsu_fp_mul u_mul_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[0]),
    .a        (cx),
    .b        (w_q),
    .y        (px)
  );

  tsu_fp_mul u_mul_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[0]),
    .a        (cy),
    .b        (w_q),
    .y        (py)
  );

  // x, y and bad wait for the products
  logic [64:0] mul_delay [FP_MUL_LAT+1];

  assign mul_delay[0] = {bad_q, y_q, x_q};

  for (genvar k = 0; k < FP_MUL_LAT; k++) begin : g_mul_delay
    logic        stage_clk;
    logic [64:0] stage_q;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= mul_delay[k];
    end

    assign mul_delay[k+1] = stage_q;
  end

  logic [31:0] x_d;
  logic [31:0] y_d;
  logic        bad_d;

  assign {bad_d, y_d, x_d} = mul_delay[FP_MUL_LAT];

  // distance from the split lines, of which only sign and exponent are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dx;
  logic [31:0] dy;
  /* verilator lint_on UNUSEDSIGNAL */

  tsu_fp_add u_sub_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[FP_MUL_LAT]),
    .sub      (1'b1),
    .a        (x_d),
    .b        (px),
    .y        (dx)
  );

  tsu_fp_add u_sub_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[FP_MUL_LAT]),
    .sub      (1'b1),
    .a        (y_d),
    .b        (py),
    .y        (dy)
  );

  // larger operand exponent of each difference
  logic [7:0] big_x;
  logic [7:0] big_y;

  assign big_x = (x_d[30:23] > px[30:23]) ? x_d[30:23] : px[30:23];
  assign big_y = (y_d[30:23] > py[30:23]) ? y_d[30:23] : py[30:23];

  logic [16:0] add_delay [FP_ADD_LAT+1];

  assign add_delay[0] = {bad_d, big_y, big_x};

  for (genvar k = 0; k < FP_ADD_LAT; k++) begin : g_add_delay
    logic        stage_clk;
    logic [16:0] stage_q;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[FP_MUL_LAT+k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= add_delay[k];
    end

    assign add_delay[k+1] = stage_q;
  end

  logic [7:0] big_x_d;
  logic [7:0] big_y_d;
  logic       bad_dd;

  assign {bad_dd, big_y_d, big_x_d} = add_delay[FP_ADD_LAT];

  // side bits from sign and guard band
  logic dx_zero;
  logic dy_zero;
  logic near_x;
  logic near_y;
  logic any_nonfinite;

  assign dx_zero       = dx[30:23] == 8'h00;
  assign dy_zero       = dy[30:23] == 8'h00;
  assign near_x        = dx_zero | ({1'b0, dx[30:23]} + 9'd20 <= {1'b0, big_x_d});
  assign near_y        = dy_zero | ({1'b0, dy[30:23]} + 9'd20 <= {1'b0, big_y_d});
  assign any_nonfinite = bad_dd | (dx[30:23] == 8'hFF) | (dy[30:23] == 8'hFF);

  always_comb begin
    if (any_nonfinite) begin
      side = 4'b1111;
    end else begin
      side[0] = near_x | dx[31];
      side[1] = near_x | ~dx[31];
      side[2] = near_y | dy[31];
      side[3] = near_y | ~dy[31];
    end
  end

endmodule
