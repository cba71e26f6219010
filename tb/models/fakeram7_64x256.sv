module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [255:0] wd_in,
  input  logic         clk
);

  logic [255:0] array [64];
  logic [255:0] read_data;

  // models power up with zero read data to keep four-state runs free of x
  initial begin
    read_data = '0;
  end

  // a write cycle leaves the read data unchanged
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      array[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_data <= array[addr_in];
    end
  end

  assign rd_out = read_data;

endmodule
