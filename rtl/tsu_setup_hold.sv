module tsu_setup_hold #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [WIDTH-1:0]            d,
  output logic [DEPTH-1:0][WIDTH-1:0] q
);

  logic gated_clk;

  tsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // every copy moves on at once, one emission interval apart
  always_ff @(posedge gated_clk) begin
    q[0] <= d;
    for (int k = 1; k < DEPTH; k++) begin
      q[k] <= q[k-1];
    end
  end

endmodule
