// simulation view of the kit's clock gate for the project's own runs
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;

  assign GCLK = CLK & open;

endmodule
