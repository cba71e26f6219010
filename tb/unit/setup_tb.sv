`timescale 1ns / 1ps

module setup_tb;
  import tsu_pkg::*;

  localparam int MAX_EMISSIONS = 20000;
  localparam int BURST         = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // unit under test
  logic         iss_valid;
  logic         iss_ready;
  logic [4:0]   iss_tid;
  logic [1:0]   iss_quad;
  logic [4:0]   iss_slot0;
  logic [4:0]   iss_slot1;
  logic [4:0]   iss_slot2;
  logic [1:0]   iss_cull;
  logic [15:0]  iss_tag;
  logic         iss_last;
  logic         wvs_rd_en;
  logic [6:0]   wvs_rd_addr;
  logic [127:0] wvs_rd_data;
  logic         psb_can_reserve;
  logic         psb_reserve;
  logic         psb_release;
  logic         pw_valid;
  logic [383:0] pw_data;
  logic         done_valid;
  logic [4:0]   done_tid;
  logic         cnt_emit_pulse;
  logic         cnt_zero_pulse;
  logic         cnt_backface_pulse;
  logic         cnt_wneg_pulse;
  logic         cnt_nonfinite_pulse;
  logic         cnt_range_pulse;
  logic         setup_idle;

  tsu_plane_setup dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_tid             (iss_tid),
    .iss_quad            (iss_quad),
    .iss_slot0           (iss_slot0),
    .iss_slot1           (iss_slot1),
    .iss_slot2           (iss_slot2),
    .iss_cull            (iss_cull),
    .iss_tag             (iss_tag),
    .iss_last            (iss_last),
    .wvs_rd_en           (wvs_rd_en),
    .wvs_rd_addr         (wvs_rd_addr),
    .wvs_rd_data         (wvs_rd_data),
    .psb_can_reserve     (psb_can_reserve),
    .psb_reserve         (psb_reserve),
    .psb_release         (psb_release),
    .pw_valid            (pw_valid),
    .pw_data             (pw_data),
    .done_valid          (done_valid),
    .done_tid            (done_tid),
    .cnt_emit_pulse      (cnt_emit_pulse),
    .cnt_zero_pulse      (cnt_zero_pulse),
    .cnt_backface_pulse  (cnt_backface_pulse),
    .cnt_wneg_pulse      (cnt_wneg_pulse),
    .cnt_nonfinite_pulse (cnt_nonfinite_pulse),
    .cnt_range_pulse     (cnt_range_pulse),
    .setup_idle          (setup_idle)
  );

  // warped-vertex store, output is garbage in cycles without a read
  logic [127:0] wvs [128];

  always @(posedge clk) begin
    if (wvs_rd_en) begin
      wvs_rd_data <= wvs[wvs_rd_addr];
    end else begin
      wvs_rd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // vectors
  logic [511:0] stimulus [MAX_EMISSIONS];
  logic [399:0] expected [MAX_EMISSIONS];
  int           count;
  string        stim_file;
  string        expect_file;
  int           file;

  initial begin
    if (!$value$plusargs("count=%d", count)) begin
      count = 1000;
    end
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "setup_tb: +stim= and +expect= are required");
    end
    if (count < 2 * BURST || count > MAX_EMISSIONS) begin
      $fatal(1, "setup_tb: +count must lie between %0d and %0d", 2 * BURST, MAX_EMISSIONS);
    end
    file = $fopen(stim_file, "r");
    if (file == 0) begin
      $fatal(1, "setup_tb: cannot open %s", stim_file);
    end
    $fclose(file);
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      $fatal(1, "setup_tb: cannot open %s", expect_file);
    end
    $fclose(file);
    $readmemh(stim_file, stimulus, 0, count - 1);
    $readmemh(expect_file, expected, 0, count - 1);
  end

  // cycle count and acceptance record
  int cycle;
  int accept_cycle [MAX_EMISSIONS];
  int accepted;
  int retired;
  int errors;
  int dropped;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // driver, changes inputs at the falling edge
  int  index;
  int  idle;
  bit  presenting;
  bit  refuse;

  initial begin
    cycle           = 0;
    accepted        = 0;
    retired         = 0;
    errors          = 0;
    iss_valid       = 1'b0;
    psb_can_reserve = 1'b1;
    presenting      = 1'b0;
    index           = 0;
    for (int a = 0; a < 128; a++) begin
      wvs[a] = {$urandom, $urandom, $urandom, $urandom};
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;

    while (index < count) begin
      @(negedge clk);
      if (!presenting && index == count / 2) begin
        // core reset with emissions in flight, which are dropped
        iss_valid = 1'b0;
        repeat (dut.AT_OUTPUT / 2) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        repeat (7) begin
          @(negedge clk);
          #1;
          if (iss_ready || pw_valid || psb_release || done_valid || !setup_idle) begin
            $display("ERROR cycle %0d: unit active in reset", cycle);
            errors++;
          end
        end
        rst     = 1'b0;
        dropped = accepted - retired;
        retired = accepted;
        if (dropped == 0) begin
          $display("ERROR reset met no emission in flight");
          errors++;
        end
      end
      if (!presenting) begin
        idle   = int'(stimulus[index][455:448]);
        refuse = stimulus[index][456];
        if (idle > 0) begin
          iss_valid = 1'b0;
          {iss_tid, iss_quad, iss_slot0, iss_slot1, iss_slot2, iss_cull, iss_tag, iss_last} = 38'($urandom) ^ {$urandom, 6'd0};
          psb_can_reserve = refuse ? ($urandom % 4 != 0) : 1'b1;
          repeat (idle - 1) begin
            @(negedge clk);
            psb_can_reserve = refuse ? ($urandom % 4 != 0) : 1'b1;
          end
          @(negedge clk);
        end
        wvs[{stimulus[index][388:384], stimulus[index][409:408]}] = stimulus[index][127:0];
        wvs[{stimulus[index][396:392], stimulus[index][409:408]}] = stimulus[index][255:128];
        wvs[{stimulus[index][404:400], stimulus[index][409:408]}] = stimulus[index][383:256];
        iss_valid  = 1'b1;
        iss_slot0  = stimulus[index][388:384];
        iss_slot1  = stimulus[index][396:392];
        iss_slot2  = stimulus[index][404:400];
        iss_quad   = stimulus[index][409:408];
        iss_cull   = stimulus[index][413:412];
        iss_tag    = stimulus[index][431:416];
        iss_tid    = stimulus[index][436:432];
        iss_last   = stimulus[index][440];
        presenting = 1'b1;
      end
      psb_can_reserve = refuse ? ($urandom % 4 != 0) : 1'b1;
      #1;
      if (psb_reserve !== (iss_valid & iss_ready)) begin
        $display("ERROR cycle %0d: psb_reserve %b with valid %b ready %b", cycle, psb_reserve, iss_valid, iss_ready);
        errors++;
      end
      if (iss_ready && !psb_can_reserve) begin
        $display("ERROR cycle %0d: ready without a reservation", cycle);
        errors++;
      end
      if (iss_valid && iss_ready) begin
        accept_cycle[index] = cycle;
        accepted++;
        index++;
        presenting = 1'b0;
      end
    end
    @(negedge clk);
    iss_valid = 1'b0;
  end

  // acceptance spacing
  int min_spacing  = 1000;
  int burst_cycles = 0;

  always @(negedge clk) begin
    #3;
    if (accepted > 1 && accept_cycle[accepted-1] == cycle) begin
      if (cycle - accept_cycle[accepted-2] < min_spacing) begin
        min_spacing = cycle - accept_cycle[accepted-2];
      end
      if (accepted == BURST) begin
        burst_cycles = cycle - accept_cycle[0];
      end
    end
  end

  // monitor
  int          latency_min = 1000;
  int          latency_max = 0;
  int          outcome;
  logic [5:0]  pulses;
  logic [5:0]  want;
  int          seen [8];

  always @(negedge clk) begin
    #2;
    pulses = {cnt_range_pulse, cnt_nonfinite_pulse, cnt_wneg_pulse, cnt_backface_pulse, cnt_zero_pulse, cnt_emit_pulse};
    if (!rst && (pw_valid || psb_release)) begin
      if (retired >= accepted) begin
        $display("ERROR cycle %0d: output with no emission in flight", cycle);
        errors++;
      end else begin
        outcome = int'(expected[retired][391:384]);
        seen[outcome]++;
        want = 6'd0;
        case (outcome)
          1: want = 6'b000001;
          2: want = 6'b000010;
          3: want = 6'b000100;
          5: want = 6'b001000;
          6: want = 6'b010000;
          7: want = 6'b100000;
          default: want = 6'b111111;
        endcase
        if (pulses !== want) begin
          $display("ERROR emission %0d: counter pulses %b, expected %b", retired, pulses, want);
          errors++;
        end
        if (pw_valid !== (outcome == 1) || psb_release !== (outcome != 1)) begin
          $display("ERROR emission %0d: pw_valid %b psb_release %b for outcome %0d", retired, pw_valid, psb_release, outcome);
          errors++;
        end
        if (pw_valid && pw_data !== expected[retired][383:0]) begin
          $display("ERROR emission %0d: plane set\n  got    %h\n  wanted %h", retired, pw_data, expected[retired][383:0]);
          errors++;
        end
        if (done_valid !== stimulus[retired][440] || (done_valid && done_tid !== stimulus[retired][436:432])) begin
          $display("ERROR emission %0d: done %b tid %0d", retired, done_valid, done_tid);
          errors++;
        end
        if (cycle - accept_cycle[retired] < latency_min) begin
          latency_min = cycle - accept_cycle[retired];
        end
        if (cycle - accept_cycle[retired] > latency_max) begin
          latency_max = cycle - accept_cycle[retired];
        end
        retired++;
      end
    end else if (!rst && (pulses !== 6'd0 || done_valid !== 1'b0 || pw_valid !== 1'b0 || psb_release !== 1'b0)) begin
      $display("ERROR cycle %0d: pulses %b done %b without an output", cycle, pulses, done_valid);
      errors++;
    end
    if (pw_valid && psb_release) begin
      $display("ERROR cycle %0d: pw_valid and psb_release together", cycle);
      errors++;
    end
    if (errors > 20) begin
      $fatal(1, "setup_tb: too many errors");
    end
  end

  // schedule as elaborated
  initial begin
    $display("setup_tb: output stage %0d, %0d multipliers, %0d adders", dut.AT_OUTPUT, dut.NUM_MULS, dut.NUM_ADDS);
    for (int op = 0; op < dut.NUM_OPS; op++) begin
      $display("setup_tb: op %0d %s unit %0d start %0d", op, dut.op_is_mul(op) ? "mul" : "add", dut.OP_UNIT[op], dut.OP_START[op]);
    end
    for (int value = 0; value < dut.NUM_VALUES; value++) begin
      $display("setup_tb: value %0d appears %0d depth %0d", value, dut.value_time(value), dut.value_depth(value));
    end
  end

  // end of run
  initial begin
    wait (retired == count || cycle > 200 * count + 1000);
    repeat (4) @(negedge clk);
    #4;
    if (retired != count) begin
      $display("ERROR %0d of %0d emissions retired or dropped", retired, count);
      errors++;
    end
    if (!setup_idle) begin
      $display("ERROR setup_idle low at the end");
      errors++;
    end
    if (latency_min != latency_max) begin
      $display("ERROR latency varies from %0d to %0d", latency_min, latency_max);
      errors++;
    end
    if (burst_cycles != (BURST - 1) * SETUP_CYCLES) begin
      $display("ERROR first %0d emissions took %0d cycles, expected %0d", BURST, burst_cycles, (BURST - 1) * SETUP_CYCLES);
      errors++;
    end
    if (min_spacing < SETUP_CYCLES) begin
      $display("ERROR emissions accepted %0d cycles apart", min_spacing);
      errors++;
    end
    $display("setup_tb: SETUP_CYCLES %0d, FP_MUL_LAT %0d, FP_ADD_LAT %0d", SETUP_CYCLES, FP_MUL_LAT, FP_ADD_LAT);
    $display("setup_tb: %0d emissions, emit %0d, zero_area %0d, backface %0d, wneg %0d, nonfinite %0d, range %0d",
             retired, seen[1], seen[2], seen[3], seen[5], seen[6], seen[7]);
    $display("setup_tb: reset in mid-traffic dropped %0d emissions", dropped);
    $display("setup_tb: latency %0d cycles, minimum spacing %0d, burst %0d cycles for %0d emissions",
             latency_max, min_spacing, burst_cycles, BURST);
    if (errors != 0) begin
      $fatal(1, "setup_tb: FAIL, %0d errors", errors);
    end
    $display("setup_tb: PASS");
    $finish;
  end

endmodule
