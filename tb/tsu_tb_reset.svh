  // resets of one domain or both, in traffic and across APB transfers

  logic [31:0] counters_want [N_COUNTERS];

  function automatic void counters_expect(int triangles, int unwritten, int zero_area);
    foreach (counters_want[i]) counters_want[i] = '0;
    counters_want[0] = triangles;
    counters_want[2] = zero_area;
    counters_want[4] = unwritten;
  endfunction

  // APB transfer for a caller that holds the lock
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    int ticket;
    ticket = apb_answers + 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_answers >= ticket);
    read_data = apb_answer_data;
    error = apb_answer_error;
    done = apb_answer_done;
  endtask

  task automatic apb_take();
    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
  endtask

  // clk edges of a core reset, counted from the first edge that samples rst_n low
  int reset_runs = 0;
  int reset_low = 0;
  int reset_high = 100;
  int reset_run = 0;

  // the transfer that a reset round holds on the port, and what became of it
  bit          held_on = 1'b0;
  bit          held_vertex = 1'b0;
  logic [32:0] held_triangle = '0;
  int          held_first_low = 0;
  bit          held_shown = 1'b0;
  bit          held_taken = 1'b0;
  int          held_taken_low = 0;
  int          held_taken_high = 0;
  real         held_taken_time = 0.0;
  bit          watch_on = 1'b0;
  logic [15:0] watch_tag = '0;
  int          watch_credits = 0;
  int          watch_plane_sets = 0;
  int          reset_round = 0;

  always @(posedge clk) begin
    string edge_text;

    if (!rst_n) begin
      if (reset_low == 0) reset_runs++;
      reset_low++;
      reset_run = reset_low;
      reset_high = 0;
    end else begin
      reset_low = 0;
      reset_high++;
    end

    // the ports closed from the third low edge until they reopen; ret_valid and ps_valid are registers that
    // the reset clears at the third edge, so a credit or plane set may still be transferred there, and the
    // expected credits and plane sets check it as a normal transfer
    if (reset_runs > 1 && ((!rst_n && reset_low >= 3) || (rst_n && reset_high <= 3 && reset_run >= 3))) begin
      edge_text = rst_n ? $sformatf("clk edge %0d after rst_n rose", reset_high) : $sformatf("clk edge %0d of a core reset", reset_low);
      if (vtx_ready || tri_ready) fail($sformatf("vtx_ready %0d tri_ready %0d at %s", vtx_ready, tri_ready, edge_text));
      if ((ret_valid || ps_valid) && reset_low != 3) fail($sformatf("ret_valid %0d ps_valid %0d at %s", ret_valid, ps_valid, edge_text));
    end

    if (held_on && !held_taken && tri_valid && {tri_cull, tri_tag, tri_slot2, tri_slot1, tri_slot0} == held_triangle
        && vtx_valid == held_vertex) begin
      if (!held_shown) begin
        held_shown = 1'b1;
        held_first_low = rst_n ? 0 : reset_low;
      end
      if (tri_ready) begin
        held_taken = 1'b1;
        held_taken_low = rst_n ? 0 : reset_low;
        held_taken_high = rst_n ? reset_high : 0;
        held_taken_time = $realtime;
        if (held_vertex && !vtx_ready) fail("held vertex write and triangle accepted at different edges");
      end
    end

    if (watch_on && ret_valid && ret_ready && ret_tag == watch_tag) watch_credits++;
    if (watch_on && ps_valid && ps_ready && ps_data[351:336] == watch_tag) watch_plane_sets++;
  end

  // the round's transfer, driven a quarter cycle after each falling edge so that an aborted port driver
  // clearing the port at that edge cannot withdraw it, and held until the port accepts it
  task automatic drive_held();
    if (held_vertex) begin
      vtx_slot = 5'd0;
      vtx_pos = position(FP_HALF, FP_HALF, FP_HALF, FP_ONE);
    end
    vtx_valid = held_vertex;
    {tri_cull, tri_tag, tri_slot2, tri_slot1, tri_slot0} = held_triangle;
    tri_valid = 1'b1;
  endtask

  task automatic hold_until_taken(input bit with_vertex, input logic [32:0] triangle);
    held_vertex = with_vertex;
    held_triangle = triangle;
    held_shown = 1'b0;
    held_taken = 1'b0;
    held_on = 1'b1;
    drive_held();
    while (!held_taken) begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (held_taken) begin
        vtx_valid = 1'b0;
        tri_valid = 1'b0;
      end else begin
        drive_held();
      end
    end
    held_on = 1'b0;
  endtask

  // a port transfer presented at a given clk edge of a core reset; one the port takes at the first two
  // edges is dropped and presented again after the reset, one held into the reset must go in soon after
  task automatic present_across_reset(input bit with_vertex, input logic [32:0] triangle, input real fall);
    real    released;
    real    bound;
    int     present_edge;
    int     taken_low;
    bit     dropped;
    string  tag_text;

    // a configuration write that outlives the reset may still be applied, and closes the ports while it drains
    bound = apb_psel && apb_pwrite && word_index(apb_paddr) >= 0 ? 200.0 : 8.0;
    present_edge = reset_round % 3 == 0 ? 1 : reset_round % 3 == 1 ? 2 : 3 + below(6);
    reset_round++;
    tag_text = $sformatf("%h", triangle[30:15]);
    watch_tag = triangle[30:15];
    watch_credits = 0;
    watch_plane_sets = 0;
    watch_on = 1'b1;
    dropped = 1'b0;
    released = 0.0;

    fork
      begin
        #(fall + 8.0 * period_ns - $realtime);
        // eight clk edges sample rst_n low whatever the clock's rounding
        if (reset_low < 8) begin
          wait (reset_low >= 8);
          #(period_ns / 4.0);
        end
        rst_n = 1'b1;
        released = $realtime;
      end
      // an aborted port driver may still leave its gap loop and drive a transfer of the case; take it off
      // the port whenever the round's transfer is not on it
      while (port_busy) begin
        @(negedge clk);
        #(period_ns / 4.0);
        if (!held_on) begin
          vtx_valid = 1'b0;
          tri_valid = 1'b0;
        end
      end
      begin
        if (present_edge > 1) begin
          wait (reset_low >= present_edge - 1);
          @(negedge clk);
          #(period_ns / 4.0);
        end
        hold_until_taken(with_vertex, triangle);
        if (held_first_low != present_edge) begin
          fail($sformatf("round %0d: transfer %s meant for clk edge %0d of the core reset was first on the port at edge %0d",
                         reset_round - 1, tag_text, present_edge, held_first_low));
        end
        taken_low = held_taken_low;
        if (taken_low >= 3) begin
          fail($sformatf("round %0d: transfer %s accepted at clk edge %0d of the core reset", reset_round - 1, tag_text, taken_low));
        end
        dropped = taken_low == 1 || taken_low == 2;
        if (dropped) begin
          wait (rst_n);
          if (watch_credits != 0 || watch_plane_sets != 0) begin
            fail($sformatf("round %0d: transfer %s dropped at clk edge %0d of the core reset gave %0d credits and %0d plane sets",
                           reset_round - 1, tag_text, taken_low, watch_credits, watch_plane_sets));
          end
          hold_until_taken(with_vertex, triangle);
        end
        // from here on the credit is expected, once
        if (watch_credits != 0 || watch_plane_sets != 0) begin
          fail($sformatf("round %0d: %0d credits and %0d plane sets of %s before the port took it after the core reset",
                         reset_round - 1, watch_credits, watch_plane_sets, tag_text));
        end
        expected_ret.push_back(triangle[30:15]);
      end
    join

    if (held_taken_time - released > bound * period_ns) begin
      fail($sformatf("triangle %s held across the core reset went in %0.1f clk cycles after rst_n rose",
                     tag_text, (held_taken_time - released) / period_ns));
    end
    if (dropped) begin
      $display("reset round %0d: %s presented at clk edge %0d of the core reset, accepted at edge %0d and dropped, presented again and accepted at edge %0d after rst_n rose",
               reset_round - 1, tag_text, present_edge, taken_low, held_taken_high);
    end else begin
      $display("reset round %0d: %s presented at clk edge %0d of the core reset, held, accepted at edge %0d after rst_n rose",
               reset_round - 1, tag_text, present_edge, held_taken_high);
    end
  endtask

  // the round's credit arrived exactly once
  task automatic check_held_credit(input string when);
    watch_on = 1'b0;
    if (watch_plane_sets != 0) fail($sformatf("%s: %0d plane sets of %h", when, watch_plane_sets, watch_tag));
    if (watch_credits != 1) fail($sformatf("%s: %0d credits of %h, expected one", when, watch_credits, watch_tag));
    else $display("reset round %0d: credit %h received", reset_round - 1, watch_tag);
  endtask

  // read of ID as the first transfer after an APB reset that came with a core reset
  task automatic first_read_after_both();
    logic [31:0] read_data;
    bit error;
    bit done;
    bit overlapped;
    apb_access(1'b0, ADDR_ID, '0, read_data, error, done, overlapped);
    if (!done) fail("first read after both resets abandoned");
    else if (!error && read_data != BLOCK_ID) fail($sformatf("first read of ID after both resets gave %h", read_data));
    else if (error && !overlapped) fail("first read of ID after both resets gave pslverr");
  endtask

  task automatic core_reset_in_traffic(input int round, input bit both);
    bit          finished;
    int          target;
    int          start;
    logic [15:0] tag;

    tag = 16'hBE00 + 16'(round);
    target = 2 + below(60);

    // the case reads its counters from zero, should the reset come after those reads
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    start = ps_total;
    abort_case = 1'b0;
    fork
      run_case("basic", finished);
      begin
        real fall;
        wait (ps_total >= start + target);
        repeat (below(8)) @(negedge clk);
        #(period_ns * (0.05 + real'(below(40)) / 100.0));
        abort_case = 1'b1;
        rst_n = 1'b0;
        fall = $realtime;
        if (both) begin
          presetn = 1'b0;
          apb_reset_left = 5;
        end
        shadow_reset();
        $display("core reset at %0.3f ns, %0d plane sets into the case, APB reset %0d", fall, ps_total - start, both);
        fork
          present_across_reset(round % 2 == 1, triangle_word(round % 2 == 1 ? 5'd0 : 5'd1, 5'd0, round % 2 == 1 ? 5'd0 : 5'd2, tag, 2'b00), fall);
          if (both) first_read_after_both();
        join
      end
    join
    abort_case = 1'b0;
    if (finished) fail("the case ended before the core reset");

    wait_credits();
    repeat (40) port_step();
    if (expected_ret.size() != 0) fail($sformatf("credit %h after the core reset missing", tag));
    check_held_credit("after core reset in traffic");
    check_words("after core reset");
    counters_expect(1, round % 2 == 1 ? 0 : 1, round % 2 == 1 ? 1 : 0);
    check_counters(counters_want, "after core reset");
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    counters_expect(0, 0, 0);
    check_counters(counters_want, "after clear");

    // slots written again after the reset
    run_case("basic", finished);
    if (!finished) fail("case basic after the core reset did not finish");
  endtask

  // a reset of the core, or of both domains, k clk cycles into an APB transfer
  task automatic core_reset_in_transfer(input int k, input bit both);
    logic [31:0] read_data;
    logic [31:0] value;
    logic [15:0] tag;
    bit          write;
    bit          error;
    bit          done;
    bit          overlapped;
    real         start;

    write = k % 2 == 0;
    value = 32'h3F00_0000 + 32'(k);
    tag = 16'hC000 + 16'(k) + (both ? 16'h0100 : 16'h0);
    @(negedge pclk);
    start = $realtime + 1.5 * pclk_period_ns;
    #(pclk_period_ns / 4.0);
    fork
      apb_access(write, write ? word_address(0) : ADDR_ID, value, read_data, error, done, overlapped);
      begin
        real fall;
        #(start + (k + 0.3) * period_ns - $realtime);
        rst_n = 1'b0;
        fall = $realtime;
        if (both) begin
          presetn = 1'b0;
          apb_reset_left = 5;
        end
        shadow_reset();
        fork
          present_across_reset(1'b0, triangle_word(5'd1, 5'd2, 5'd3, tag, 2'b00), fall);
          if (both) first_read_after_both();
        join
      end
    join
    if (done && !write && !error && read_data != BLOCK_ID) begin
      fail($sformatf("read of ID across a core reset %0d cycles in gave %h without pslverr", k, read_data));
    end
    if (!done && !both) fail($sformatf("transfer across a core reset %0d cycles in abandoned", k));

    wait_credits();
    repeat (8) port_step();
    if (expected_ret.size() != 0) fail($sformatf("credit %h after the core reset missing", tag));
    check_held_credit($sformatf("after core reset %0d cycles into a transfer", k));
    apb_access(1'b0, word_address(0), '0, read_data, error, done, overlapped);
    if (!done || error) fail($sformatf("read of Q0_A after the core reset: done %0d pslverr %0d", done, error));
    else if (shadow_known[0] ? read_data != shadow[0] : !(read_data == word_reset(0) || read_data == value)) begin
      fail($sformatf("Q0_A after a core reset %0d cycles into its write reads %h", k, read_data));
    end
    shadow[0] = read_data;
    shadow_known[0] = 1'b1;
    counters_expect(1, 1, 0);
    check_counters(counters_want, $sformatf("after core reset %0d cycles into a transfer", k));
  endtask

  task automatic test_core_reset();
    bit finished;

    run_case("basic", finished);
    if (!finished) fail("case basic from power-up did not finish");
    for (int round = 0; round < 6; round++) core_reset_in_traffic(round, round == 3);

    // length of an undisturbed transfer, which the offsets below must span
    capture = 1'b0;
    apb_write(word_address(0), FP_HALF, 1'b0);
    $display("an undisturbed write of Q0_A takes %0.1f clk cycles", (apb_answer_end - apb_answer_start) / period_ns);
    if (apb_answer_end - apb_answer_start > 60.0 * period_ns) fail("core resets at 60 offsets do not span a write of Q0_A");
    for (int k = 0; k < 60; k++) core_reset_in_transfer(k, 1'b0);
    for (int k = 0; k < 60; k += 3) core_reset_in_transfer(k, 1'b1);
  endtask

  // APB resets: between transfers while a case runs, and in each cycle of a transfer
  bit case_running = 1'b0;

  task automatic apb_pulses_in_traffic();
    logic [31:0] read_data;
    bit          error;
    bit          done;
    int          k;
    int          pulses;

    pulses = 0;
    while (case_running) begin
      repeat (20 + below(120)) @(negedge clk);
      if (!case_running) break;
      apb_take();
      apb_reset_request = 1'b1;
      wait (!apb_reset_request);
      k = below(N_WORDS);
      apb_transfer(1'b0, word_address(k), '0, read_data, error, done);
      apb_lock = 1'b0;
      pulses++;
      if (!done || error || (shadow_known[k] && read_data != shadow[k])) begin
        fail($sformatf("first read after an APB reset in traffic: word %h gave %h pslverr %0d done %0d, expected %h",
                       word_address(k), read_data, error, done, shadow[k]));
      end
    end
    $display("%0d APB resets during the case", pulses);
  endtask

  task automatic apb_reset_in_transfer(input int k, input bit drain);
    logic [31:0] read_data;
    logic [31:0] second_data;
    logic [31:0] value;
    logic [31:0] center;
    logic [31:0] previous;
    logic [15:0] tag;
    bit          write;
    bit          error;
    bit          done;
    bit          second_error;
    bit          second_done;
    int          index;

    write = k % 4 != 3;
    index = 7;
    previous = shadow[index];
    value = 32'h4000_0000 + 32'(k << 8) + 32'(drain);
    center = 32'h3D00_0000 + 32'(k << 4) + 32'(drain);
    tag = 16'hD000 + 16'(k) + (drain ? 16'h0100 : 16'h0);

    if (drain) begin
      ps_block = 1'b1;
      ret_block = 1'b1;
      expected_ret.push_back(tag);
      send_triangle(triangle_word(5'd31, 5'd31, 5'd31, tag, 2'b00));
    end

    apb_take();
    apb_hold_in_reset = k % 2;
    apb_reset_after = k;
    fork
      begin
        apb_transfer(write, write ? word_address(index) : ADDR_ID, value, read_data, error, done);
        apb_reset_after = -1;
        if (done) begin
          apb_reset_request = 1'b1;
          wait (!apb_reset_request);
        end
        apb_transfer(1'b1, ADDR_LENS_CX, center, second_data, second_error, second_done);
        apb_hold_in_reset = 1'b0;
      end
      if (drain) begin
        repeat (30 + below(150)) @(negedge clk);
        ps_block = 1'b0;
        ret_block = 1'b0;
      end
    join
    apb_lock = 1'b0;

    if (!second_done || second_error) begin
      fail($sformatf("first write after an APB reset %0d cycles into a transfer: done %0d pslverr %0d", k, second_done, second_error));
    end
    if (done && !write && !error && read_data != BLOCK_ID) fail($sformatf("read of ID gave %h", read_data));
    wait_credits();
    apb_read(word_address(index), read_data, error);
    if (error || !(read_data == previous || (write && read_data == value)) || (write && done && !error && read_data != value)) begin
      fail($sformatf("Q1_B after an APB reset %0d cycles into its write (drain %0d) reads %h pslverr %0d, previously %h, written %h",
                     k, drain, read_data, error, previous, value));
    end
    shadow[index] = read_data;
    shadow[24] = center;
    apb_check(ADDR_LENS_CX, center, 1'b0);
  endtask

  // ps_ready held low until the plane-set buffer is full, with a configuration write waiting on it
  task automatic write_behind_full_buffer();
    logic [31:0] read_data;
    bit          finished;
    bit          error;
    bit          done;
    bit          overlapped;
    bit          write_done;
    int          credits_start;
    int          credits_seen;
    int          quiet;
    int          places;
    logic [15:0] last_tag;

    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    ps_block = 1'b1;
    write_done = 1'b0;
    credits_start = ret_total;
    fork
      run_case("strip", finished);
      begin
        wait (ret_total > credits_start);
        quiet = 0;
        while (quiet < 400) begin
          credits_seen = ret_total;
          @(negedge clk);
          quiet = ret_total == credits_seen ? quiet + 1 : 0;
        end
        // no plane set has left, so the credited triangles' plane sets lead the expected queue
        last_tag = ret_memory[ret_total - credits_start - 1][15:0];
        places = 0;
        foreach (expected_ps[i]) if (expected_ps[i][351:336] == last_tag) places = i + 1;
        $display("credits stopped with ps_ready low: %0d credits, %0d plane sets held", ret_total - credits_start, places);
        if (places != SPEC_PSB_PLACES) begin
          fail($sformatf("%0d credits and %0d plane sets with ps_ready low, expected %0d plane sets, one per place of the plane-set buffer",
                         ret_total - credits_start, places, SPEC_PSB_PLACES));
        end
        fork
          begin
            apb_access(1'b1, word_address(0), shadow[0], read_data, error, done, overlapped);
            write_done = 1'b1;
            if (!done || error) fail($sformatf("write behind the full plane-set buffer: done %0d pslverr %0d", done, error));
          end
          begin
            repeat (300) @(negedge clk);
            if (write_done) fail("configuration write completed while the plane-set buffer was full");
            ps_block = 1'b0;
          end
        join
      end
    join
    if (!finished) fail("case strip behind the full plane-set buffer did not finish");
  endtask

  task automatic test_apb_reset();
    bit finished;

    case_running = 1'b1;
    fork
      begin
        run_case("cross", finished);
        if (!finished) fail("case cross with APB resets did not finish");
        case_running = 1'b0;
      end
      apb_pulses_in_traffic();
    join

    capture = 1'b0;
    for (int drain = 0; drain < 2; drain++) begin
      for (int k = 1; k <= 16; k++) apb_reset_in_transfer(k, drain == 1);
    end
    write_behind_full_buffer();
    check_words("after APB resets");
  endtask
