module tsu_plane_setup
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // emission from the scoreboard
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [4:0]   iss_tid,
  input  logic [1:0]   iss_quad,
  input  logic [4:0]   iss_slot0,
  input  logic [4:0]   iss_slot1,
  input  logic [4:0]   iss_slot2,
  input  logic [1:0]   iss_cull,
  input  logic [15:0]  iss_tag,
  input  logic         iss_last,

  // warped-vertex store
  output logic         wvs_rd_en,
  output logic [6:0]   wvs_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] wvs_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // plane-set buffer
  input  logic         psb_can_reserve,
  output logic         psb_reserve,
  output logic         psb_release,
  output logic         pw_valid,
  output logic [383:0] pw_data,

  // triangle finished
  output logic         done_valid,
  output logic [4:0]   done_tid,

  // counters
  output logic         cnt_emit_pulse,
  output logic         cnt_zero_pulse,
  output logic         cnt_backface_pulse,
  output logic         cnt_wneg_pulse,
  output logic         cnt_nonfinite_pulse,
  output logic         cnt_range_pulse,

  output logic         setup_idle
);

  localparam int S = SETUP_CYCLES;

  // front end, in cycles after acceptance
  localparam int AT_DATA0         = 1;
  localparam int AT_DATA1         = 2;
  localparam int AT_DATA2         = 3;
  localparam int AT_EDGE1         = 2;
  localparam int AT_EDGE2         = 3;
  localparam int AT_CONVERT1      = 3;
  localparam int AT_CONVERT2      = 4;
  localparam int AT_PARTIAL       = 4;
  localparam int AT_AREA          = 5;
  localparam int AT_AREA_CONVERT  = 6;
  localparam int AT_CULL          = 6;

  // floating-point operations, in scheduling priority
  localparam int NUM_OPS = 23;

  localparam int OP_T    = 0;
  localparam int OP_U    = 1;
  localparam int OP_R1   = 2;
  localparam int OP_DZDX = 3;
  localparam int OP_DZDY = 4;
  localparam int OP_DWDX = 5;
  localparam int OP_DWDY = 6;
  localparam int OP_D1Z  = 7;
  localparam int OP_D2Z  = 8;
  localparam int OP_D1W  = 9;
  localparam int OP_D2W  = 10;
  localparam int OP_PZ0  = 11;
  localparam int OP_PZ1  = 12;
  localparam int OP_PZ2  = 13;
  localparam int OP_PZ3  = 14;
  localparam int OP_PW0  = 15;
  localparam int OP_PW1  = 16;
  localparam int OP_PW2  = 17;
  localparam int OP_PW3  = 18;
  localparam int OP_GXZ  = 19;
  localparam int OP_GYZ  = 20;
  localparam int OP_GXW  = 21;
  localparam int OP_GYW  = 22;

  // values, the last NUM_OPS are operation results
  localparam int V_ZW0 = 0;
  localparam int V_ZW1 = 1;
  localparam int V_ZW2 = 2;
  localparam int V_IW0 = 3;
  localparam int V_IW1 = 4;
  localparam int V_IW2 = 5;
  localparam int V_E1X = 6;
  localparam int V_E1Y = 7;
  localparam int V_E2X = 8;
  localparam int V_E2Y = 9;
  localparam int V_FA  = 10;
  localparam int V_R0  = 11;
  localparam int V_TWO = 12;
  localparam int V_OP  = 13;

  localparam int NUM_VALUES = V_OP + NUM_OPS;

  localparam int NUM_MULS = (14 + S - 1) / S;
  localparam int NUM_ADDS = (9 + S - 1) / S;

  function automatic bit op_is_mul(input int op);
    return !(op == OP_U || (op >= OP_D1Z && op <= OP_D2W) || op >= OP_GXZ);
  endfunction

  function automatic int op_latency(input int op);
    return op_is_mul(op) ? FP_MUL_LAT : FP_ADD_LAT;
  endfunction

  // every add is a - b
  function automatic int source_a(input int op);
    case (op)
      OP_T:    return V_FA;
      OP_U:    return V_TWO;
      OP_R1:   return V_R0;
      OP_DZDX: return V_OP + OP_GXZ;
      OP_DZDY: return V_OP + OP_GYZ;
      OP_DWDX: return V_OP + OP_GXW;
      OP_DWDY: return V_OP + OP_GYW;
      OP_D1Z:  return V_ZW1;
      OP_D2Z:  return V_ZW2;
      OP_D1W:  return V_IW1;
      OP_D2W:  return V_IW2;
      OP_PZ0:  return V_OP + OP_D1Z;
      OP_PZ1:  return V_OP + OP_D2Z;
      OP_PZ2:  return V_OP + OP_D2Z;
      OP_PZ3:  return V_OP + OP_D1Z;
      OP_PW0:  return V_OP + OP_D1W;
      OP_PW1:  return V_OP + OP_D2W;
      OP_PW2:  return V_OP + OP_D2W;
      OP_PW3:  return V_OP + OP_D1W;
      OP_GXZ:  return V_OP + OP_PZ0;
      OP_GYZ:  return V_OP + OP_PZ2;
      OP_GXW:  return V_OP + OP_PW0;
      default: return V_OP + OP_PW2;
    endcase
  endfunction

  function automatic int source_b(input int op);
    case (op)
      OP_T:    return V_R0;
      OP_U:    return V_OP + OP_T;
      OP_R1:   return V_OP + OP_U;
      OP_DZDX: return V_OP + OP_R1;
      OP_DZDY: return V_OP + OP_R1;
      OP_DWDX: return V_OP + OP_R1;
      OP_DWDY: return V_OP + OP_R1;
      OP_D1Z:  return V_ZW0;
      OP_D2Z:  return V_ZW0;
      OP_D1W:  return V_IW0;
      OP_D2W:  return V_IW0;
      OP_PZ0:  return V_E2Y;
      OP_PZ1:  return V_E1Y;
      OP_PZ2:  return V_E1X;
      OP_PZ3:  return V_E2X;
      OP_PW0:  return V_E2Y;
      OP_PW1:  return V_E1Y;
      OP_PW2:  return V_E1X;
      OP_PW3:  return V_E2X;
      OP_GXZ:  return V_OP + OP_PZ1;
      OP_GYZ:  return V_OP + OP_PZ3;
      OP_GXW:  return V_OP + OP_PW1;
      default: return V_OP + OP_PW3;
    endcase
  endfunction

  // cycle in which an input value first appears at its source
  function automatic int input_time(input int value);
    case (value)
      V_ZW0, V_IW0: return AT_DATA0;
      V_ZW1, V_IW1: return AT_DATA1;
      V_ZW2, V_IW2: return AT_DATA2;
      V_E1X, V_E1Y: return AT_CONVERT1 + FP_ADD_LAT;
      V_E2X, V_E2Y: return AT_CONVERT2 + FP_ADD_LAT;
      V_FA, V_R0:   return AT_AREA_CONVERT + FP_ADD_LAT;
      default:      return 0;
    endcase
  endfunction

  // registered sources may feed a unit in the cycle they appear; store
  // data and the seed table output are registered first
  function automatic bit input_forward(input int value);
    return value >= V_E1X && value != V_R0;
  endfunction

  // Greedy modulo schedule. The gradient multiplies are placed right after
  // the reciprocal, before their own inputs, and are pushed later until
  // every input is ready in time.
  function automatic logic [NUM_OPS-1:0][7:0] schedule(input bit want_unit);
    logic [NUM_OPS-1:0][7:0] start;
    logic [NUM_OPS-1:0][7:0] unit;
    logic [127:0]            taken;
    int                      ready;
    int                      source;
    int                      producer;
    int                      kind;
    bit                      placed;
    bit                      late;
    bit                      done;

    start = '0;
    unit  = '0;
    done  = 1'b0;
    for (int delay = 0; delay < 32; delay++) begin
      if (!done) begin
        taken = '0;
        for (int op = 0; op < NUM_OPS; op++) begin
          ready = 0;
          if (op >= OP_DZDX && op <= OP_DWDY) begin
            ready = int'(start[OP_R1]) + FP_MUL_LAT + delay;
          end
          for (int side = 0; side < 2; side++) begin
            source = side == 0 ? source_a(op) : source_b(op);
            if (source >= V_OP) begin
              producer = source - V_OP;
              if (producer < op && int'(start[producer]) + op_latency(producer) > ready) begin
                ready = int'(start[producer]) + op_latency(producer);
              end
            end else begin
              if (input_time(source) + (input_forward(source) ? 0 : 1) > ready) begin
                ready = input_time(source) + (input_forward(source) ? 0 : 1);
              end
            end
          end
          kind   = op_is_mul(op) ? 1 : 0;
          placed = 1'b0;
          for (int t = ready; t < ready + S; t++) begin
            for (int u = 0; u < (kind == 1 ? NUM_MULS : NUM_ADDS); u++) begin
              if (!placed && !taken[kind*64 + u*8 + t%S]) begin
                taken[kind*64 + u*8 + t%S] = 1'b1;
                start[op] = 8'(t);
                unit[op]  = 8'(u);
                placed    = 1'b1;
              end
            end
          end
        end
        late = 1'b0;
        for (int op = 0; op < NUM_OPS; op++) begin
          for (int side = 0; side < 2; side++) begin
            source = side == 0 ? source_a(op) : source_b(op);
            if (source >= V_OP) begin
              producer = source - V_OP;
              if (int'(start[op]) < int'(start[producer]) + op_latency(producer)) begin
                late = 1'b1;
              end
            end
          end
        end
        done = !late;
      end
    end
    return want_unit ? unit : start;
  endfunction

  localparam logic [NUM_OPS-1:0][7:0] OP_START = schedule(1'b0);
  localparam logic [NUM_OPS-1:0][7:0] OP_UNIT  = schedule(1'b1);

  function automatic int output_time();
    int latest;
    latest = 0;
    for (int op = OP_DZDX; op <= OP_DWDY; op++) begin
      if (int'(OP_START[op]) + FP_MUL_LAT > latest) begin
        latest = int'(OP_START[op]) + FP_MUL_LAT;
      end
    end
    return latest;
  endfunction

  // results leave in stage AT_OUTPUT
  localparam int AT_OUTPUT = output_time();

  function automatic int value_time(input int value);
    if (value >= V_OP) begin
      return int'(OP_START[value - V_OP]) + op_latency(value - V_OP);
    end
    return input_time(value);
  endfunction

  function automatic bit value_forward(input int value);
    return value >= V_OP || input_forward(value);
  endfunction

  // copy of a value read in a cycle, -1 for its source
  function automatic int read_copy(input int value, input int cycle);
    if (value == V_TWO) begin
      return -1;
    end
    if (value_forward(value) && cycle == value_time(value)) begin
      return -1;
    end
    return (cycle - value_time(value) - 1) / S;
  endfunction

  function automatic bit value_in_plane(input int value);
    return value == V_ZW0 || value == V_IW0 || (value >= V_OP + OP_DZDX && value <= V_OP + OP_DWDY);
  endfunction

  function automatic int value_depth(input int value);
    int depth;
    depth = 0;
    for (int op = 0; op < NUM_OPS; op++) begin
      if (source_a(op) == value && read_copy(value, int'(OP_START[op])) + 1 > depth) begin
        depth = read_copy(value, int'(OP_START[op])) + 1;
      end
      if (source_b(op) == value && read_copy(value, int'(OP_START[op])) + 1 > depth) begin
        depth = read_copy(value, int'(OP_START[op])) + 1;
      end
    end
    if (value_in_plane(value) && read_copy(value, AT_OUTPUT) + 1 > depth) begin
      depth = read_copy(value, AT_OUTPUT) + 1;
    end
    return depth;
  endfunction

  function automatic int max_depth();
    int depth;
    depth = 1;
    for (int value = 0; value < NUM_VALUES; value++) begin
      if (value_depth(value) > depth) begin
        depth = value_depth(value);
      end
    end
    return depth;
  endfunction

  localparam int MAX_DEPTH = max_depth();

  // stages in which a hold chain loaded in cycle `produced` moves on
  function automatic logic [AT_OUTPUT:0] hold_mask(input int produced, input int depth);
    logic [AT_OUTPUT:0] mask;
    mask = '0;
    for (int k = 0; k < depth; k++) begin
      mask[produced + k*S] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int hold_depth(input int produced, input int cycle);
    return (cycle - produced - 1) / S + 1;
  endfunction

  // stages after which a new emission would fall off the schedule grid
  function automatic logic [AT_OUTPUT:0] off_grid_mask();
    logic [AT_OUTPUT:0] mask;
    mask = '0;
    for (int stage = 0; stage < AT_OUTPUT; stage++) begin
      mask[stage] = (stage + 1) % S != 0;
    end
    return mask;
  endfunction

  localparam logic [AT_OUTPUT:0] OFF_GRID = off_grid_mask();

  // emission valid per stage, stage 0 is the acceptance cycle
  logic               accept;
  logic [AT_OUTPUT:1] stage_valid_q;
  logic [AT_OUTPUT:0] stage_valid;
  logic               ready_q;

  assign accept      = iss_valid & iss_ready;
  assign stage_valid = {stage_valid_q, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
      ready_q       <= 1'b0;
    end else begin
      stage_valid_q <= stage_valid[AT_OUTPUT-1:0];
      ready_q       <= ~|(stage_valid & OFF_GRID);
    end
  end

  // An emission is taken only on the grid of those in flight, at most one
  // every S cycles, so the shared units and hold chains never collide.
  assign iss_ready   = ready_q & psb_can_reserve;
  assign psb_reserve = accept;
  assign setup_idle  = ~|stage_valid_q;

  // vertex reads
  logic [4:0] slot1_q;
  logic [4:0] slot2_q;
  logic [1:0] quad_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot1_q <= iss_slot1;
      slot2_q <= iss_slot2;
      quad_q  <= iss_quad;
    end
  end

  assign wvs_rd_en = stage_valid[0] | stage_valid[1] | stage_valid[2];

  always_comb begin
    if (stage_valid[0]) begin
      wvs_rd_addr = {iss_slot0, iss_quad};
    end else if (stage_valid[1]) begin
      wvs_rd_addr = {slot1_q, quad_q};
    end else begin
      wvs_rd_addr = {slot2_q, quad_q};
    end
  end

  logic [23:0] read_sx;
  logic [23:0] read_sy;
  logic [31:0] read_zw;
  logic [31:0] read_iw;
  logic [2:0]  read_flags;

  assign read_sx    = wvs_rd_data[23:0];
  assign read_sy    = wvs_rd_data[47:24];
  assign read_zw    = wvs_rd_data[79:48];
  assign read_iw    = wvs_rd_data[111:80];
  assign read_flags = wvs_rd_data[114:112];

  // emission fields
  localparam int CONTROL_DEPTH = hold_depth(0, AT_OUTPUT);

  logic [25:0]                     control_next;
  logic [CONTROL_DEPTH-1:0][25:0]  control;

  assign control_next = {iss_tid, iss_last, iss_tag, iss_quad, iss_cull};

  tsu_setup_hold #(
    .WIDTH (26),
    .DEPTH (CONTROL_DEPTH)
  ) u_control (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|(stage_valid & hold_mask(0, CONTROL_DEPTH))),
    .d       (control_next),
    .q       (control)
  );

  // screen positions
  localparam int POSITION0_DEPTH = hold_depth(AT_DATA0, AT_OUTPUT);
  localparam int POSITION1_DEPTH = hold_depth(AT_DATA1, AT_OUTPUT);
  localparam int POSITION2_DEPTH = hold_depth(AT_DATA2, AT_OUTPUT);

  logic [POSITION0_DEPTH-1:0][47:0] position0;
  logic [POSITION1_DEPTH-1:0][47:0] position1;
  logic [POSITION2_DEPTH-1:0][47:0] position2;

  tsu_setup_hold #(
    .WIDTH (48),
    .DEPTH (POSITION0_DEPTH)
  ) u_position0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|(stage_valid & hold_mask(AT_DATA0, POSITION0_DEPTH))),
    .d       ({read_sy, read_sx}),
    .q       (position0)
  );

  tsu_setup_hold #(
    .WIDTH (48),
    .DEPTH (POSITION1_DEPTH)
  ) u_position1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|(stage_valid & hold_mask(AT_DATA1, POSITION1_DEPTH))),
    .d       ({read_sy, read_sx}),
    .q       (position1)
  );

  tsu_setup_hold #(
    .WIDTH (48),
    .DEPTH (POSITION2_DEPTH)
  ) u_position2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|(stage_valid & hold_mask(AT_DATA2, POSITION2_DEPTH))),
    .d       ({read_sy, read_sx}),
    .q       (position2)
  );

  // input error flags
  localparam int ERROR_DEPTH = hold_depth(AT_DATA2, AT_OUTPUT);

  logic [2:0]                   flags_q;
  logic [2:0]                   error_next;
  logic [ERROR_DEPTH-1:0][2:0]  error;

  always_ff @(posedge clk) begin
    if (stage_valid[AT_DATA0]) begin
      flags_q <= read_flags;
    end else if (stage_valid[AT_DATA1]) begin
      flags_q <= flags_q | read_flags;
    end
  end

  assign error_next = flags_q | read_flags;

  tsu_setup_hold #(
    .WIDTH (3),
    .DEPTH (ERROR_DEPTH)
  ) u_error (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|(stage_valid & hold_mask(AT_DATA2, ERROR_DEPTH))),
    .d       (error_next),
    .q       (error)
  );

  // edges
  logic signed [24:0] e1x;
  logic signed [24:0] e1y;
  logic signed [24:0] e2x;
  logic signed [24:0] e2y;
  logic               edge1_clk;
  logic               edge2_clk;
  logic signed [24:0] edge_x_next;
  logic signed [24:0] edge_y_next;

  assign edge_x_next = 25'(signed'(read_sx)) - 25'(signed'(position0[0][23:0]));
  assign edge_y_next = 25'(signed'(read_sy)) - 25'(signed'(position0[0][47:24]));

  tsu_clock_gate u_edge1_gate (
    .clk         (clk),
    .enable      (stage_valid[AT_EDGE1]),
    .test_enable (scan_en),
    .gated_clk   (edge1_clk)
  );

  tsu_clock_gate u_edge2_gate (
    .clk         (clk),
    .enable      (stage_valid[AT_EDGE2]),
    .test_enable (scan_en),
    .gated_clk   (edge2_clk)
  );

  always_ff @(posedge edge1_clk) begin
    e1x <= edge_x_next;
    e1y <= edge_y_next;
  end

  always_ff @(posedge edge2_clk) begin
    e2x <= edge_x_next;
    e2y <= edge_y_next;
  end

  // edges to FP32, one converter per axis serves both edges
  logic [31:0] edge_x_float;
  logic [31:0] edge_y_float;

  tsu_fp_from_int #(
    .WIDTH (25),
    .SCALE (8)
  ) u_convert_x (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[AT_CONVERT1] | stage_valid[AT_CONVERT2]),
    .a        (stage_valid[AT_CONVERT1] ? e1x : e2x),
    .y        (edge_x_float)
  );

  tsu_fp_from_int #(
    .WIDTH (25),
    .SCALE (8)
  ) u_convert_y (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[AT_CONVERT1] | stage_valid[AT_CONVERT2]),
    .a        (stage_valid[AT_CONVERT1] ? e1y : e2y),
    .y        (edge_y_float)
  );

  // exact area
  logic signed [49:0] area;

  tsu_setup_area u_area (
    .clk         (clk),
    .scan_en     (scan_en),
    .first_load  (stage_valid[AT_EDGE2]),
    .second_load (stage_valid[AT_PARTIAL]),
    .area_load   (stage_valid[AT_AREA]),
    .e1x         (e1x),
    .e1y         (e1y),
    .e2x_next    (edge_x_next),
    .e2y         (e2y),
    .area        (area)
  );

  // zero-area and back-face tests
  localparam int CULL_DEPTH = hold_depth(AT_CULL, AT_OUTPUT);

  logic [1:0]                  cull_mode;
  logic                        area_zero;
  logic                        clockwise;
  logic [2:0]                  cull_next;
  logic [CULL_DEPTH-1:0][2:0]  cull;

  assign cull_mode = control[(AT_CULL - 1) / S][1:0];
  assign area_zero = area == '0;
  assign clockwise = area[49];
  assign cull_next = {(cull_mode[0] & clockwise) | (cull_mode[1] & ~clockwise & ~area_zero), area_zero, clockwise};

  tsu_setup_hold #(
    .WIDTH (3),
    .DEPTH (CULL_DEPTH)
  ) u_cull (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|(stage_valid & hold_mask(AT_CULL, CULL_DEPTH))),
    .d       (cull_next),
    .q       (cull)
  );

  // area to FP32 and reciprocal seed
  logic [31:0] area_float;
  logic [31:0] seed;

  tsu_fp_from_int #(
    .WIDTH (50),
    .SCALE (16)
  ) u_convert_area (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (stage_valid[AT_AREA_CONVERT]),
    .a        (area),
    .y        (area_float)
  );

  tsu_setup_seed u_seed (
    .x  (area_float),
    .r0 (seed)
  );

  // value sources and hold chains
  logic [31:0] value_source [NUM_VALUES];
  logic [31:0] value_copy   [NUM_VALUES][MAX_DEPTH];
  logic [31:0] mul_y        [NUM_MULS];
  logic [31:0] add_y        [NUM_ADDS];

  assign value_source[V_ZW0] = read_zw;
  assign value_source[V_ZW1] = read_zw;
  assign value_source[V_ZW2] = read_zw;
  assign value_source[V_IW0] = read_iw;
  assign value_source[V_IW1] = read_iw;
  assign value_source[V_IW2] = read_iw;
  assign value_source[V_E1X] = edge_x_float;
  assign value_source[V_E1Y] = edge_y_float;
  assign value_source[V_E2X] = edge_x_float;
  assign value_source[V_E2Y] = edge_y_float;
  assign value_source[V_FA]  = area_float;
  assign value_source[V_R0]  = seed;
  assign value_source[V_TWO] = 32'h4000_0000;

  logic [NUM_OPS-1:0] op_active;

  for (genvar op = 0; op < NUM_OPS; op++) begin : g_result
    localparam int START = int'(OP_START[op]);
    localparam int UNIT  = int'(OP_UNIT[op]);

    assign op_active[op] = stage_valid[START];

    if (op_is_mul(op)) begin : g_mul
      assign value_source[V_OP + op] = mul_y[UNIT];
    end else begin : g_add
      assign value_source[V_OP + op] = add_y[UNIT];
    end
  end

  for (genvar value = 0; value < NUM_VALUES; value++) begin : g_value
    localparam int DEPTH = value_depth(value);

    if (DEPTH > 0) begin : g_hold
      logic [DEPTH-1:0][31:0] copies;

      tsu_setup_hold #(
        .WIDTH (32),
        .DEPTH (DEPTH)
      ) u_hold (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (|(stage_valid & hold_mask(value_time(value), DEPTH))),
        .d       (value_source[value]),
        .q       (copies)
      );

      for (genvar k = 0; k < MAX_DEPTH; k++) begin : g_copy
        if (k < DEPTH) begin : g_used
          assign value_copy[value][k] = copies[k];
        end else begin : g_unused
          assign value_copy[value][k] = '0;
        end
      end
    end else begin : g_none
      for (genvar k = 0; k < MAX_DEPTH; k++) begin : g_copy
        assign value_copy[value][k] = '0;
      end
    end
  end

  // operands as scheduled
  logic [31:0] operand_a [NUM_OPS];
  logic [31:0] operand_b [NUM_OPS];

  for (genvar op = 0; op < NUM_OPS; op++) begin : g_operand
    localparam int SOURCE_A = source_a(op);
    localparam int SOURCE_B = source_b(op);
    localparam int COPY_A   = read_copy(SOURCE_A, int'(OP_START[op]));
    localparam int COPY_B   = read_copy(SOURCE_B, int'(OP_START[op]));

    if (COPY_A < 0) begin : g_a_source
      assign operand_a[op] = value_source[SOURCE_A];
    end else begin : g_a_copy
      assign operand_a[op] = value_copy[SOURCE_A][COPY_A];
    end

    if (COPY_B < 0) begin : g_b_source
      assign operand_b[op] = value_source[SOURCE_B];
    end else begin : g_b_copy
      assign operand_b[op] = value_copy[SOURCE_B][COPY_B];
    end
  end

  // shared multipliers
  for (genvar unit = 0; unit < NUM_MULS; unit++) begin : g_mul
    logic        in_valid;
    logic [31:0] a;
    logic [31:0] b;

    always_comb begin
      in_valid = 1'b0;
      a        = '0;
      b        = '0;
      for (int op = 0; op < NUM_OPS; op++) begin
        if (op_is_mul(op) && int'(OP_UNIT[op]) == unit && op_active[op]) begin
          in_valid = 1'b1;
          a        = a | operand_a[op];
          b        = b | operand_b[op];
        end
      end
    end

    tsu_fp_mul u_mul (
      .clk      (clk),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .a        (a),
      .b        (b),
      .y        (mul_y[unit])
    );
  end

  // shared adders
  for (genvar unit = 0; unit < NUM_ADDS; unit++) begin : g_add
    logic        in_valid;
    logic [31:0] a;
    logic [31:0] b;

    always_comb begin
      in_valid = 1'b0;
      a        = '0;
      b        = '0;
      for (int op = 0; op < NUM_OPS; op++) begin
        if (!op_is_mul(op) && int'(OP_UNIT[op]) == unit && op_active[op]) begin
          in_valid = 1'b1;
          a        = a | operand_a[op];
          b        = b | operand_b[op];
        end
      end
    end

    tsu_fp_add u_add (
      .clk      (clk),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .sub      (1'b1),
      .a        (a),
      .b        (b),
      .y        (add_y[unit])
    );
  end

  // plane-set fields
  function automatic int output_copy(input int value);
    return read_copy(value, AT_OUTPUT);
  endfunction

  logic [31:0] plane [6];

  for (genvar field = 0; field < 6; field++) begin : g_plane
    localparam int VALUE = field == 0 ? V_ZW0 : field == 3 ? V_IW0 : field < 3 ? V_OP + OP_DZDX + field - 1 : V_OP + OP_DWDX + field - 4;
    localparam int COPY  = output_copy(VALUE);

    if (COPY < 0) begin : g_source
      assign plane[field] = value_source[VALUE];
    end else begin : g_copy
      assign plane[field] = value_copy[VALUE][COPY];
    end
  end

  logic [4:0]  tid_out;
  logic        last_out;
  logic [15:0] tag_out;
  logic [1:0]  quad_out;
  logic [2:0]  error_out;
  logic [2:0]  cull_out;
  logic        wneg;
  logic        nonfinite;
  logic        out_of_range;
  logic        zero_area;
  logic        backface;
  logic        emit;
  logic        retire;

  assign tid_out      = control[CONTROL_DEPTH-1][25:21];
  assign last_out     = control[CONTROL_DEPTH-1][20];
  assign tag_out      = control[CONTROL_DEPTH-1][19:4];
  assign quad_out     = control[CONTROL_DEPTH-1][3:2];
  assign error_out    = error[ERROR_DEPTH-1];
  assign cull_out     = cull[CULL_DEPTH-1];
  assign wneg         = error_out[0];
  assign nonfinite    = ~error_out[0] & error_out[1];
  assign out_of_range = ~error_out[0] & ~error_out[1] & error_out[2];
  assign zero_area    = ~|error_out & cull_out[1];
  assign backface     = ~|error_out & ~cull_out[1] & cull_out[2];
  assign emit         = ~|error_out & ~cull_out[1] & ~cull_out[2];
  assign retire       = stage_valid[AT_OUTPUT];

  // Every plane-set bit comes straight from a hold register or a unit's
  // output register, so the set goes out without a register of its own.
  assign pw_valid = retire & emit;
  assign pw_data  = {29'd0, cull_out[0], quad_out, tag_out,
                     position2[POSITION2_DEPTH-1], position1[POSITION1_DEPTH-1], position0[POSITION0_DEPTH-1],
                     plane[5], plane[4], plane[3], plane[2], plane[1], plane[0]};

  // retire results, a few gates from registers
  assign psb_release         = retire & ~emit;
  assign done_valid          = retire & last_out;
  assign done_tid            = tid_out;
  assign cnt_emit_pulse      = retire & emit;
  assign cnt_zero_pulse      = retire & zero_area;
  assign cnt_backface_pulse  = retire & backface;
  assign cnt_wneg_pulse      = retire & wneg;
  assign cnt_nonfinite_pulse = retire & nonfinite;
  assign cnt_range_pulse     = retire & out_of_range;

endmodule
