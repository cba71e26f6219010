`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int WATCH_CYCLES      = 300;
  localparam int APB_TIMEOUT       = 64;
  localparam int CREDIT_TIMEOUT    = 600;
  localparam int HANDSHAKE_TIMEOUT = 100;

  localparam logic [11:0] ADDR_ID            = 12'h10C;
  localparam logic [11:0] ADDR_CNT_TRIANGLES = 12'h140;
  localparam logic [11:0] ADDR_Q0_SCALE_X    = 12'h008;
  localparam logic [31:0] BLOCK_ID           = 32'h5453_5501;
  localparam logic [31:0] SCALE_RESET        = 32'h3F80_0000;
  localparam logic [31:0] SCALE_WRITTEN      = 32'h4000_0000;

  // clocks, 1,111 ps and 5 ns with no common phase
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // ports
  logic         rst_n;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [4:0]   vtx_slot;
  logic [127:0] vtx_pos;
  logic         tri_valid;
  logic         tri_ready;
  logic [4:0]   tri_slot0;
  logic [4:0]   tri_slot1;
  logic [4:0]   tri_slot2;
  logic [15:0]  tri_tag;
  logic [1:0]   tri_cull;
  logic         ret_valid;
  logic         ret_ready;
  logic [15:0]  ret_tag;
  logic         ps_valid;
  logic         ps_ready;
  logic [383:0] ps_data;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tsu u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_slot    (vtx_slot),
    .vtx_pos     (vtx_pos),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_slot0   (tri_slot0),
    .tri_slot1   (tri_slot1),
    .tri_slot2   (tri_slot2),
    .tri_tag     (tri_tag),
    .tri_cull    (tri_cull),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_tag     (ret_tag),
    .ps_valid    (ps_valid),
    .ps_ready    (ps_ready),
    .ps_data     (ps_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // the memory models start their read registers at 0, so they are set back
  // to x here before the first clock edge to start the memories fully unknown
  initial begin
    #0.001;
`ifdef FOUR_STATE_NETLIST
    u_dut.\u_vertex_buffer.u_sram.u_macro0 .read_data = 'x;
    u_dut.\u_vertex_buffer.u_sram.u_macro1 .read_data = 'x;
    u_dut.\u_vertex_buffer.u_sram.u_macro2 .read_data = 'x;
    u_dut.\u_wvs.u_macro0 .read_data = 'x;
    u_dut.\u_wvs.u_macro1 .read_data = 'x;
    u_dut.\u_plane_buffer.u_psb.u_macro0 .read_data = 'x;
    u_dut.\u_plane_buffer.u_psb.u_macro1 .read_data = 'x;
