// the plane-set macro and the clock gate cell as empty boxes, matched by name in both designs

(* blackbox *)
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [255:0] wd_in,
  input  logic         clk
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
