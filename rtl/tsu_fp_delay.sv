module tsu_fp_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] source;

    if (k == 0) begin : g_first
      assign source = d;
    end else begin : g_next
      assign source = g_stage[k-1].data;
    end

    // narrow banks load on an enable, wide ones behind a clock gate
    if (WIDTH >= 16) begin : g_gated
      logic gated_clk;

      tsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[k]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= source;
      end
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      always_ff @(posedge clk) begin
        if (enable[k]) begin
          data <= source;
        end
      end
    end
  end

  assign q = g_stage[DEPTH-1].data;

endmodule
