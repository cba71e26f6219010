module tsu_fp_to_fix (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  output logic [23:0] y,
  output logic        out_of_range
);

  logic       sign;
  logic [7:0] exponent;
  logic       zero;
  logic       special;

  assign sign     = a[31];
  assign exponent = a[30:23];
  assign zero     = exponent == 8'd0;
  assign special  = exponent == 8'hFF;

  // v * 256 = significand * 2^(exponent - 142)
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [48:0] shifted;
  logic [23:0] truncated;
  logic        half;
  logic        sticky;
  logic        round_up;

  assign distance  = 8'd142 - exponent;
  assign shift     = distance > 8'd31 ? 5'd31 : distance[4:0];
  assign shifted   = {1'b1, a[22:0], 25'd0} >> shift;
  assign truncated = shifted[48:25];
  assign half      = shifted[24];
  assign sticky    = |shifted[23:0];
  assign round_up  = half & (sticky | truncated[0]);

  // the magnitude fits only below 2^23, or exactly 2^23 when negative
  logic above;
  logic at_limit;
  logic overflow;

  assign above    = exponent > 8'd142;
  assign at_limit = exponent == 8'd142;
  assign overflow = above || (at_limit && !(sign && a[22:0] == 23'd0)) || (!sign && round_up && truncated == 24'h7F_FFFF);

  // negate with the rounding increment folded into the carry
  logic [23:0] selected;
  logic [23:0] value;

  assign selected = sign ? ~truncated : truncated;
  assign value    = selected + 24'(round_up ^ sign);

  logic [23:0] in_y;
  logic        in_range_error;

  always_comb begin
    in_y           = value;
    in_range_error = 1'b0;
    if (special || (!zero && overflow)) begin
      in_y           = 24'd0;
      in_range_error = 1'b1;
    end else if (zero) begin
      in_y = 24'd0;
    end
  end

  // output register
  logic out_clk;

  tsu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    y            <= in_y;
    out_of_range <= in_range_error;
  end

endmodule
