module cfg_tb;
  import tsu_pkg::*;

  localparam int CLK       = 1111;
  localparam int PCLK_HALF = 2500;
  localparam int PCLK      = 2 * PCLK_HALF;
  localparam int N_WORDS   = 26;
  localparam int STAGES    = 6;

  localparam logic [11:0] ADDR_CONTROL = 12'h100;
  localparam logic [11:0] ADDR_STATUS  = 12'h104;
  localparam logic [11:0] ADDR_PARAMS  = 12'h108;
  localparam logic [11:0] ADDR_ID      = 12'h10C;
  localparam logic [11:0] ADDR_COUNTER = 12'h140;
  localparam logic [11:0] ADDR_CX      = 12'h080;
  localparam logic [11:0] ADDR_CY      = 12'h084;

  // clocks with a random phase between them
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  int   pclk_phase;

  initial begin
    pclk_phase = $urandom_range(PCLK - 1);
    forever begin
      #(CLK - CLK / 2) clk = 1'b1;
      #(CLK / 2) clk = 1'b0;
    end
  end

  initial begin
    #(pclk_phase);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ports
  logic        rst_n;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst;
  logic        apb_rst;
  logic        xfer_req;
  logic        xfer_open;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_busy;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  logic [767:0] cfg_quad;
  logic [31:0]  cfg_cx;
  logic [31:0]  cfg_cy;
  logic         cfg_block;
  logic         inv_all;
  logic         sweep_start;

  logic         queue_empty;
  logic [4:0]   inflight;
  logic         seq_idle;
  logic         sb_idle;
  logic         lane_idle;
  logic         setup_idle;
  logic         class_busy;
  logic         sweep_busy;
  logic [7:0]   pulses;

  tsu_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (1'b0),
    .rst       (core_rst)
  );

  tsu_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (1'b0),
    .rst       (apb_rst)
  );

  tsu_apb_bridge u_bridge (
    .pclk         (pclk),
    .rst          (apb_rst),
    .scan_en      (1'b0),
    .core_reset_n (rst_n),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .xfer_req     (xfer_req),
    .xfer_open    (xfer_open),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_busy    (xfer_busy),
    .xfer_rdata   (xfer_rdata),
    .xfer_error   (xfer_error)
  );

  tsu_config u_config (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (1'b0),
    .xfer_req            (xfer_req),
    .xfer_open           (xfer_open),
    .xfer_write          (xfer_write),
    .xfer_addr           (xfer_addr),
    .xfer_wdata          (xfer_wdata),
    .xfer_ack            (xfer_ack),
    .xfer_busy           (xfer_busy),
    .xfer_rdata          (xfer_rdata),
    .xfer_error          (xfer_error),
    .cfg_quad            (cfg_quad),
    .cfg_cx              (cfg_cx),
    .cfg_cy              (cfg_cy),
    .cfg_block           (cfg_block),
    .inv_all             (inv_all),
    .sweep_start         (sweep_start),
    .queue_empty         (queue_empty),
    .inflight            (inflight),
    .seq_idle            (seq_idle),
    .sb_idle             (sb_idle),
    .lane_idle           (lane_idle),
    .setup_idle          (setup_idle),
    .class_busy          (class_busy),
    .sweep_busy          (sweep_busy),
    .cnt_tri_pulse       (pulses[0]),
    .cnt_emit_pulse      (pulses[1]),
    .cnt_zero_pulse      (pulses[2]),
    .cnt_backface_pulse  (pulses[3]),
    .cnt_unwritten_pulse (pulses[4]),
    .cnt_wneg_pulse      (pulses[5]),
    .cnt_nonfinite_pulse (pulses[6]),
    .cnt_range_pulse     (pulses[7])
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // register model
  logic [31:0] words [N_WORDS];
  int unsigned counts [8];

  function automatic logic [31:0] reset_word(int w);
    if (w < 24 && (w % 6 == 2 || w % 6 == 3)) begin
      return 32'h3F80_0000;
    end
    return 32'h0;
  endfunction

  function automatic logic [11:0] word_addr(int w);
    if (w < 24) begin
      return 12'((w / 6) * 32 + (w % 6) * 4);
    end
    return 12'(12'h080 + (w - 24) * 4);
  endfunction

  function automatic int word_of(logic [11:0] addr);
    for (int w = 0; w < N_WORDS; w++) begin
      if (word_addr(w) == addr) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    if (word_of(addr) >= 0) return 1;
    if (addr >= ADDR_CONTROL && addr <= ADDR_ID && addr[1:0] == 0) return 1;
    if (addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 32 && addr[1:0] == 0) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] dut_word(int w);
    if (w < 24) begin
      return cfg_quad[w*32 +: 32];
    end
    return (w == 24) ? cfg_cx : cfg_cy;
  endfunction

  task automatic reset_model();
    for (int w = 0; w < N_WORDS; w++) begin
      words[w] = reset_word(w);
    end
    for (int c = 0; c < 8; c++) begin
      counts[c] = 0;
    end
  endtask

  // stand-in for the core units behind the idle flags. Work moves through
  // six stages and spends one cycle between stages where no flag shows it.
  int  stage_count [STAGES];
  int  gap_count [STAGES];
  int  items;
  int  load_percent;
  int  move_percent;
  int  hold_setup;
  bit  freeze;
  bit  block_seen;
  bit  block_seen_early;
  int  sweep_left;
  int  pulse_percent;

  assign queue_empty = (stage_count[0] == 0);
  assign class_busy  = (stage_count[1] != 0);
  assign seq_idle    = (stage_count[2] == 0);
  assign sb_idle     = (stage_count[3] == 0);
  assign lane_idle   = (stage_count[4] == 0);
  assign setup_idle  = (stage_count[5] == 0) && (hold_setup == 0);
  assign sweep_busy  = (sweep_left != 0);

  // flags are registered in the real units, so they change only at the clock edge
  always @(posedge clk) begin
    #1;
    if (core_rst) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_count[s] = 0;
        gap_count[s]   = 0;
      end
      items      = 0;
      sweep_left = 0;
      hold_setup = 0;
      block_seen = 0;
      block_seen_early = 0;
      inflight   = 0;
      pulses     = 0;
    end else begin
      if (hold_setup > 0) begin
        hold_setup--;
      end
      if (!freeze) begin
        for (int s = STAGES - 1; s >= 0; s--) begin
          if (gap_count[s] > 0) begin
            gap_count[s]--;
            if (s + 1 < STAGES) begin
              stage_count[s + 1]++;
            end else begin
              items--;
            end
          end
          if (stage_count[s] > 0 && $urandom_range(99) < move_percent) begin
            stage_count[s]--;
            gap_count[s]++;
          end
        end
        // the input ports close two cycles after cfg_block rises
        if (!block_seen && $urandom_range(99) < load_percent) begin
          stage_count[0]++;
          items++;
        end
      end
      block_seen = block_seen_early;
      block_seen_early = cfg_block;
      inflight = 5'(stage_count[2] + stage_count[3] + stage_count[4] + stage_count[5]
                    + gap_count[1] + gap_count[2] + gap_count[3] + gap_count[4]);
      if (sweep_left > 0) begin
        sweep_left--;
      end
      if (sweep_start) begin
        sweep_left = 32 + $urandom_range(8);
      end
      for (int c = 0; c < 8; c++) begin
        pulses[c] = ($urandom_range(99) < pulse_percent);
      end
    end
  end

  // counter model: a pulse seen in a cycle counts at the next edge
  always @(posedge clk) begin
    if (core_rst) begin
      for (int c = 0; c < 8; c++) begin
        counts[c] = 0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (pulses[c]) begin
          counts[c]++;
        end
      end
    end
  end

  // pending configuration write, for the apply checks
  // a core reset can make the core take the same write again, so applied
  // entries stay until the test clears them
  int          pending_words [$];
  logic [31:0] pending_values [$];
  bit          pending_applied [$];
  int          applies;
  int          idle_run;
  logic [831:0] cfg_prev;
  bit          apply_seen;
  bit          core_rst_prev;
  bit          block_prev;

  bit monitor_on = 0;

  always @(posedge clk) begin
    logic [831:0] cfg_now;
    #2;
    cfg_now = {cfg_cy, cfg_cx, cfg_quad};
    if (core_rst === 1'b1) begin
      monitor_on = 1;
    end
    if (!monitor_on) begin
      cfg_prev = cfg_now;
    end else if (core_rst || core_rst_prev) begin
      idle_run   = 0;
      apply_seen = 0;
      for (int w = 0; w < N_WORDS; w++) begin
        words[w] = reset_word(w);
      end
    end else begin
      if (inv_all) begin
        int changed;
        int found;
        applies++;
        changed = -1;
        found = -1;
        for (int w = 0; w < N_WORDS; w++) begin
          if (dut_word(w) !== words[w]) begin
            changed = w;
          end
        end
        for (int i = 0; i < pending_words.size(); i++) begin
          if ((changed < 0 || pending_words[i] == changed) && dut_word(pending_words[i]) === pending_values[i]) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("configuration applied with no matching write pending (word %0d)", changed));
        end else begin
          if (sweep_start !== (pending_words[found] >= 24)) begin
            fail("sweep_start does not match the word written");
          end
          words[pending_words[found]] = pending_values[found];
          pending_applied[found] = 1;
        end
        if (!cfg_block || !block_prev) begin
          fail("configuration applied without cfg_block");
        end
        if (idle_run < 1) begin
          fail("configuration applied with work in flight");
        end
        apply_seen = 1;
      end else if (cfg_now !== cfg_prev) begin
        fail("configuration changed outside an apply");
      end else if (sweep_start) begin
        fail("sweep_start without inv_all");
      end
      if (block_prev && !cfg_block && sweep_busy) begin
        fail("cfg_block dropped while the sweep runs");
      end
      idle_run = (items == 0) ? idle_run + 1 : 0;
    end
    if (monitor_on && !core_rst) begin
      for (int w = 0; w < N_WORDS; w++) begin
        if (dut_word(w) !== words[w] && !core_rst_prev) begin
          fail($sformatf("word %0d is %h, model %h", w, dut_word(w), words[w]));
        end
      end
    end
    cfg_prev      = cfg_now;
    core_rst_prev = core_rst;
    block_prev    = cfg_block;
  end

  // apb master
  bit     apb_abort;
  longint psel_time;
  longint done_time;
  int     last_cycles;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error, output bit completed);
    int cycles;
    @(posedge pclk);
    psel      <= 1'b1;
    penable   <= 1'b0;
    pwrite    <= write;
    paddr     <= addr;
    pwdata    <= data;
    psel_time = $time;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 1;
    completed = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (pready && !apb_abort) begin
        completed = 1;
      end
    end while (!completed && !apb_abort && cycles < 20000);
    rdata = prdata;
    error = pslverr;
    done_time = $time;
    last_cycles = cycles;
    psel    <= 1'b0;
    penable <= 1'b0;
    if (!completed && !apb_abort) begin
      fail($sformatf("transfer to %h never completed", addr));
    end
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] expected, bit expected_error);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb(1'b0, addr, 32'h0, rdata, error, completed);
    if (error !== expected_error || rdata !== (expected_error ? 32'h0 : expected)) begin
      fail($sformatf("read %h: %h err %0d, expected %h err %0d", addr, rdata, error, expected, expected_error));
    end
  endtask

  task automatic expect_write(int w, logic [31:0] data);
    pending_words.push_back(w);
    pending_values.push_back(data);
    pending_applied.push_back(0);
  endtask

  function automatic bit is_pending(int w, logic [31:0] data);
    for (int i = 0; i < pending_words.size(); i++) begin
      if (pending_words[i] == w && pending_values[i] === data && !pending_applied[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic clear_pending();
    pending_words.delete();
    pending_values.delete();
    pending_applied.delete();
  endtask

  task automatic write_word(int w, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    expect_write(w, data);
    apb(1'b1, word_addr(w), data, rdata, error, completed);
    if (error) begin
      fail($sformatf("write to word %0d gave PSLVERR", w));
    end
    if (is_pending(w, data)) begin
      fail($sformatf("write to word %0d completed before it was applied", w));
    end
  endtask

  task automatic check_error_write(logic [11:0] addr);
    logic [31:0] rdata;
    bit error;
    bit completed;
    int previous;
    previous = applies;
    apb(1'b1, addr, $urandom, rdata, error, completed);
    if (!error) begin
      fail($sformatf("write to %h did not give PSLVERR", addr));
    end
    if (applies != previous) begin
      fail($sformatf("write to %h applied", addr));
    end
  endtask

  task automatic read_all_words();
    for (int w = 0; w < N_WORDS; w++) begin
      check_read(word_addr(w), words[w], 1'b0);
    end
  endtask

  task automatic quiet_counters();
    pulse_percent = 0;
    repeat (4) @(posedge clk);
  endtask

  task automatic read_counters();
    for (int c = 0; c < 8; c++) begin
      check_read(12'(ADDR_COUNTER + 4 * c), counts[c], 1'b0);
    end
  endtask

  task automatic both_resets();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    apb_abort = 1;
    repeat (6) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  // core reset at a given offset from the start of a transfer
  int  core_reset_length;
  int  reset_offset;
  bit  reset_after_psel;

  bit core_reset_done;
  bit apb_reset_done;
  int busy_over_reset;

  task automatic core_reset_pulse(longint at_time);
    #(at_time - $time);
    rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    core_reset_done = 1;
  endtask

  localparam logic [31:0] PATTERN_READ  = 32'hC07F_FFFF;
  localparam logic [31:0] PATTERN_WRITE = 32'h5A5A_A5A5;

  int read_cycles_max;
  int write_cycles_min;
  int lens_cycles;
  int control_cycles;
  int read_cycles;
  int sweep_count;
  int forced_errors;
  logic [31:0] both_value;

  initial begin
    logic [31:0] rdata;
    bit error;
    bit completed;

    psel          = 1'b0;
    penable       = 1'b0;
    pwrite        = 1'b0;
    paddr         = '0;
    pwdata        = '0;
    apb_abort     = 0;
    load_percent  = 0;
    move_percent  = 50;
    pulse_percent = 0;
    freeze        = 0;
    applies       = 0;
    for (int s = 0; s < STAGES; s++) begin
      stage_count[s] = 0;
      gap_count[s]   = 0;
    end
    items      = 0;
    hold_setup = 0;
    sweep_left = 0;
    reset_model();

    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // reset values of every register
    read_all_words();
    check_read(ADDR_CONTROL, 32'h0, 1'b1);
    check_read(ADDR_STATUS, 32'h0, 1'b0);
    check_read(ADDR_PARAMS, {8'd0, 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)}, 1'b0);
    check_read(ADDR_ID, 32'h5453_5501, 1'b0);
    read_cycles = last_cycles;
    read_counters();
    $display("FIGURE apb_read_cycles %0d", read_cycles);

    // write and read back every word, with idle units
    for (int w = 0; w < N_WORDS; w++) begin
      write_word(w, $urandom);
      if (w == 0) begin
        write_cycles_min = last_cycles;
      end
      if (w == 24) begin
        lens_cycles = last_cycles;
      end
    end
    read_all_words();
    for (int w = N_WORDS - 1; w >= 0; w--) begin
      write_word(w, ~words[w]);
    end
    read_all_words();
    $display("FIGURE apb_word_write_cycles %0d", write_cycles_min);
    $display("FIGURE apb_lens_write_cycles %0d", lens_cycles);

    // PSLVERR cases, none of them may change a word
    for (int a = 0; a < 4096; a += 4) begin
      if (!is_mapped(12'(a))) begin
        check_read(12'(a), 32'h0, 1'b1);
        check_error_write(12'(a));
      end
    end
    for (int a = 0; a < 4096; a += 4) begin
      if (is_mapped(12'(a))) begin
        for (int b = 1; b < 4; b++) begin
          check_read(12'(a + b), 32'h0, 1'b1);
          check_error_write(12'(a + b));
        end
      end
    end
    check_error_write(ADDR_STATUS);
    check_error_write(ADDR_PARAMS);
    check_error_write(ADDR_ID);
    for (int c = 0; c < 8; c++) begin
      check_error_write(12'(ADDR_COUNTER + 4 * c));
    end
    check_read(ADDR_CONTROL, 32'h0, 1'b1);
    read_all_words();

    // counters, CONTROL and STATUS
    pulse_percent = 30;
    repeat (500) @(posedge clk);
    quiet_counters();
    read_counters();
    apb(1'b1, ADDR_CONTROL, 32'hFFFF_FFFE, rdata, error, completed);
    control_cycles = last_cycles;
    if (error) fail("CONTROL write gave PSLVERR");
    read_counters();
    apb(1'b1, ADDR_CONTROL, 32'h1, rdata, error, completed);
    for (int c = 0; c < 8; c++) counts[c] = 0;
    read_counters();
    pulse_percent = 10;
    repeat (300) @(posedge clk);
    quiet_counters();
    read_counters();
    $display("FIGURE apb_control_write_cycles %0d", control_cycles);

    load_percent = 60;
    move_percent = 40;
    repeat (50) @(posedge clk);
    freeze = 1;
    repeat (3) @(posedge clk);
    check_read(ADDR_STATUS, {19'd0, inflight, 7'd0, !queue_empty || inflight != 0}, 1'b0);
    freeze = 0;

    // configuration writes against random traffic and long drains;
    // reads and CONTROL writes meanwhile finish without a drain
    read_cycles_max = 0;
    for (int i = 0; i < 150; i++) begin
      int w;
      w = (i % 5 == 0) ? 24 + $urandom_range(1) : $urandom_range(N_WORDS - 1);
      load_percent = $urandom_range(80);
      move_percent = 10 + $urandom_range(60);
      if (i % 7 == 0) begin
        hold_setup = 50 + $urandom_range(300);
      end
      pulse_percent = $urandom_range(20);
      write_word(w, $urandom);
      apb(1'b0, ADDR_ID, 0, rdata, error, completed);
      if (last_cycles > read_cycles_max) read_cycles_max = last_cycles;
      apb(1'b1, ADDR_CONTROL, 32'h0, rdata, error, completed);
      if (last_cycles > read_cycles_max) read_cycles_max = last_cycles;
      if (error || rdata !== 0) fail("CONTROL write failed during traffic");
    end
    load_percent = 0;
    quiet_counters();
    read_all_words();
    read_counters();
    $display("FIGURE apb_read_cycles_max_under_traffic %0d", read_cycles_max);

    // core reset in every clk cycle around a transfer
    core_reset_length = 8 * CLK;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -4 * PCLK; offset < 18 * PCLK; offset += CLK / 3) begin
        logic [11:0] addr;
        logic [31:0] previous;
        logic [31:0] reset_value;
        logic [31:0] data;
        int          w;
        longint      start;
        longint      reset_time;

        w = (kind == 0) ? 2 : (kind == 1) ? 10 : 25;
        addr = word_addr(w);
        data = (kind == 0) ? PATTERN_READ : PATTERN_WRITE ^ 32'(offset);
        write_word(w, (kind == 0) ? PATTERN_READ : ~data);
        previous = words[w];
        reset_value = reset_word(w);
        core_reset_length = (8 + $urandom_range(4)) * CLK + $urandom_range(999);

        @(posedge pclk);
        start = $time + 5 * PCLK;
        reset_time = start + longint'(offset) + longint'($urandom_range(300));
        if (kind != 0) begin
          expect_write(w, data);
        end
        core_reset_done = 0;
        fork
          core_reset_pulse(reset_time);
        join_none
        repeat (4) @(posedge pclk);
        apb(kind != 0, addr, data, rdata, error, completed);
        if (psel_time != start) begin
          fail("sweep lost its timing");
        end
        wait (core_reset_done);
        repeat (4) @(posedge clk);
        clear_pending();

        if (reset_time >= psel_time && reset_time < done_time - 3 * PCLK && !error) begin
          fail($sformatf("transfer overlapping a core reset (offset %0d ps) gave OKAY", reset_time - psel_time));
        end
        if (reset_time < psel_time - 2 * PCLK && error) begin
          fail($sformatf("transfer after a core reset (offset %0d ps) gave PSLVERR", reset_time - psel_time));
        end
        if (kind == 0 && !error && rdata !== previous && rdata !== reset_value) begin
          fail($sformatf("read returned %h, neither %h nor %h", rdata, previous, reset_value));
        end
        if (kind == 0 && reset_time >= done_time && rdata !== previous) begin
          fail("read ahead of a core reset returned the wrong value");
        end
        if (kind != 0 && dut_word(w) !== data && dut_word(w) !== reset_value) begin
          fail($sformatf("word %0d is %h after a write of %h and a core reset", w, words[w], data));
        end
        if (kind != 0 && !error && reset_time < psel_time - 2 * PCLK && dut_word(w) !== data) begin
          fail("write after a core reset was lost");
        end
        if (error) forced_errors++;

        // first transfers after the reset
        write_word(7, $urandom);
        check_read(word_addr(7), words[7], 1'b0);
        check_read(ADDR_ID, 32'h5453_5501, 1'b0);
      end
    end
    read_all_words();
    $display("core reset sweep: %0d transfers ended with PSLVERR", forced_errors);

    // apb reset in every pclk cycle of a configuration write with a long
    // drain, then a write to another word in the first cycle after it
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 24 * PCLK; offset += PCLK / 2 + 137) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] first_value;
        longint      reset_time;

        old_value   = words[13];
        new_value   = $urandom;
        first_value = $urandom;
        hold_setup  = (kind == 0) ? 400 : 0;
        @(posedge pclk);
        reset_time = $time + PCLK + offset;
        if (kind == 0) begin
          expect_write(13, new_value);
        end
        apb_reset_done = 0;
        fork
          begin
            #(reset_time - $time);
            presetn   = 1'b0;
            apb_abort = 1;
            #(4 * PCLK + $urandom_range(PCLK));
            presetn   = 1'b1;
            if (xfer_busy) begin
              busy_over_reset++;
            end
            apb_reset_done = 1;
          end
        join_none
        if (kind == 0) begin
          apb(1'b1, word_addr(13), new_value, rdata, error, completed);
        end else begin
          apb(1'b0, ADDR_ID, 0, rdata, error, completed);
        end
        wait (apb_reset_done);
        apb_abort = 0;
        if (completed && kind == 1 && (error || rdata !== 32'h5453_5501)) begin
          fail("ID read completed wrongly previous an APB reset");
        end
        if (completed && kind == 0 && error) begin
          fail("write completed with PSLVERR previous an APB reset");
        end
        write_word(24, first_value);
        clear_pending();
        if (words[13] !== old_value && words[13] !== new_value) begin
          fail("aborted write left a wrong value");
        end
        check_read(ADDR_CX, first_value, 1'b0);
        check_read(word_addr(13), words[13], 1'b0);
      end
    end
    read_all_words();
    $display("apb reset sweep: the core was still busy at %0d of the resets", busy_over_reset);

    // both resets together, mid-transfer, from random points
    for (int i = 0; i < 40; i++) begin
      fork
        begin
          #($urandom_range(12 * PCLK));
          both_resets();
        end
        begin
          hold_setup = $urandom_range(100);
          both_value = $urandom;
          expect_write(3, both_value);
          apb(1'b1, word_addr(3), both_value, rdata, error, completed);
          if (!completed) begin
            wait (presetn === 1'b1 && rst_n === 1'b1);
          end
        end
      join
      apb_abort = 0;
      clear_pending();
      repeat ($urandom_range(3)) @(posedge pclk);
      write_word(5, $urandom);
      check_read(word_addr(5), words[5], 1'b0);
      for (int w = 0; w < N_WORDS; w++) begin
        if (w != 5 && dut_word(w) !== reset_word(w)) begin
          fail($sformatf("word %0d not reset by a core reset", w));
        end
      end
    end
    read_all_words();

    $display("cfg_tb: %0d configuration writes applied", applies);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "cfg_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
