  // register map from APB

  function automatic bit unmapped(logic [11:0] address);
    return read_error(address) && write_error(address) && address != ADDR_CONTROL;
  endfunction

  task automatic send_unwritten(input int count, input logic [15:0] first_tag);
    for (int i = 0; i < count; i++) begin
      expected_ret.push_back(first_tag + 16'(i));
      send_triangle(triangle_word(5'd20, 5'd21, 5'd22, first_tag + 16'(i), 2'(i)));
    end
  endtask

  task automatic test_registers();
    logic [31:0] read_data;
    logic [31:0] params;
    logic [11:0] address;
    logic [11:0] refused [$];
    bit          error;

    capture = 1'b0;

    // values after reset
    check_words("after reset");
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    apb_read(ADDR_PARAMS, params, error);
    if (error || params[3:0] < 3 || params[3:0] > 6 || params[7:4] != 0 || params[15:8] != 8'(SPEC_N_TRI)
        || params[23:16] != 8'(SPEC_LOOKAHEAD) || params[31:24] != 0) begin
      fail($sformatf("PARAMS reads %h pslverr %0d", params, error));
    end
    apb_check(ADDR_ID, BLOCK_ID, 1'b0);
    counters_expect(0, 0, 0);
    check_counters(counters_want, "after reset");
    apb_check(ADDR_CONTROL, 32'h0, 1'b1);

    // every configuration word, written in full and read back
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int k = 0; k < N_WORDS; k++) begin
        case (pattern)
          0: apb_write(word_address(k), 32'h1 << k, 1'b0);
          1: apb_write(word_address(k), ~(32'h1 << (31 - k)), 1'b0);
          default: apb_write(word_address(k), random32(), 1'b0);
        endcase
      end
      check_words($sformatf("pattern %0d", pattern));
    end

    // unmapped, misaligned and read-only addresses refuse the access
    for (int q = 0; q < 4; q++) begin
      refused.push_back(12'(32 * q + 24));
      refused.push_back(12'(32 * q + 28));
    end
    refused.push_back(12'h088);
    refused.push_back(12'h0FC);
    refused.push_back(12'h110);
    refused.push_back(12'h13C);
    refused.push_back(12'h160);
    refused.push_back(12'h7FC);
    refused.push_back(12'h800);
    refused.push_back(12'hFFC);
    while (refused.size() < 40) begin
      address = 12'(random32()) & 12'hFFC;
      if (unmapped(address)) refused.push_back(address);
    end
    for (int k = 0; k < N_WORDS; k++) refused.push_back(word_address(k) + 12'(1 + below(3)));
    for (int i = 0; i < N_COUNTERS; i++) refused.push_back(ADDR_COUNTERS + 12'(4 * i + 1 + below(3)));
    refused.push_back(ADDR_CONTROL + 12'h1);
    refused.push_back(ADDR_STATUS + 12'h2);
    refused.push_back(ADDR_PARAMS + 12'h3);
    refused.push_back(ADDR_ID + 12'h1);
    foreach (refused[i]) begin
      apb_write(refused[i], random32(), 1'b1);
      apb_check(refused[i], 32'h0, 1'b1);
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_PARAMS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
    for (int i = 0; i < N_COUNTERS; i++) apb_write(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    apb_check(ADDR_PARAMS, params, 1'b0);
    apb_check(ADDR_ID, BLOCK_ID, 1'b0);
    check_counters(counters_want, "after refused writes");
    check_words("after refused accesses");
    for (int k = 0; k < N_WORDS; k++) apb_write(word_address(k), word_reset(k), 1'b0);

    // counters, STATUS while credits wait, and CONTROL
    send_unwritten(5, 16'hA000);
    wait_credits();
    counters_expect(5, 5, 0);
    check_counters(counters_want, "after five triangles");
    ret_block = 1'b1;
    send_unwritten(3, 16'hA100);
    repeat (40) port_step();
    apb_check(ADDR_STATUS, 32'h0000_0301, 1'b0);
    ret_block = 1'b0;
    wait_credits();
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    counters_expect(8, 8, 0);
    apb_write(ADDR_CONTROL, 32'h0, 1'b0);
    check_counters(counters_want, "after CONTROL 0");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
    check_counters(counters_want, "after CONTROL with bit 0 clear");
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    counters_expect(0, 0, 0);
    check_counters(counters_want, "after CONTROL clear");
    apb_check(ADDR_CONTROL, 32'h0, 1'b1);

    // a written slot named three times gives a zero-area emission
    send_vertex(5'd20, position(FP_HALF, FP_HALF, FP_HALF, FP_ONE));
    expected_ret.push_back(16'hA200);
    send_triangle(triangle_word(5'd20, 5'd20, 5'd20, 16'hA200, 2'b00));
    wait_credits();
    counters_expect(1, 0, 1);
    check_counters(counters_want, "after a zero-area triangle");
    if (expected_ret.size() != 0) fail("credits missing");
  endtask
