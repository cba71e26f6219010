package tsu_tb_pkg;

  // case file sizes
  localparam int STIM_MAX = 8192;
  localparam int PS_MAX   = 8192;
  localparam int RET_MAX  = 8192;
  localparam int N_COUNTERS = 8;

  // operations of a case
  localparam logic [3:0] OP_END      = 4'd0;
  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_VERTEX   = 4'd2;
  localparam logic [3:0] OP_TRIANGLE = 4'd3;
  localparam logic [3:0] OP_READ     = 4'd4;
  localparam logic [3:0] OP_WAIT     = 4'd5;

  // register map
  localparam logic [11:0] ADDR_LENS_CX  = 12'h080;
  localparam logic [11:0] ADDR_LENS_CY  = 12'h084;
  localparam logic [11:0] ADDR_CONTROL  = 12'h100;
  localparam logic [11:0] ADDR_STATUS   = 12'h104;
  localparam logic [11:0] ADDR_PARAMS   = 12'h108;
  localparam logic [11:0] ADDR_ID       = 12'h10C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h140;
  localparam logic [31:0] BLOCK_ID      = 32'h5453_5501;
  localparam int N_WORDS = 26;
  localparam int SPEC_N_TRI = 24;
  localparam int SPEC_LOOKAHEAD = 12;
  localparam int SPEC_PSB_PLACES = 66;

  // FP32 constants
  localparam logic [31:0] FP_ZERO      = 32'h0000_0000;
  localparam logic [31:0] FP_EIGHTH    = 32'h3E00_0000;
  localparam logic [31:0] FP_QUARTER   = 32'h3E80_0000;
  localparam logic [31:0] FP_HALF      = 32'h3F00_0000;
  localparam logic [31:0] FP_9_16      = 32'h3F10_0000;
  localparam logic [31:0] FP_5_8       = 32'h3F20_0000;
  localparam logic [31:0] FP_3_4       = 32'h3F40_0000;
  localparam logic [31:0] FP_ONE       = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO       = 32'h4000_0000;

  // configuration word k: 0..23 quadrant words, 24 LENS_CX, 25 LENS_CY
  function automatic logic [11:0] word_address(int k);
    if (k < 24) return 12'(32 * (k / 6) + 4 * (k % 6));
    return k == 24 ? ADDR_LENS_CX : ADDR_LENS_CY;
  endfunction

  function automatic logic [31:0] word_reset(int k);
    if (k < 24 && (k % 6 == 2 || k % 6 == 3)) return FP_ONE;
    return 32'h0;
  endfunction

  function automatic int word_index(logic [11:0] address);
    if (address[1:0] != 2'b00) return -1;
    if (address < 12'h080) begin
      if (address[4:2] > 3'd5) return -1;
      return 6 * int'(address[6:5]) + int'(address[4:2]);
    end
    if (address == ADDR_LENS_CX) return 24;
    if (address == ADDR_LENS_CY) return 25;
    return -1;
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 12'(4 * N_COUNTERS) && address[1:0] == 2'b00;
  endfunction

  function automatic bit read_error(logic [11:0] address);
    if (word_index(address) >= 0 || is_counter(address)) return 1'b0;
    return !(address == ADDR_STATUS || address == ADDR_PARAMS || address == ADDR_ID);
  endfunction

  function automatic bit write_error(logic [11:0] address);
    return !(word_index(address) >= 0 || address == ADDR_CONTROL);
  endfunction

  // ordering key of a finite FP32 value, with -0 equal to +0
  function automatic logic [31:0] fp_key(logic [31:0] value);
    if (value[30:0] == 31'h0) return 32'h8000_0000;
    return value[31] ? ~value : (value | 32'h8000_0000);
  endfunction

  // side bits {y_hi, y_lo, x_hi, x_lo} of a vertex with w = 1 and no coordinate near the center
  function automatic logic [3:0] side_far(logic [31:0] x, logic [31:0] y, logic [31:0] cx, logic [31:0] cy);
    logic [3:0] side;
    side[0] = fp_key(x) < fp_key(cx);
    side[1] = fp_key(x) > fp_key(cx);
    side[2] = fp_key(y) < fp_key(cy);
    side[3] = fp_key(y) > fp_key(cy);
    return side;
  endfunction

  function automatic logic [3:0] quadrant_mask(logic [3:0] side0, logic [3:0] side1, logic [3:0] side2);
    logic [3:0] merged;
    logic [3:0] mask;
    merged = side0 | side1 | side2;
    for (int q = 0; q < 4; q++) begin
      mask[q] = (q[0] ? merged[1] : merged[0]) & (q[1] ? merged[3] : merged[2]);
    end
    return mask;
  endfunction

  function automatic logic [383:0] with_tag(logic [383:0] plane_set, logic [15:0] tag);
    logic [383:0] result;
    result = plane_set;
    result[351:336] = tag;
    return result;
  endfunction

endpackage
