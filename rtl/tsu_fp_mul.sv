module tsu_fp_mul
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int DEPTH = FP_MUL_LAT - 1;
  localparam int WIDTH = 48 + 10 + 4;

  // valid chain, only used for clock enables
  logic [DEPTH-1:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid;
    for (int k = 1; k < DEPTH; k++) begin
      stage_valid[k] <= stage_valid[k-1];
    end
  end

  // operand classes
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf  = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan  = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan  = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  logic       in_nan;
  logic       in_inf;
  logic       in_zero;
  logic       in_sign;

  assign in_nan  = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign in_inf  = (a_inf | b_inf) & ~in_nan;
  assign in_zero = (a_zero | b_zero) & ~in_nan & ~in_inf;
  assign in_sign = a[31] ^ b[31];

  // significand product and exponent sum
  logic [47:0]       in_product;
  logic signed [9:0] in_exponent;

  assign in_product  = {1'b1, a[22:0]} * {1'b1, b[22:0]};
  assign in_exponent = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;

  // stage registers

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    if (k == 0) begin : g_first
      assign enable = in_valid;
    end else begin : g_next
      assign enable = stage_valid[k-1];
    end

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (k == 0) begin : g_load
      always_ff @(posedge gated_clk) begin
        data <= {in_product, in_exponent, in_sign, in_nan, in_inf, in_zero};
      end
    end else begin : g_shift
      always_ff @(posedge gated_clk) begin
        data <= g_stage[k-1].data;
      end
    end
  end

  logic [47:0]       product;
  logic signed [9:0] exponent;
  logic              sign;
  logic              is_nan;
  logic              is_inf;
  logic              is_zero;

  assign {product, exponent, sign, is_nan, is_inf, is_zero} = g_stage[DEPTH-1].data;

  // normalize
  logic [22:0]        fraction;
  logic               guard;
  logic               sticky;
  logic signed [10:0] normal_exponent;

  always_comb begin
    if (product[47]) begin
      fraction        = product[46:24];
      guard           = product[23];
      sticky          = |product[22:0];
      normal_exponent = 11'(exponent) + 11'sd1;
    end else begin
      fraction        = product[45:23];
      guard           = product[22];
      sticky          = |product[21:0];
      normal_exponent = 11'(exponent);
    end
  end

  // round to nearest even, a carry out of the fraction leaves it zero
  logic               round_up;
  logic               carry;
  logic [22:0]        rounded;
  logic signed [10:0] final_exponent;

  assign round_up         = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + 24'(round_up);
  assign final_exponent   = normal_exponent + 11'(carry);

  // flush, overflow and specials
  logic [31:0] result;

  always_comb begin
    if (is_nan) begin
      result = 32'h7FC0_0000;
    end else if (is_inf || final_exponent > 11'sd254) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (is_zero || final_exponent < 11'sd1) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, final_exponent[7:0], rounded};
    end
  end

  // output register
  logic out_clk;

  tsu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid[DEPTH-1]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    y <= result;
  end

endmodule
