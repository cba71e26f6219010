// the kit's clock gate as a latch and an and gate
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
