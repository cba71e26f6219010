module tsu_fp_from_int
  import tsu_pkg::*;
#(
  parameter int WIDTH = 51,
  parameter int SCALE = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] a,
  output logic [31:0]      y
);

  localparam int DEPTH      = FP_ADD_LAT - 1;
  localparam int LEAD_WIDTH = $clog2(WIDTH + 1);
  localparam int NORMAL     = WIDTH + 26;
  localparam int STATE      = WIDTH + LEAD_WIDTH + 1;

  // valid chain, only used for clock enables
  logic [DEPTH-1:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid;
    for (int k = 1; k < DEPTH; k++) begin
      stage_valid[k] <= stage_valid[k-1];
    end
  end

  // magnitude and leading zeros
  logic                  in_sign;
  logic [WIDTH-1:0]      in_magnitude;
  logic [LEAD_WIDTH-1:0] in_lead;

  assign in_sign      = a[WIDTH-1];
  assign in_magnitude = in_sign ? WIDTH'(-a) : a;

  always_comb begin
    in_lead = LEAD_WIDTH'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (in_magnitude[i]) begin
        in_lead = LEAD_WIDTH'(WIDTH - 1 - i);
      end
    end
  end

  // stage registers

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic             enable;
    logic             gated_clk;
    logic [STATE-1:0] data;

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
        data <= {in_magnitude, in_lead, in_sign};
      end
    end else begin : g_shift
      always_ff @(posedge gated_clk) begin
        data <= g_stage[k-1].data;
      end
    end
  end

  logic [WIDTH-1:0]      magnitude;
  logic [LEAD_WIDTH-1:0] lead;
  logic                  sign;

  assign {magnitude, lead, sign} = g_stage[DEPTH-1].data;

  // normalize, the leading one is shifted out of the top
  logic [NORMAL-2:0] normal;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;

  assign normal   = (NORMAL-1)'({magnitude, 26'd0} << lead);
  assign fraction = normal[NORMAL-2 -: 23];
  assign guard    = normal[NORMAL-25];
  assign sticky   = |normal[NORMAL-26:0];

  // round to nearest even, a carry out of the fraction leaves it zero
  logic        round_up;
  logic        carry;
  logic [22:0] rounded;
  int          final_exponent;

  assign round_up         = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + 24'(round_up);
  assign final_exponent   = 127 + WIDTH - 1 - SCALE - int'(lead) + int'(carry);

  logic [31:0] result;

  always_comb begin
    if (magnitude == '0) begin
      result = 32'd0;
    end else if (final_exponent > 254) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (final_exponent < 1) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, 8'(final_exponent), rounded};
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
