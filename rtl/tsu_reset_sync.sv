module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;

  // the raw reset only enters the first stage; scan mode takes it straight
  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    held <= meta;
  end

  assign rst = scan_mode ? ~reset_n : held;

endmodule
