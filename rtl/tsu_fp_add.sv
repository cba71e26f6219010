module tsu_fp_add
  import tsu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        sub,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int DEPTH = FP_ADD_LAT - 1;
  localparam int WIDTH = 28 + 8 + 5;

  // valid chain, only used for clock enables
  logic [DEPTH-1:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid;
    for (int k = 1; k < DEPTH; k++) begin
      stage_valid[k] <= stage_valid[k-1];
    end
  end

  // operand classes, denormals read as zero
  logic        a_sign;
  logic        b_sign;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_sign = a[31];
  assign b_sign = b[31] ^ sub;
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf  = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan  = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan  = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  logic        in_nan;
  logic        in_inf;
  logic        in_inf_sign;
  logic        in_zero_sign;

  assign in_nan       = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
  assign in_inf       = (a_inf | b_inf) & ~in_nan;
  assign in_inf_sign  = a_inf ? a_sign : b_sign;
  assign in_zero_sign = a_sign & b_sign;

  // order by magnitude
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap        = b_magnitude > a_magnitude;

  logic [7:0]  big_exponent;
  logic [7:0]  small_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic        in_sign;

  assign big_exponent      = swap ? b_magnitude[30:23] : a_magnitude[30:23];
  assign small_exponent    = swap ? a_magnitude[30:23] : b_magnitude[30:23];
  assign big_significand   = swap ? {~b_zero, b_magnitude[22:0]} : {~a_zero, a_magnitude[22:0]};
  assign small_significand = swap ? {~a_zero, a_magnitude[22:0]} : {~b_zero, b_magnitude[22:0]};
  assign in_sign           = swap ? b_sign : a_sign;

  // align the smaller operand, three bits below the significand
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign distance = big_exponent - small_exponent;
  assign shift    = distance > 8'd27 ? 5'd27 : distance[4:0];
  assign shifted  = {small_significand, 27'd0} >> shift;
  assign aligned  = {shifted[50:25], shifted[24] | (|shifted[23:0])};

  // add or subtract magnitudes
  logic [27:0] in_sum;

  assign in_sum = (a_sign ^ b_sign) ? {1'b0, big_significand, 3'd0} - {1'b0, aligned} : {1'b0, big_significand, 3'd0} + {1'b0, aligned};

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
        data <= {in_sum, big_exponent, in_sign, in_zero_sign, in_nan, in_inf, in_inf_sign};
      end
    end else begin : g_shift
      always_ff @(posedge gated_clk) begin
        data <= g_stage[k-1].data;
      end
    end
  end

  logic [27:0] sum;
  logic [7:0]  exponent;
  logic        sign;
  logic        zero_sign;
  logic        is_nan;
  logic        is_inf;
  logic        inf_sign;

  assign {sum, exponent, sign, zero_sign, is_nan, is_inf, inf_sign} = g_stage[DEPTH-1].data;

  // leading zeros
  logic [4:0] lead;

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        lead = 5'(27 - i);
      end
    end
  end

  // normalize, the leading one is shifted out of the top
  logic [26:0] normal;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  assign normal   = 27'(sum << lead);
  assign fraction = normal[26:4];
  assign guard    = normal[3];
  assign sticky   = |normal[2:0];

  // round to nearest even, a carry out of the fraction leaves it zero
  logic              round_up;
  logic              carry;
  logic [22:0]       rounded;
  logic signed [9:0] final_exponent;

  assign round_up         = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + 24'(round_up);
  assign final_exponent   = $signed({2'b00, exponent}) + 10'sd1 - $signed({5'd0, lead}) + $signed({9'd0, carry});

  // flush, overflow and specials
  logic [31:0] result;

  always_comb begin
    if (is_nan) begin
      result = 32'h7FC0_0000;
    end else if (is_inf) begin
      result = {inf_sign, 8'hFF, 23'd0};
    end else if (sum == 28'd0) begin
      result = {zero_sign, 31'd0};
    end else if (final_exponent > 10'sd254) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (final_exponent < 10'sd1) begin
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
