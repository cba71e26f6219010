module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] array [32];
  logic [45:0] read_data;

  // models power up with zero read data to keep four-state runs free of x
  initial begin
    read_data = '0;
  end

  // masked write, bits outside the mask keep their old value
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the entry being written in the same cycle returns the old contents
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= array[raddr_in];
    end
  end

  assign rdata_out = read_data;

endmodule