`else
    u_dut.u_vertex_buffer.u_sram.u_macro0.read_data = 'x;
    u_dut.u_vertex_buffer.u_sram.u_macro1.read_data = 'x;
    u_dut.u_vertex_buffer.u_sram.u_macro2.read_data = 'x;
    u_dut.u_wvs.u_macro0.read_data = 'x;
    u_dut.u_wvs.u_macro1.read_data = 'x;
    u_dut.u_plane_buffer.u_psb.u_macro0.read_data = 'x;
    u_dut.u_plane_buffer.u_psb.u_macro1.read_data = 'x;
`endif
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // known control outputs on clk
  task automatic watch_core(input string phase, input int cycles);
    string names [4] = '{"vtx_ready", "tri_ready", "ret_valid", "ps_valid"};
    realtime first_bad [4] = '{-1.0, -1.0, -1.0, -1.0};
    logic [3:0] value;

    repeat (cycles) begin
      @(negedge clk);
      value = {ps_valid, ret_valid, tri_ready, vtx_ready};
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(value[i]) && first_bad[i] < 0.0) begin
          first_bad[i] = $realtime;
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (first_bad[i] < 0.0) begin
        report(1'b1, $sformatf("%s: %s known for %0d clk cycles", phase, names[i], cycles));
      end else begin
        report(1'b0, $sformatf("%s: %s unknown at %.3f ns", phase, names[i], first_bad[i]));
      end
    end
  endtask

  // known control outputs on pclk
  task automatic watch_apb(input string phase, input int cycles);
    string names [2] = '{"apb_pready", "apb_pslverr"};
    realtime first_bad [2] = '{-1.0, -1.0};
    logic [1:0] value;

    repeat (cycles) begin
      @(negedge pclk);
      value = {apb_pslverr, apb_pready};
      for (int i = 0; i < 2; i++) begin
        if ($isunknown(value[i]) && first_bad[i] < 0.0) begin
          first_bad[i] = $realtime;
        end
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (first_bad[i] < 0.0) begin
        report(1'b1, $sformatf("%s: %s known for %0d pclk cycles", phase, names[i], cycles));
      end else begin
        report(1'b0, $sformatf("%s: %s unknown at %.3f ns", phase, names[i], first_bad[i]));
      end
    end
  endtask

  // resets, driven between edges and held for the minimum count of sampling edges
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // one apb read, with a timeout
  task automatic apb_read(input string phase, input logic [11:0] address, input logic [31:0] expected,
                          input bit check_value);
    int waited;
    bit done;
    logic [31:0] data;
    logic error;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;

    waited = 0;
    done   = 1'b0;
    while (!done && waited < APB_TIMEOUT) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        data  = apb_prdata;
        error = apb_pslverr;
        done  = 1'b1;
      end
      waited++;
    end

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;

    if (!done) begin
      report(1'b0, $sformatf("%s: read of 0x%03h got no pready in %0d pclk cycles", phase, address, APB_TIMEOUT));
    end else if ($isunknown(data) || $isunknown(error)) begin
      report(1'b0, $sformatf("%s: read of 0x%03h completed with prdata %h, pslverr %b", phase, address, data, error));
    end else if (error || (check_value && data !== expected)) begin
      report(1'b0, $sformatf("%s: read of 0x%03h gave %08h, pslverr %b, expected %08h", phase, address, data, error,
                             expected));
    end else begin
      report(1'b1, $sformatf("%s: read of 0x%03h gave %08h after %0d pclk cycles", phase, address, data, waited));
    end
  endtask

  // one apb write, with a timeout
  task automatic apb_write(input string phase, input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit done;
    logic error;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;

    waited = 0;
    done   = 1'b0;
    while (!done && waited < APB_TIMEOUT) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        error = apb_pslverr;
        done  = 1'b1;
      end
      waited++;
    end

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    if (!done) begin
      report(1'b0, $sformatf("%s: write of 0x%03h got no pready in %0d pclk cycles", phase, address, APB_TIMEOUT));
    end else begin
      report(error === 1'b0, $sformatf("%s: write of 0x%03h completed with pslverr %b", phase, address, error));
    end
  endtask

  // vertex write, waiting for ready
  task automatic write_vertex(input string phase, input logic [4:0] slot, input logic [127:0] position);
    int waited = 0;

    @(negedge clk);
    vtx_valid = 1'b1;
    vtx_slot  = slot;
    vtx_pos   = position;
    do begin
      @(posedge clk);
      waited++;
    end while (vtx_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    @(negedge clk);
    vtx_valid = 1'b0;

    if (waited >= HANDSHAKE_TIMEOUT) begin
      report(1'b0, $sformatf("%s: vertex write to slot %0d not accepted in %0d clk cycles", phase, slot, waited));
    end
  endtask

  // one triangle in the first quadrant, then its credit
  task automatic send_triangle(input string phase, input logic [15:0] tag);
    int waited;
    bit credit;
    bit plane_set;

    write_vertex(phase, 5'd0, {32'h3F80_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h3F00_0000});
    write_vertex(phase, 5'd1, {32'h3F80_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h3F19_999A});
    write_vertex(phase, 5'd2, {32'h3F80_0000, 32'h3F00_0000, 32'h3F19_999A, 32'h3F00_0000});

    @(negedge clk);
    tri_valid = 1'b1;
    tri_slot0 = 5'd0;
    tri_slot1 = 5'd1;
    tri_slot2 = 5'd2;
    tri_tag   = tag;
    tri_cull  = 2'b00;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (tri_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    @(negedge clk);
    tri_valid = 1'b0;

    if (waited >= HANDSHAKE_TIMEOUT) begin
      report(1'b0, $sformatf("%s: triangle not accepted in %0d clk cycles", phase, waited));
      return;
    end

    waited    = 0;
    credit    = 1'b0;
    plane_set = 1'b0;
    while (!credit && waited < CREDIT_TIMEOUT) begin
      @(posedge clk);
      if (ps_valid === 1'b1) begin
        plane_set = 1'b1;
      end
      if (ret_valid === 1'b1) begin
        credit = 1'b1;
        report(ret_tag === tag, $sformatf("%s: credit tag %h, expected %h", phase, ret_tag, tag));
      end
      waited++;
    end

    if (!credit) begin
      report(1'b0, $sformatf("%s: no credit in %0d clk cycles", phase, CREDIT_TIMEOUT));
    end

    // plane setup may still be writing the plane set when the credit leaves
    repeat (40) begin
      @(posedge clk);
      if (ps_valid === 1'b1) begin
        plane_set = 1'b1;
      end
    end
    report(plane_set, $sformatf("%s: plane set seen for tag %h", phase, tag));
  endtask

  // traffic after a reset, with the control outputs watched throughout
  task automatic traffic(input string phase, input logic [15:0] tag, input logic [31:0] triangles);
    fork
      watch_core({phase, ", traffic"}, CREDIT_TIMEOUT);
      watch_apb({phase, ", traffic"}, CREDIT_TIMEOUT / 4);
      send_triangle(phase, tag);
    join
    apb_read(phase, ADDR_CNT_TRIANGLES, triangles, 1'b1);
  endtask

  // inputs known from time 0, scan held off
  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    vtx_valid   = 1'b0;
    vtx_slot    = '0;
    vtx_pos     = '0;
    tri_valid   = 1'b0;
    tri_slot0   = '0;
    tri_slot1   = '0;
    tri_slot2   = '0;
    tri_tag     = '0;
    tri_cull    = '0;
    ret_ready   = 1'b1;
    ps_ready    = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // outputs still unknown before the resets take effect, else the run did not start from x
  initial begin
    @(negedge clk);
    report($isunknown({vtx_ready, tri_ready, ret_valid, ps_valid}),
           $sformatf("power-up: clk outputs %b%b%b%b before the reset takes effect", vtx_ready, tri_ready,
                     ret_valid, ps_valid));
  end

  initial begin
    @(negedge pclk);
    report($isunknown({apb_pready, apb_pslverr}),
           $sformatf("power-up: pclk outputs %b%b before the reset takes effect", apb_pready, apb_pslverr));
  end

  // the three cases
  initial begin
    // both resets from power-up
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (APB_RESET_CYCLES) @(posedge pclk);
    join
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    fork
      watch_core("both resets", WATCH_CYCLES);
      watch_apb("both resets", WATCH_CYCLES);
    join
    apb_read("both resets", ADDR_ID, BLOCK_ID, 1'b1);
    traffic("both resets", 16'hA001, 32'd1);
    apb_write("both resets", ADDR_Q0_SCALE_X, SCALE_WRITTEN);
    apb_read("both resets", ADDR_Q0_SCALE_X, SCALE_WRITTEN, 1'b1);

    // core reset alone, apb domain running
    core_reset();
    fork
      watch_core("core reset alone", WATCH_CYCLES);
      watch_apb("core reset alone", WATCH_CYCLES / 4);
    join
    apb_read("core reset alone", ADDR_ID, BLOCK_ID, 1'b1);
    apb_read("core reset alone", ADDR_Q0_SCALE_X, SCALE_RESET, 1'b1);
    traffic("core reset alone", 16'hA002, 32'd1);

    // apb reset alone, core running
    apb_reset();
    fork
      watch_core("apb reset alone", WATCH_CYCLES * 4);
      watch_apb("apb reset alone", WATCH_CYCLES);
    join
    apb_read("apb reset alone", ADDR_ID, BLOCK_ID, 1'b1);
    traffic("apb reset alone", 16'hA003, 32'd2);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

  // a hang counts as a failure
  initial begin
    #200000;
    $display("FAIL simulation did not finish by 200 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "four-state check timed out");
  end

endmodule
