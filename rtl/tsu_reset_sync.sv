module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;
  logic reset_pin;
  logic bypass;

  // the raw reset only enters the first stage
  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    held <= meta;
  end

  // scan mode takes the pin straight; kit cells keep synthesis from folding the bypass
  // into the synchronizer's output, where scan_mode = 0 would no longer cut the pin off
  assign reset_pin = ~reset_n;

  AND2x2_ASAP7_75t_L u_bypass (
    .A (scan_mode),
    .B (reset_pin),
    .Y (bypass)
  );

  OR2x2_ASAP7_75t_L u_merge (
    .A (held),
    .B (bypass),
    .Y (rst)
  );

endmodule
