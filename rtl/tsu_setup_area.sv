module tsu_setup_area (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               first_load,
  input  logic               second_load,
  input  logic               area_load,
  input  logic signed [24:0] e1x,
  input  logic signed [24:0] e1y,
  input  logic signed [24:0] e2x_next,
  input  logic signed [24:0] e2y,
  output logic signed [49:0] area
);

  // One multiplier serves both cross products in consecutive cycles. The
  // first product is stored inverted and the second cycle adds it with a
  // carry in, so the difference comes out of the same product tree. The
  // operands are registered to keep every select out of the tree.
  logic signed [24:0] x;
  logic signed [24:0] y;
  logic signed [49:0] partial;
  logic               carry;
  logic signed [49:0] sum;

  assign sum = x * y + partial + $signed({49'd0, carry});

  // operands and addend
  logic operand_clk;

  tsu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (first_load | second_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (second_load) begin
      x       <= e1x;
      y       <= e2y;
      partial <= ~sum;
      carry   <= 1'b1;
    end else begin
      x       <= e2x_next;
      y       <= e1y;
      partial <= '0;
      carry   <= 1'b0;
    end
  end

  // e1x * e2y - e2x * e1y, exact in 50 bits
  logic area_clk;

  tsu_clock_gate u_area_gate (
    .clk         (clk),
    .enable      (area_load),
    .test_enable (scan_en),
    .gated_clk   (area_clk)
  );

  always_ff @(posedge area_clk) begin
    area <= sum;
  end

endmodule
