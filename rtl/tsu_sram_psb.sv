module tsu_sram_psb (
  input  logic         clk,
  input  logic         en,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [383:0] wr_data,
  output logic [383:0] rd_data
);

  // 192 bits in each macro, the upper 64 bits of every word unused
  logic [255:0] read_low;
  logic [255:0] read_high;

  fakeram7_64x256 u_macro0 (
    .rd_out  (read_low),
    .addr_in (addr),
    .we_in   (write),
    .ce_in   (en),
    .wd_in   ({64'd0, wr_data[191:0]}),
    .clk     (clk)
  );

  fakeram7_64x256 u_macro1 (
    .rd_out  (read_high),
    .addr_in (addr),
    .we_in   (write),
    .ce_in   (en),
    .wd_in   ({64'd0, wr_data[383:192]}),
    .clk     (clk)
  );

  assign rd_data = {read_high[191:0], read_low[191:0]};

  logic unused_bits;
  assign unused_bits = ^{read_high[255:192], read_low[255:192]};

endmodule
