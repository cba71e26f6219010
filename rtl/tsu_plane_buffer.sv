module tsu_plane_buffer
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pw_valid,
  input  logic [383:0] pw_data,

  input  logic         psb_reserve,
  input  logic         psb_release,
  output logic         psb_can_reserve,

  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [383:0] ps_data
);

  // the macros plus the output and skid registers
  localparam int CAPACITY = PSB_DEPTH + 2;
  localparam int PTR_BITS = $clog2(PSB_DEPTH);
  localparam int USED_BITS = $clog2(CAPACITY + 1);

  // write on even cycles, read on odd
  logic phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // holding register for a write that arrives on an odd cycle, or on an
  // even cycle while the previous one is still waiting
  logic         hold_valid_q;
  logic [383:0] hold_data_q;
  logic         hold_load;
  logic         hold_clk;

  assign hold_load = pw_valid & (phase_q | hold_valid_q);

  tsu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= pw_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
    end else if (!phase_q) begin
      hold_valid_q <= 1'b0;
    end
  end

  // macro access
  logic [PTR_BITS:0] write_ptr_q;
  logic [PTR_BITS:0] read_ptr_q;
  logic              ram_write;
  logic              ram_read;
  logic              ram_empty;
  logic [383:0]      ram_wr_data;
  logic [383:0]      ram_rd_data;
  logic [PTR_BITS-1:0] ram_addr;

  // registered output stage
  logic         out_valid_q;
  logic         skid_valid_q;
  logic         read_pending_q;
  logic         pop;

  assign pop       = out_valid_q & ps_ready;
  assign ram_empty = write_ptr_q == read_ptr_q;
  assign ram_write = ~phase_q & (hold_valid_q | pw_valid);
  assign ram_read  = phase_q & ~ram_empty & ~(out_valid_q & skid_valid_q);

  assign ram_wr_data = hold_valid_q ? hold_data_q : pw_data;
  assign ram_addr    = ram_write ? write_ptr_q[PTR_BITS-1:0] : read_ptr_q[PTR_BITS-1:0];

  tsu_sram_psb u_psb (
    .clk     (clk),
    .en      (ram_write | ram_read),
    .write   (ram_write),
    .addr    (ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q    <= '0;
      read_ptr_q     <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (ram_write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (ram_read) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      read_pending_q <= ram_read;
    end
  end

  // output and skid registers
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;
  logic [383:0] skid_data_q;
  logic [383:0] out_data_q;

  assign out_load  = (skid_valid_q | read_pending_q) & (~out_valid_q | pop);
  assign skid_load = read_pending_q & skid_valid_q & pop
                   | read_pending_q & ~skid_valid_q & out_valid_q & ~pop;

  tsu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  tsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : ram_rd_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= ram_rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= 1'b1;
      end else if (pop) begin
        out_valid_q <= 1'b0;
      end
      if (skid_load) begin
        skid_valid_q <= 1'b1;
      end else if (out_load) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  assign ps_valid = out_valid_q;
  assign ps_data  = out_data_q;

  // reservations cover every plane set from acceptance in setup to the port
  logic [USED_BITS-1:0] used_q;
  logic [USED_BITS-1:0] used_next;

  assign used_next = used_q
                   + USED_BITS'(psb_reserve)
                   - USED_BITS'(psb_release)
                   - USED_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q          <= '0;
      psb_can_reserve <= 1'b0;
    end else begin
      used_q          <= used_next;
      psb_can_reserve <= used_next < USED_BITS'(CAPACITY);
    end
  end

endmodule
