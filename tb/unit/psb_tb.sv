module psb_tb;
  import tsu_pkg::*;

  localparam int CAPACITY = PSB_DEPTH + 2;
  localparam int LATENCY  = 9;

  logic         clk = 1'b0;
  logic         rst;
  logic         pw_valid;
  logic [383:0] pw_data;
  logic         psb_reserve;
  logic         psb_release;
  logic         psb_can_reserve;
  logic         ps_valid;
  logic         ps_ready;
  logic [383:0] ps_data;

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  tsu_plane_buffer dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .pw_valid        (pw_valid),
    .pw_data         (pw_data),
    .psb_reserve     (psb_reserve),
    .psb_release     (psb_release),
    .psb_can_reserve (psb_can_reserve),
    .ps_valid        (ps_valid),
    .ps_ready        (ps_ready),
    .ps_data         (ps_data)
  );

  // stand-in for plane setup: every reservation finishes LATENCY cycles
  // later, as a written plane set or as a culled emission
  typedef struct {
    longint       finish;
    bit           culled;
    logic [383:0] data;
  } emission_t;

  emission_t    pipeline [$];
  logic [383:0] expected [$];

  longint cycle;
  int     errors;
  int     gap;
  int     next_gap;
  int     outstanding;
  int     max_outstanding;
  int     written;
  int     popped;
  int     culled;
  int     ready_percent;
  int     reserve_percent;
  int     cull_percent;
  bit     rst_prev;
  bit     hold_prev;
  logic [383:0] data_prev;
  longint first_pop;
  longint last_pop;
  int     window_pops;
  longint write_cycle;
  longint valid_rise;
  bit     valid_prev;

  function automatic logic [383:0] random_set();
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // one pass per cycle, 1 ps after the edge, so decisions see this cycle's outputs
  always @(posedge clk) begin
    #1;
    if (rst_prev) begin
      cycle = 0;
    end else begin
      cycle++;
    end
    rst_prev = rst;

    if (!rst_prev) begin
      // even/odd rule at the macro pins
      if (dut.u_psb.en && dut.u_psb.write && cycle[0]) begin
        fail("macro write on an odd cycle");
      end
      if (dut.u_psb.en && !dut.u_psb.write && !cycle[0]) begin
        fail("macro read on an even cycle");
      end
      if (int'(dut.write_ptr_q - dut.read_ptr_q) > PSB_DEPTH) begin
        fail("macro holds more than its depth");
      end

      // output stays put while stalled
      if (hold_prev && (!ps_valid || ps_data !== data_prev)) begin
        fail("ps_valid or ps_data changed while stalled");
      end

      if (ps_valid && !valid_prev) begin
        valid_rise = cycle;
      end
      valid_prev = ps_valid;

      // output side
      ps_ready = ($urandom_range(99) < ready_percent);
      hold_prev = ps_valid && !ps_ready;
      data_prev = ps_data;
      if (ps_valid && ps_ready) begin
        if (expected.size() == 0) begin
          fail("plane set out with none written");
        end else begin
          if (ps_data !== expected[0]) begin
            fail($sformatf("plane set %0d differs", popped));
          end
          void'(expected.pop_front());
        end
        popped++;
        outstanding--;
        if (first_pop < 0) begin
          first_pop = cycle;
        end
        last_pop = cycle;
        window_pops++;
      end

      // finishing emissions
      pw_valid    = 1'b0;
      psb_release = 1'b0;
      if (pipeline.size() != 0 && pipeline[0].finish == cycle) begin
        if (pipeline[0].culled) begin
          psb_release = 1'b1;
          outstanding--;
          culled++;
        end else begin
          pw_valid = 1'b1;
          pw_data  = pipeline[0].data;
          expected.push_back(pipeline[0].data);
          write_cycle = cycle;
          written++;
        end
        void'(pipeline.pop_front());
      end

      // new emissions, never closer than two cycles
      psb_reserve = 1'b0;
      gap++;
      if (psb_can_reserve && gap >= next_gap && $urandom_range(99) < reserve_percent) begin
        emission_t emission;
        emission.finish = cycle + LATENCY;
        emission.culled = ($urandom_range(99) < cull_percent);
        emission.data   = random_set();
        pipeline.push_back(emission);
        psb_reserve = 1'b1;
        outstanding++;
        gap = 0;
        next_gap = $urandom_range(6, 2);
      end
      if (outstanding > CAPACITY) begin
        fail($sformatf("%0d plane sets reserved, capacity %0d", outstanding, CAPACITY));
      end
      if (outstanding > max_outstanding) begin
        max_outstanding = outstanding;
      end
    end
  end

  task automatic run(int cycles, int ready, int reserve, int cull);
    ready_percent   = ready;
    reserve_percent = reserve;
    cull_percent    = cull;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    reserve_percent = 0;
    ready_percent   = 100;
    repeat (LATENCY + 2 * CAPACITY + 20) @(posedge clk);
  endtask

  int     latency_even;
  int     latency_odd;

  initial begin
    errors          = 0;
    rst             = 1'b1;
    rst_prev        = 1'b1;
    pw_valid        = 1'b0;
    pw_data         = '0;
    psb_reserve     = 1'b0;
    psb_release     = 1'b0;
    ps_ready        = 1'b0;
    gap             = 0;
    next_gap        = 2;
    outstanding     = 0;
    max_outstanding = 0;
    ready_percent   = 0;
    reserve_percent = 0;
    cull_percent    = 0;
    hold_prev       = 1'b0;
    valid_prev      = 1'b0;
    first_pop       = -1;
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;

    // latency of a lone plane set, written on an even and on an odd cycle
    ready_percent = 100;
    for (int parity = 0; parity < 2; parity++) begin
      do @(posedge clk); while (((cycle + 1 + LATENCY) % 2) != parity);
      reserve_percent = 100;
      @(posedge clk);
      reserve_percent = 0;
      repeat (LATENCY + 8) @(posedge clk);
      if (parity == 0) begin
        latency_even = int'(valid_rise - write_cycle);
      end else begin
        latency_odd = int'(valid_rise - write_cycle);
      end
    end
    $display("FIGURE psb_latency_even %0d", latency_even);
    $display("FIGURE psb_latency_odd %0d", latency_odd);

    // random traffic and random back-pressure
    run(4000, 50, 60, 20);
    run(3000, 10, 90, 10);
    run(3000, 90, 90, 30);

    // fill to the reservation limit with ps_ready low, then drain
    run(1500, 0, 100, 0);
    if (max_outstanding != CAPACITY) begin
      fail($sformatf("filled to %0d, expected %0d", max_outstanding, CAPACITY));
    end
    reserve_percent = 0;
    repeat (LATENCY + 4) @(posedge clk);
    first_pop   = -1;
    window_pops = 0;
    run(2 * CAPACITY + 20, 100, 0, 0);
    $display("FIGURE psb_drain %0d plane sets in %0d cycles", window_pops, last_pop - first_pop + 1);
    if (window_pops != CAPACITY || last_pop - first_pop > 2 * (CAPACITY - 1)) begin
      fail("drain slower than one plane set per two cycles");
    end

    // streaming with ps_ready high keeps up with setup at one per two cycles
    run(3000, 100, 100, 0);
    if (max_outstanding > CAPACITY) begin
      fail("reservations exceeded");
    end

    // random again, then empty out
    run(5000, 70, 80, 25);
    settle();
    if (expected.size() != 0 || pipeline.size() != 0 || outstanding != 0) begin
      fail($sformatf("%0d plane sets left behind", expected.size()));
    end

    $display("psb_tb: %0d written, %0d culled, %0d read, peak reservations %0d",
             written, culled, popped, max_outstanding);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "psb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
