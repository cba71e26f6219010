module tsu_tb;

  import tsu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run settings
  string test = "basic";
  int    seed = 1;
  int    stall_percent = 0;
  int    gap_percent = 0;
  real   period_ns = 1.111;
  real   pclk_period_ns = 5.0;
  real   pclk_phase_ns = 0.0;
  real   timeout_us = 300.0;

  // clocks, resets and ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [4:0]   vtx_slot = '0;
  logic [127:0] vtx_pos = '0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [4:0]   tri_slot0 = '0;
  logic [4:0]   tri_slot1 = '0;
  logic [4:0]   tri_slot2 = '0;
  logic [15:0]  tri_tag = '0;
  logic [1:0]   tri_cull = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [15:0]  ret_tag;
  logic         ps_valid;
  logic         ps_ready = 1'b0;
  logic [383:0] ps_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tsu dut (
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

  int protocol_failures;
  int drain_closed;

  tsu_tb_protocol protocol (
    .clk          (clk),
    .rst_n        (rst_n),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_slot     (vtx_slot),
    .vtx_pos      (vtx_pos),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_payload  ({tri_cull, tri_tag, tri_slot2, tri_slot1, tri_slot0}),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_tag      (ret_tag),
    .ps_valid     (ps_valid),
    .ps_ready     (ps_ready),
    .ps_data      (ps_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .failures     (protocol_failures),
    .drain_closed (drain_closed)
  );

  // verdict
  int errors = 0;
  int shown = 20;

  function automatic void fail(string text);
    errors++;
    if (errors <= shown) $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test, text);
  endfunction

  task automatic finish_run();
    protocol.summary();
    if (errors + protocol_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check errors, %0d protocol errors", errors, protocol_failures);
    end
    $finish;
  endtask

  // xorshift generator, so that runs repeat on any simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // clocks
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          #(pclk_period_ns / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // watchdog
  initial begin
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.1f us", timeout_us));
    finish_run();
  end

  // output back-pressure; ready stays low until power-up reset has acted
  bit ps_block = 1'b1;
  bit ret_block = 1'b1;
  int ps_burst = 0;
  int ret_burst = 0;

  always @(negedge clk) begin
    if (stall_percent != 0) begin
      if (ps_burst == 0 && below(600) == 0) ps_burst = 40 + below(200);
      if (ret_burst == 0 && below(600) == 0) ret_burst = 10 + below(100);
      if (ps_burst > 0) ps_burst--;
      if (ret_burst > 0) ret_burst--;
    end
    ps_ready = !ps_block && ps_burst == 0 && below(100) >= stall_percent;
    ret_ready = !ret_block && ret_burst == 0 && below(100) >= stall_percent;
  end

  // port transfers seen at the last rising edge, read by the drivers at the falling edge
  logic vtx_fire = 1'b0;
  logic tri_fire = 1'b0;
  real  tri_fire_time = 0.0;
  real  vtx_fire_time = 0.0;

  always @(posedge clk) begin
    vtx_fire <= vtx_valid && vtx_ready;
    tri_fire <= tri_valid && tri_ready;
    if (vtx_valid && vtx_ready) vtx_fire_time <= $realtime;
    if (tri_valid && tri_ready) tri_fire_time <= $realtime;
  end

  // triangles between acceptance and credit
  typedef struct packed {
    logic [15:0] tag;
    logic [14:0] slots;
    logic [63:0] accepted;
  } flight_t;

  flight_t      inflight [$];
  logic [383:0] expected_ps [$];
  logic [15:0]  expected_ret [$];
  logic [383:0] captured_ps [$];
  logic [15:0]  captured_ret [$];
  bit           capture = 1'b0;
  int           ps_total = 0;
  int           ps_checked = 0;
  int           ret_total = 0;
  longint       first_tri_cycle = -1;
  longint       last_ps_cycle = 0;
  longint       latency_sum = 0;
  longint       latency_max = 0;
  int           latency_count = 0;
  int           occupancy_max = 0;
  int           latency_of [logic [15:0]];
  int           core_low_edges = 0;

  function automatic string plane_set_text(logic [383:0] value);
    return $sformatf("tag %h quad %0d cw %0d sx0 %h sy0 %h sx1 %h sy1 %h sx2 %h sy2 %h zw %h %h %h iw %h %h %h",
                     value[351:336], value[353:352], value[354], value[215:192], value[239:216],
                     value[263:240], value[287:264], value[311:288], value[335:312],
                     value[31:0], value[63:32], value[95:64], value[127:96], value[159:128], value[191:160]);
  endfunction

  always @(posedge clk) begin
    flight_t entry;
    longint latency;
    logic [383:0] want;

    if (tri_valid && tri_ready) begin
      inflight.push_back('{tag: tri_tag, slots: {tri_slot2, tri_slot1, tri_slot0}, accepted: 64'(cycle)});
      if (first_tri_cycle < 0) first_tri_cycle = cycle;
      if (inflight.size() > occupancy_max) occupancy_max = inflight.size();
    end

    if (ret_valid && ret_ready) begin
      ret_total++;
      if (inflight.size() == 0) begin
        fail($sformatf("credit %h with no triangle in flight", ret_tag));
      end else begin
        entry = inflight.pop_front();
        if (entry.tag != ret_tag) fail($sformatf("credit %h out of order, oldest triangle in flight is %h", ret_tag, entry.tag));
        latency = cycle - longint'(entry.accepted);
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        latency_of[ret_tag] = int'(latency);
      end
      if (capture) begin
        captured_ret.push_back(ret_tag);
      end else if (expected_ret.size() == 0) begin
        fail($sformatf("credit %h not expected", ret_tag));
      end else begin
        want[15:0] = expected_ret.pop_front();
        if (ret_tag != want[15:0]) fail($sformatf("credit %0d is %h, expected %h", ret_total, ret_tag, want[15:0]));
      end
    end

    if (ps_valid && ps_ready) begin
      ps_total++;
      last_ps_cycle = cycle;
      if (capture) begin
        captured_ps.push_back(ps_data);
      end else if (expected_ps.size() == 0) begin
        fail($sformatf("plane set not expected: %s", plane_set_text(ps_data)));
      end else begin
        want = expected_ps.pop_front();
        ps_checked++;
        if (ps_data !== want) begin
          fail($sformatf("plane set %0d differs\n  got      %s\n  expected %s", ps_checked, plane_set_text(ps_data), plane_set_text(want)));
        end
      end
    end

    // a core reset drops whatever was in flight once it has acted
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 4) begin
        inflight.delete();
        expected_ps.delete();
        expected_ret.delete();
      end
    end else begin
      core_low_edges = 0;
    end
  end

  // core reset history, for APB transfers that overlap one
  int  core_resets = 0;
  real core_reset_tail = 0.0;

  always @(negedge rst_n) core_resets++;
  always @(posedge rst_n) core_reset_tail = $realtime + 4.0 * pclk_period_ns + 4.0 * period_ns;

  // low periods of rst_n after power-up
  real reset_fall [$];
  real reset_rise [$];

  always @(rst_n) begin
    if (rst_n === 1'b0) reset_fall.push_back($realtime);
    else if (reset_fall.size() > reset_rise.size()) reset_rise.push_back($realtime);
  end

  function automatic bit core_reset_between(real from, real to);
    foreach (reset_fall[i]) begin
      if (reset_fall[i] <= to && (i >= reset_rise.size() || reset_rise[i] >= from)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // port driver; it rests at a falling clk edge between transfers
  real port_at = -1.0;
  bit  abort_case = 1'b0;
  bit  port_busy = 1'b0;

  task automatic port_step();
    @(negedge clk);
    port_at = $realtime;
  endtask

  task automatic port_align();
    if (port_at != $realtime) port_step();
  endtask

  task automatic port_send(input bit with_vertex, input logic [4:0] slot, input logic [127:0] position,
                           input bit with_triangle, input logic [32:0] triangle, output bit sent);
    port_busy = 1'b1;
    port_align();
    while (gap_percent != 0 && below(100) < gap_percent) port_step();
    if (with_vertex) begin
      vtx_slot = slot;
      vtx_pos = position;
    end
    if (with_triangle) {tri_cull, tri_tag, tri_slot2, tri_slot1, tri_slot0} = triangle;
    vtx_valid = with_vertex;
    tri_valid = with_triangle;
    sent = 1'b1;
    while (vtx_valid || tri_valid) begin
      port_step();
      if (vtx_fire) vtx_valid = 1'b0;
      if (tri_fire) tri_valid = 1'b0;
      if (abort_case) begin
        vtx_valid = 1'b0;
        tri_valid = 1'b0;
        sent = 1'b0;
      end
    end
    port_busy = 1'b0;
  endtask

  function automatic logic [32:0] triangle_word(logic [4:0] slot0, logic [4:0] slot1, logic [4:0] slot2,
                                                logic [15:0] tag, logic [1:0] cull);
    return {cull, tag, slot2, slot1, slot0};
  endfunction

  function automatic logic [127:0] position(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic [31:0] w);
    return {w, z, y, x};
  endfunction

  task automatic send_vertex(input logic [4:0] slot, input logic [127:0] value);
    bit sent;
    port_send(1'b1, slot, value, 1'b0, '0, sent);
  endtask

  task automatic send_triangle(input logic [32:0] triangle);
    bit sent;
    port_send(1'b0, '0, '0, 1'b1, triangle, sent);
  endtask

  task automatic wait_credits();
    port_align();
    while (inflight.size() != 0 && !abort_case) port_step();
  endtask

  function automatic bit slot_in_flight(logic [4:0] slot);
    foreach (inflight[i]) begin
      if (inflight[i].slots[4:0] == slot || inflight[i].slots[9:5] == slot || inflight[i].slots[14:10] == slot) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_slot_free(input logic [4:0] slot);
    port_align();
    while (slot_in_flight(slot) && !abort_case) port_step();
  endtask

  task automatic wait_plane_sets(input int count, input int limit);
    int waited;
    waited = 0;
    port_align();
    while (captured_ps.size() < count && waited < limit) begin
      port_step();
      waited++;
    end
  endtask

  // APB master; it acts at the falling pclk edge and owns presetn
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

  apb_phase_t  apb_phase = APB_IDLE;
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int          apb_cycle = 0;
  int          apb_reset_after = -1;
  bit          apb_reset_request = 1'b0;
  int          apb_reset_left = 0;
  int          apb_reset_length = 4;
  bit          apb_hold_in_reset = 1'b0;
  real         apb_released_at = 0.0;
  real         apb_reset_fell_at = 0.0;
  bit          apb_lock = 1'b0;

  int          apb_answers = 0;
  logic [31:0] apb_answer_data = '0;
  bit          apb_answer_error = 1'b0;
  bit          apb_answer_done = 1'b0;
  real         apb_answer_start = 0.0;
  real         apb_answer_end = 0.0;
  int          apb_answer_cycles = 0;

  logic        apb_done = 1'b0;
  logic [31:0] apb_done_data = '0;
  logic        apb_done_error = 1'b0;
  real         apb_done_time = 0.0;

  always @(posedge pclk) begin
    apb_done <= apb_psel && apb_penable && apb_pready;
    if (apb_psel && apb_penable && apb_pready) begin
      apb_done_data <= apb_prdata;
      apb_done_error <= apb_pslverr;
      apb_done_time <= $realtime;
    end
  end

  function automatic void apb_answer(bit done);
    apb_answer_done = done;
    apb_answer_data = done ? apb_done_data : '0;
    apb_answer_error = done ? apb_done_error : 1'b0;
    apb_answer_end = done ? apb_done_time : $realtime;
    apb_answer_cycles = apb_cycle;
    apb_phase = APB_IDLE;
    apb_answers++;
  endfunction

  always @(negedge pclk) begin
    if (apb_phase != APB_IDLE) apb_cycle++;

    if (apb_reset_left > 0) begin
      apb_reset_left--;
      if (apb_reset_left == 0) begin
        presetn = 1'b1;
        apb_released_at = $realtime;
      end
    end else if (apb_reset_request || (apb_phase != APB_IDLE && apb_cycle == apb_reset_after)) begin
      presetn = 1'b0;
      apb_reset_fell_at = $realtime;
      apb_reset_left = apb_reset_length;
      apb_reset_request = 1'b0;
      apb_reset_after = -1;
    end

    if (!presetn) begin
      if (apb_phase != APB_IDLE) apb_answer(1'b0);
      if (!apb_hold_in_reset) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end else begin
      if (apb_phase == APB_ACCESS && apb_done) begin
        apb_answer(1'b1);
      end else if (apb_phase == APB_SETUP) begin
        apb_penable = 1'b1;
        apb_phase = APB_ACCESS;
      end
      if (apb_phase == APB_IDLE) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (apb_request) begin
          apb_psel = 1'b1;
          apb_pwrite = apb_request_write;
          apb_paddr = apb_request_address;
          apb_pwdata = apb_request_write ? apb_request_data : random32();
          apb_answer_start = $realtime + pclk_period_ns / 2.0;
          apb_request = 1'b0;
          apb_cycle = 0;
          apb_phase = APB_SETUP;
        end
      end
    end
  end

  // configuration words as written, with the words whose value is open after a reset
  logic [31:0] shadow [N_WORDS];
  bit          shadow_known [N_WORDS];
  bit          relax_reads = 1'b0;

  function automatic void shadow_reset();
    for (int k = 0; k < N_WORDS; k++) begin
      shadow[k] = word_reset(k);
      shadow_known[k] = 1'b1;
    end
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit done, output bit overlapped);
    int ticket;
    int resets_before;
    int k;

    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
    ticket = apb_answers + 1;
    resets_before = core_resets;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_answers >= ticket);
    read_data = apb_answer_data;
    error = apb_answer_error;
    done = apb_answer_done;
    overlapped = core_resets != resets_before || apb_answer_start < core_reset_tail || !rst_n;
    apb_lock = 1'b0;

    if (done && !write && !relax_reads && !overlapped && apb_answer_cycles > 24) begin
      fail($sformatf("read of %h took %0d pclk cycles", address, apb_answer_cycles));
    end
    if (done && !write && !overlapped && apb_answer_cycles < 8) begin
      fail($sformatf("read of %h completed after %0d pclk cycles, before the 7th edge after its setup phase", address, apb_answer_cycles));
    end
    // the capture edge is four pclk edges before completion, and the three edges before it follow the start
    if (done && core_reset_between(apb_answer_end - 7.0 * pclk_period_ns, apb_answer_end - 4.0 * pclk_period_ns)
        && (!error || read_data != 0)) begin
      fail($sformatf("transfer to %h (write %0d) completed at %0.3f ns with pslverr %0d and data %h, though rst_n was low before its capture",
                     address, write, apb_answer_end, error, read_data));
    end
    k = word_index(address);
    if (write && k >= 0) begin
      if (done && !error && !overlapped) begin
        shadow[k] = data;
        shadow_known[k] = 1'b1;
      end else begin
        shadow_known[k] = 1'b0;
      end
    end
  endtask

  // plain accesses, which must complete without a reset
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit want_error);
    logic [31:0] read_data;
    bit error;
    bit done;
    bit overlapped;
    apb_access(1'b1, address, data, read_data, error, done, overlapped);
    if (!done) fail($sformatf("write of %h to %h abandoned", data, address));
    else if (error != want_error) fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, want_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit done;
    bit overlapped;
    apb_access(1'b0, address, '0, read_data, error, done, overlapped);
    if (!done) fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] want, input bit want_error);
    logic [31:0] read_data;
    bit error;
    apb_read(address, read_data, error);
    if (error != want_error || read_data != want) begin
      fail($sformatf("read of %h gave %h pslverr %0d, expected %h pslverr %0d", address, read_data, error, want, want_error));
    end
  endtask

  task automatic check_words(input string when);
    logic [31:0] read_data;
    bit error;
    for (int k = 0; k < N_WORDS; k++) begin
      apb_read(word_address(k), read_data, error);
      if (error) fail($sformatf("%s: read of word %h gave pslverr", when, word_address(k)));
      else if (!shadow_known[k]) begin
        shadow[k] = read_data;
        shadow_known[k] = 1'b1;
      end else if (read_data != shadow[k]) begin
        fail($sformatf("%s: word %h reads %h, expected %h", when, word_address(k), read_data, shadow[k]));
      end
    end
  endtask

  task automatic check_counters(input logic [31:0] want [N_COUNTERS], input string when);
    logic [31:0] read_data;
    bit error;
    for (int i = 0; i < N_COUNTERS; i++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * i), read_data, error);
      if (error || read_data != want[i]) begin
        fail($sformatf("%s: counter %h reads %h pslverr %0d, expected %h", when, ADDR_COUNTERS + 12'(4 * i), read_data, error, want[i]));
      end
    end
  endtask

  // resets
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(8.0 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_reset_request = 1'b1;
    wait (!apb_reset_request);
    wait (presetn);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_left = 6;
    #(16.0 * period_ns + 0.3 * period_ns);
    rst_n = 1'b1;
    wait (presetn);
    repeat (4) port_step();
    shadow_reset();
    ps_block = 1'b0;
    ret_block = 1'b0;
  endtask

  // case files
  logic [159:0] stim_memory [STIM_MAX];
  logic [383:0] ps_memory [PS_MAX];
  logic [31:0]  ret_memory [RET_MAX];
  logic [31:0]  end_memory [N_COUNTERS];
  int           stim_count = 0;

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string base;
    base = {"tests/cases/", name};
    loaded = 1'b1;
    foreach (stim_memory[i]) stim_memory[i] = '0;
    foreach (ps_memory[i]) ps_memory[i] = '1;
    foreach (ret_memory[i]) ret_memory[i] = '1;
    foreach (end_memory[i]) end_memory[i] = '1;
    if (!readable({base, ".stim"}) || !readable({base, ".ps"}) || !readable({base, ".ret"}) || !readable({base, ".end"})) begin
      fail($sformatf("case %s: a file of %s.{stim,ps,ret,end} can't be read", name, base));
      loaded = 1'b0;
      return;
    end
    $readmemh({base, ".stim"}, stim_memory);
    $readmemh({base, ".ps"}, ps_memory);
    $readmemh({base, ".ret"}, ret_memory);
    $readmemh({base, ".end"}, end_memory);

    stim_count = 0;
    while (stim_count < STIM_MAX && stim_memory[stim_count][159:156] != OP_END) stim_count++;
    expected_ps.delete();
    expected_ret.delete();
    for (int i = 0; i < PS_MAX && ps_memory[i] != '1; i++) expected_ps.push_back(ps_memory[i]);
    for (int i = 0; i < RET_MAX && ret_memory[i] != '1; i++) expected_ret.push_back(ret_memory[i][15:0]);
    foreach (end_memory[i]) begin
      if (end_memory[i] == '1) begin
        fail($sformatf("case %s: %s.end holds fewer than %0d counters", name, base, N_COUNTERS));
        loaded = 1'b0;
      end
    end
    if (stim_count == 0) begin
      fail($sformatf("case %s: no operations", name));
      loaded = 1'b0;
    end
    $display("case %s: %0d operations, %0d plane sets, %0d credits", name, stim_count, expected_ps.size(), expected_ret.size());
  endtask

  // one case from the model, in order; abort_case stops it at the next step
  task automatic run_case(input string name, output bit finished);
    logic [159:0] op;
    logic [31:0]  read_data;
    bit           error;
    bit           done;
    bit           overlapped;
    bit           sent;
    bit           loaded;
    int           ps_before;
    int           waited;

    finished = 1'b0;
    load_case(name, loaded);
    if (!loaded) return;
    capture = 1'b0;
    ps_checked = 0;
    ps_before = ps_total;
    first_tri_cycle = -1;
    latency_sum = 0;
    latency_count = 0;
    latency_max = 0;
    occupancy_max = 0;

    for (int i = 0; i < stim_count && !abort_case; i++) begin
      op = stim_memory[i];
      case (op[159:156])
        OP_WRITE: begin
          apb_access(1'b1, op[43:32], op[31:0], read_data, error, done, overlapped);
          if (!abort_case && !overlapped && (!done || error != op[44])) begin
            fail($sformatf("case %s op %0d: write of %h to %h gave pslverr %0d done %0d, expected pslverr %0d",
                           name, i, op[31:0], op[43:32], error, done, op[44]));
          end
        end
        OP_VERTEX: begin
          if (!op[155]) wait_slot_free(op[132:128]);
          if (i + 1 < stim_count && stim_memory[i + 1][159:156] == OP_TRIANGLE && stim_memory[i + 1][155]) begin
            port_send(1'b1, op[132:128], op[127:0], 1'b1, stim_memory[i + 1][32:0], sent);
            i++;
          end else begin
            port_send(1'b1, op[132:128], op[127:0], 1'b0, '0, sent);
          end
        end
        OP_TRIANGLE: begin
          port_send(1'b0, '0, '0, 1'b1, op[32:0], sent);
        end
        OP_READ: begin
          wait_credits();
          apb_access(1'b0, op[43:32], '0, read_data, error, done, overlapped);
          if (!abort_case && !overlapped && (!done || error != op[44] || read_data != op[31:0])) begin
            fail($sformatf("case %s op %0d: read of %h gave %h pslverr %0d done %0d, expected %h pslverr %0d",
                           name, i, op[43:32], read_data, error, done, op[31:0], op[44]));
          end
        end
        OP_WAIT: begin
          wait_credits();
        end
        default: begin
          fail($sformatf("case %s op %0d: unknown operation %h", name, i, op[159:156]));
        end
      endcase
    end
    if (abort_case) return;

    // drain and compare the ends
    wait_credits();
    waited = 0;
    while (expected_ps.size() != 0 && waited < 20000) begin
      port_step();
      waited++;
    end
    repeat (8) port_step();
    if (expected_ps.size() != 0) fail($sformatf("case %s: %0d plane sets missing, next %s", name, expected_ps.size(), plane_set_text(expected_ps[0])));
    if (expected_ret.size() != 0) fail($sformatf("case %s: %0d credits missing, next %h", name, expected_ret.size(), expected_ret[0]));
    check_counters(end_memory, {"case ", name, " end"});
    $display("case %s: %0d plane sets and %0d credits checked", name, ps_total - ps_before, latency_count);
    finished = 1'b1;
  endtask

  // throughput on the strip workload
  task automatic test_workload();
    logic [31:0] params;
    bit          error;
    bit          finished;
    int          setup_cycles;
    real         rate;
    longint      span;

    apb_read(ADDR_PARAMS, params, error);
    setup_cycles = int'(params[3:0]);
    if (error || setup_cycles < 3 || setup_cycles > 6) fail($sformatf("PARAMS reads %h pslverr %0d", params, error));
    run_case("strip", finished);
    if (!finished) return;

    span = last_ps_cycle - first_tri_cycle;
    rate = span > 0 ? real'(ps_total) / real'(span) : 0.0;
    $display("FIGURE strip_rate %0.4f", rate);
    $display("FIGURE setup_cycles %0d", setup_cycles);
    $display("FIGURE strip_cycles %0d", span);
    $display("FIGURE credit_latency_max %0d", latency_max);
    $display("FIGURE credit_latency_mean %0.2f", latency_count > 0 ? real'(latency_sum) / real'(latency_count) : 0.0);
    $display("FIGURE inflight_max %0d", occupancy_max);
    if (rate * setup_cycles < 0.9) begin
      fail($sformatf("strip rate %0.4f plane sets per cycle is below 0.9 / %0d", rate, setup_cycles));
    end
  endtask

  // cases from the model, with back-pressure from the seed
  task automatic test_case(input string name);
    bit finished;
    run_case(name, finished);
    if (!finished) fail($sformatf("case %s did not finish", name));
  endtask

  `include "tsu_tb_apply.svh"
  `include "tsu_tb_reset.svh"
  `include "tsu_tb_registers.svh"
  `include "tsu_tb_reuse.svh"

  // run selection
  initial begin
    string note;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("show=%d", shown));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    void'(random32());
    pclk_phase_ns = 0.05 + real'(below(4900)) / 1000.0;
    $display("test %s seed %0d stall %0d%% gap %0d%% clk %0.3f ns pclk %0.3f ns phase %0.3f ns",
             test, seed, stall_percent, gap_percent, period_ns, pclk_period_ns, pclk_phase_ns);
    start_clocks();
    power_up();

    case (test)
      "workload":  test_workload();
      "basic", "cross", "errors", "config", "strip": test_case(test);
      "interlock": begin
        test_case(test);
        test_reuse();
      end
      "apply":     test_apply();
      "reset":     test_core_reset();
      "apbreset":  test_apb_reset();
      "registers": test_registers();
      default:     fail($sformatf("unknown test %s", test));
    endcase

    repeat (8) port_step();
    $display("done at %0.1f ns, %0d cycles, %0d plane sets, %0d credits, %0d cycles with the ports checked closed for a drain",
             $realtime, cycle, ps_total, ret_total, drain_closed);
    finish_run();
  end

endmodule
