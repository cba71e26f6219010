module tsu_sram_vb (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [4:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [4:0]   rd_addr,
  output logic [127:0] rd_data
);

  // three 46-bit macros side by side, the top 10 bits of the last one unused
  logic [137:0] write_word;
  logic [137:0] write_mask;
  logic [137:0] read_word;

  assign write_word = {10'd0, wr_data};
  assign write_mask = {10'd0, {128{1'b1}}};

  fakeregfile_32x46 u_macro0 (
    .rdata_out (read_word[45:0]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (write_word[45:0]),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  (write_mask[45:0]),
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_32x46 u_macro1 (
    .rdata_out (read_word[91:46]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (write_word[91:46]),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  (write_mask[91:46]),
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_32x46 u_macro2 (
    .rdata_out (read_word[137:92]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (write_word[137:92]),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  (write_mask[137:92]),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign rd_data = read_word[127:0];

  logic unused_bits;
  assign unused_bits = ^read_word[137:128];

endmodule
