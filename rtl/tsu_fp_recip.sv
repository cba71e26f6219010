module tsu_fp_recip
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  output logic [31:0] y
);

  localparam int KEEP = FP_MUL_LAT + FP_ADD_LAT;

  // seed table T[i] - 256, T[i] = round_half_even(512 / (1 + (2i + 1) / 256))
  function automatic logic [128*8-1:0] seed_table();
    logic [128*8-1:0] table_bits;
    int               divisor;
    int               quotient;
    int               remainder;

    table_bits = '0;
    for (int i = 0; i < 128; i++) begin
      divisor   = 257 + 2 * i;
      quotient  = 131072 / divisor;
      remainder = 131072 % divisor;
      if (2 * remainder > divisor || (2 * remainder == divisor && quotient % 2 == 1)) begin
        quotient = quotient + 1;
      end
      table_bits[8*i +: 8] = 8'(quotient - 256);
    end
    return table_bits;
  endfunction

  localparam logic [128*8-1:0] SEED = seed_table();

  // valid chain, only used for clock enables
  logic [KEEP:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid;
    for (int k = 1; k <= KEEP; k++) begin
      stage_valid[k] <= stage_valid[k-1];
    end
  end

  // seed
  logic       x_sign;
  logic [7:0] x_exponent;
  logic       x_zero;
  logic       x_inf;
  logic       x_nan;
  logic [7:0] seed;
  logic [7:0] seed_exponent;

  assign x_sign        = a[31];
  assign x_exponent    = a[30:23];
  assign x_zero        = x_exponent == 8'd0;
  assign x_inf         = x_exponent == 8'hFF && a[22:0] == 23'd0;
  assign x_nan         = x_exponent == 8'hFF && a[22:0] != 23'd0;
  assign seed          = SEED[8*a[22:16] +: 8];
  assign seed_exponent = 8'd253 - x_exponent;

  // the first multiply gets 1.0 * 1.0 for special inputs, so u = 1.0 and r1 is the special result
  logic [31:0] in_x;
  logic [31:0] in_r0;
  logic [31:0] in_keep;

  always_comb begin
    in_x  = a;
    in_r0 = {x_sign, seed_exponent, seed, 15'd0};
    if (x_exponent >= 8'd253) begin
      in_r0 = {x_sign, 31'd0};
    end
    in_keep = in_r0;
    if (x_nan) begin
      in_keep = 32'h7FC0_0000;
    end else if (x_zero) begin
      in_keep = {x_sign, 8'hFF, 23'd0};
    end else if (x_inf) begin
      in_keep = {x_sign, 31'd0};
    end
    if (x_nan || x_zero || x_inf) begin
      in_x  = 32'h3F80_0000;
      in_r0 = 32'h3F80_0000;
    end
  end

  // seed register
  logic        seed_clk;
  logic [31:0] x_q;
  logic [31:0] r0_q;

  tsu_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    x_q  <= in_x;
    r0_q <= in_r0;
  end

  // r0 held for the second multiply
  for (genvar k = 0; k <= KEEP; k++) begin : g_keep
    logic [31:0] data;

    if (k == 0) begin : g_first
      always_ff @(posedge seed_clk) begin
        data <= in_keep;
      end
    end else begin : g_next
      logic gated_clk;

      tsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[k-1]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= g_keep[k-1].data;
      end
    end
  end

  // t = x * r0
  logic [31:0] t;

  tsu_fp_mul u_mul_t (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[0]),
    .a        (x_q),
    .b        (r0_q),
    .y        (t)
  );

  // u = 2 - t
  logic [31:0] u;

  tsu_fp_add u_sub_u (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[FP_MUL_LAT]),
    .sub      (1'b1),
    .a        (32'h4000_0000),
    .b        (t),
    .y        (u)
  );

  // r1 = r0 * u
  tsu_fp_mul u_mul_r1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[KEEP]),
    .a        (g_keep[KEEP].data),
    .b        (u),
    .y        (y)
  );

endmodule
