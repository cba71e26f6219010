module warp_lane_tb;
  import tsu_pkg::*;

  localparam int SIZE    = 1 << 17;
  localparam int LATENCY = 3 + 3 * FP_MUL_LAT + 3 * FP_ADD_LAT + FP_RECIP_LAT;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic [143:0] operations [SIZE];
  logic [135:0] expected   [SIZE];

  // device under test
  logic         wreq_valid = 1'b0;
  logic [4:0]   wreq_slot;
  logic [1:0]   wreq_quad;
  logic         vb_rd_en;
  logic [4:0]   vb_rd_slot;
  logic [127:0] vb_rd_data;
  logic [767:0] cfg_quad;
  logic         wvs_wr_en;
  logic [6:0]   wvs_wr_addr;
  logic [127:0] wvs_wr_data;
  logic         wdone_valid;
  logic [4:0]   wdone_slot;
  logic [1:0]   wdone_quad;
  logic         lane_idle;

  tsu_warp_lane u_lane (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .wreq_valid  (wreq_valid),
    .wreq_slot   (wreq_slot),
    .wreq_quad   (wreq_quad),
    .vb_rd_en    (vb_rd_en),
    .vb_rd_slot  (vb_rd_slot),
    .vb_rd_data  (vb_rd_data),
    .cfg_quad    (cfg_quad),
    .wvs_wr_en   (wvs_wr_en),
    .wvs_wr_addr (wvs_wr_addr),
    .wvs_wr_data (wvs_wr_data),
    .wdone_valid (wdone_valid),
    .wdone_slot  (wdone_slot),
    .wdone_quad  (wdone_quad),
    .lane_idle   (lane_idle)
  );

  // vertex buffer, data one cycle after the read
  logic [127:0] vertex_buffer [32];

  always_ff @(posedge clk) begin
    if (vb_rd_en) begin
      vb_rd_data <= vertex_buffer[vb_rd_slot];
    end else begin
      vb_rd_data <= 'x;
    end
  end

  int request_cycle [SIZE];
  int requests = 0;
  int writes   = 0;
  int dones    = 0;
  int errors   = 0;
  int cycle    = 0;
  int last_request = -1000;
  int next_op  = 0;
  int gap      = -1;
  int slot;
  string folder;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/lane.vec"}, operations);
    $readmemh({folder, "/lane.exp"}, expected);
    if (operations[0][143:140] === 4'hx || expected[0][0] === 1'bx) begin
      $fatal(1, "vector files missing or empty in %s", folder);
    end

    cfg_quad = 'x;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    forever begin
      @(negedge clk);
      cycle++;

      // results of the cycle
      if (lane_idle !== (cycle - last_request > LATENCY + 1)) begin
        fail($sformatf("lane_idle %b, last request in cycle %0d", lane_idle, last_request));
      end
      if (wvs_wr_en === 1'b1) begin
        if (writes >= requests) begin
          fail("write without a request");
        end else begin
          if (cycle != request_cycle[writes] + LATENCY) begin
            fail($sformatf("write %0d in cycle %0d, request in cycle %0d", writes, cycle, request_cycle[writes]));
          end
          if ({1'b0, wvs_wr_addr, wvs_wr_data} !== expected[writes]) begin
            fail($sformatf("write %0d got %h %h expected %h %h", writes, wvs_wr_addr, wvs_wr_data, expected[writes][134:128], expected[writes][127:0]));
          end
        end
        writes++;
      end else if (wvs_wr_en !== 1'b0) begin
        fail("wvs_wr_en unknown");
      end
      if (wdone_valid === 1'b1) begin
        if (dones >= writes || cycle != request_cycle[dones] + LATENCY + 1 || {wdone_slot, wdone_quad} !== expected[dones][134:128]) begin
          fail($sformatf("done %0d slot %0d quad %0d", dones, wdone_slot, wdone_quad));
        end
        dones++;
      end else if (wdone_valid !== 1'b0) begin
        fail("wdone_valid unknown");
      end

      // stimulus of the cycle
      wreq_valid = 1'b0;
      wreq_slot  = 'x;
      wreq_quad  = 'x;
      while (operations[next_op][143:140] == 4'h1 || operations[next_op][143:140] == 4'h2) begin
        if (operations[next_op][143:140] == 4'h1) begin
          cfg_quad[32 * operations[next_op][36:32] +: 32] = operations[next_op][31:0];
        end else begin
          vertex_buffer[operations[next_op][132:128]] = operations[next_op][127:0];
        end
        next_op++;
      end
      if (operations[next_op][143:140] == 4'h4) begin
        if (lane_idle && dones == requests) begin
          next_op++;
          if (operations[next_op][143:140] !== 4'h1 && operations[next_op][143:140] !== 4'h2 && operations[next_op][143:140] !== 4'h3 && operations[next_op][143:140] !== 4'h4) begin
            break;
          end
        end
      end else if (operations[next_op][143:140] == 4'h3) begin
        if (gap < 0) begin
          gap = int'(operations[next_op][15:8]);
        end
        if (gap == 0) begin
          wreq_valid = 1'b1;
          wreq_slot  = operations[next_op][4:0];
          wreq_quad  = operations[next_op][6:5];
          request_cycle[requests] = cycle;
          requests++;
          last_request = cycle;
          next_op++;
        end
        gap--;
      end else begin
        break;
      end
    end

    $display("warp_lane_tb: %0d requests, %0d writes, %0d completions, latency %0d cycles to the WVS write", requests, writes, dones, LATENCY);
    if (errors != 0 || requests == 0 || writes != requests || dones != requests) begin
      $fatal(1, "warp_lane_tb: FAILED with %0d errors", errors);
    end
    $display("warp_lane_tb: PASSED");
    $finish;
  end

endmodule
