  // warp reuse: a triangle that needs a warp already in the lane shares it

  // B is accepted 21 cycles after A: after A has left plane setup (17 or 18
  // cycles), so nothing is ahead of B, and before the warp of A's new vertex
  // completes (request stage, 23 lane stages and the completion)
  localparam int REUSE_GAP = 20;

  // vertex k of a small triangle inside quadrant q, with the lens center at 0
  function automatic logic [127:0] reuse_vertex(int q, int k);
    logic [31:0] x;
    logic [31:0] y;
    x = (k == 1 || k == 3) ? FP_3_4 : (k == 2 ? FP_5_8 : FP_HALF);
    y = (k == 2 || k == 3) ? FP_3_4 : (k == 1 ? FP_5_8 : FP_HALF);
    x[31] = q % 2 == 0;
    y[31] = q / 2 == 0;
    return position(x, y, FP_HALF, FP_ONE);
  endfunction

  // the specification's latency from acceptance to ret_valid for a triangle
  // whose new vertex is written in the same cycle, with nothing ahead of it
  function automatic int reuse_latency(int setup_cycles);
    return setup_cycles >= 5 ? 54 : 53;
  endfunction

  task automatic reuse_trial(input int q, input int s, input int want);
    logic [4:0]  slot;
    logic [4:0]  first;
    logic [4:0]  second;
    logic [4:0]  third;
    logic [15:0] tag;
    bit          sent;

    slot = 5'(s);
    first = 5'(s + 1);
    second = 5'(s + 2);
    third = 5'(s + 3);
    tag = 16'hF000 + 16'(4 * s + q);

    // two vertices warped for quadrant q by a zero-area triangle
    send_vertex(first, reuse_vertex(q, 1));
    send_vertex(second, reuse_vertex(q, 2));
    send_triangle(triangle_word(first, second, second, tag, 2'b00));
    wait_credits();

    // A brings the new vertex, and B needs its warp while it is in the lane
    port_send(1'b1, slot, reuse_vertex(q, 0), 1'b1, triangle_word(slot, first, second, tag | 16'h0400, 2'b00), sent);
    repeat (REUSE_GAP) port_step();
    port_send(1'b1, third, reuse_vertex(q, 3), 1'b1, triangle_word(slot, third, first, tag | 16'h0800, 2'b00), sent);
    wait_credits();

    if (!latency_of.exists(tag | 16'h0400) || !latency_of.exists(tag | 16'h0800)) begin
      fail($sformatf("reuse of slot %0d in quadrant %0d: a credit is missing", s, q));
    end else if (latency_of[tag | 16'h0400] != want || latency_of[tag | 16'h0800] != want) begin
      fail($sformatf("reuse of slot %0d in quadrant %0d: latencies %0d and %0d cycles, expected %0d",
                     s, q, latency_of[tag | 16'h0400], latency_of[tag | 16'h0800], want));
    end
  endtask

  // every slot in every quadrant, at the reset configuration, with both outputs ready
  task automatic test_reuse();
    logic [31:0] params;
    bit          error;
    int          want;
    int          plane_sets;

    wait_credits();
    repeat (60) port_step();
    stall_percent = 0;
    gap_percent = 0;
    ps_burst = 0;
    ret_burst = 0;
    apb_read(ADDR_PARAMS, params, error);
    want = reuse_latency(int'(params[3:0]));
    for (int k = 0; k < N_WORDS; k++) apb_write(word_address(k), word_reset(k), 1'b0);
    capture = 1'b1;
    captured_ps.delete();
    captured_ret.delete();
    latency_of.delete();
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 32; s++) reuse_trial(q, s, want);
    end
    repeat (40) port_step();
    plane_sets = captured_ps.size();
    if (plane_sets != 2 * 4 * 32) fail($sformatf("reuse trials gave %0d plane sets, expected %0d", plane_sets, 2 * 4 * 32));
    $display("reuse: %0d trials, latency %0d cycles expected", 4 * 32, want);
    capture = 1'b0;
  endtask
