  // lens-center writes with port traffic around them

  logic [383:0] reference [2][4];
  logic [127:0] moving_vertex [2];
  int           apply_old = 0;
  int           apply_new = 0;

  function automatic logic [3:0] apply_mask(int variant, logic [31:0] cx, logic [31:0] cy);
    return quadrant_mask(side_far(FP_HALF, FP_HALF, cx, cy),
                         side_far(FP_3_4, FP_HALF, cx, cy),
                         side_far(moving_vertex[variant][31:0], moving_vertex[variant][63:32], cx, cy));
  endfunction

  // the plane sets of triangle (0, 1, 2) as the references give them for one center
  function automatic bit captured_as(int variant, logic [31:0] cx, logic [31:0] cy, logic [15:0] tag);
    logic [3:0] mask;
    int count;
    mask = apply_mask(variant, cx, cy);
    count = 0;
    for (int q = 0; q < 4; q++) begin
      if (mask[q]) begin
        if (count >= captured_ps.size()) return 1'b0;
        if (captured_ps[count] !== with_tag(reference[variant][q], tag)) return 1'b0;
        count++;
      end
    end
    return captured_ps.size() == count;
  endfunction

  task automatic settle();
    wait_credits();
    repeat (60) port_step();
  endtask

  task automatic apply_reference(input int variant, input logic [15:0] tag);
    captured_ps.delete();
    captured_ret.delete();
    send_vertex(2, moving_vertex[variant]);
    send_triangle(triangle_word(0, 1, 2, tag, 2'b00));
    settle();
    if (captured_ps.size() != 4) begin
      fail($sformatf("reference triangle %h gave %0d plane sets, expected 4", tag, captured_ps.size()));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      reference[variant][q] = captured_ps[q];
      if (captured_ps[q][353:352] != 2'(q) || captured_ps[q][351:336] != tag) begin
        fail($sformatf("reference plane set %0d: %s", q, plane_set_text(captured_ps[q])));
      end
    end
  endtask

  task automatic apply_trial(input int kind, input int axis, input int offset, input logic [15:0] tag);
    logic [11:0] address;
    logic [31:0] cx;
    logic [31:0] cy;
    logic [31:0] read_data;
    logic [32:0] triangle;
    bit          error;
    bit          done;
    bit          overlapped;
    bit          sent;
    bit          as_old;
    bit          as_new;
    bit          good;
    int          variant;
    real         start;
    real         target;
    real         accepted;
    real         completed;
    string       presented;

    address = axis == 0 ? ADDR_LENS_CX : ADDR_LENS_CY;
    cx = axis == 0 ? FP_QUARTER : FP_ZERO;
    cy = axis == 1 ? FP_5_8 : FP_ZERO;
    variant = kind == 0 ? 0 : 1;
    case (kind)
      0: presented = "triangle";
      1: presented = "vertex then triangle";
      default: presented = "vertex and triangle";
    endcase
    triangle = triangle_word(0, 1, 2, tag, 2'b00);
    captured_ps.delete();
    captured_ret.delete();

    // the request is posted between edges, so the master drives the setup phase at the next falling edge
    @(negedge pclk);
    start = $realtime + 1.5 * pclk_period_ns;
    target = start + offset * period_ns;
    #(pclk_period_ns / 4.0);
    fork
      apb_access(1'b1, address, axis == 0 ? cx : cy, read_data, error, done, overlapped);
      begin
        port_step();
        while ($realtime + period_ns < target) port_step();
        case (kind)
          0: send_triangle(triangle);
          1: begin
            send_vertex(2, moving_vertex[1]);
            send_triangle(triangle);
          end
          default: port_send(1'b1, 5'd2, moving_vertex[1], 1'b1, triangle, sent);
        endcase
      end
    join
    accepted = tri_fire_time;
    completed = apb_answer_end;
    settle();

    if (!done || error) fail($sformatf("center write to %h: done %0d pslverr %0d", address, done, error));
    if (captured_ret.size() != 1 || captured_ret[0] != tag) fail($sformatf("trial %h: %0d credits", tag, captured_ret.size()));
    as_old = captured_as(variant, FP_ZERO, FP_ZERO, tag);
    as_new = captured_as(variant, cx, cy, tag);
    good = accepted < completed ? as_old : accepted > completed ? as_new : as_old || as_new;
    if (accepted < completed) apply_old++;
    else apply_new++;
    if (!good) begin
      fail($sformatf("center write %h := %h, %s at %0d clk cycles: triangle accepted at %0.3f ns, write from %0.3f to %0.3f ns; %0d plane sets, old center %0d, new center %0d",
                     address, axis == 0 ? cx : cy, presented,
                     offset, accepted, start, completed, captured_ps.size(), as_old, as_new));
      foreach (captured_ps[i]) $display("  got %s", plane_set_text(captured_ps[i]));
    end

    apb_write(address, FP_ZERO, 1'b0);
    if (variant == 1) send_vertex(2, moving_vertex[0]);
  endtask

  task automatic test_apply();
    logic [31:0] offset_x [4];
    int trial;

    capture = 1'b1;
    offset_x = '{FP_ZERO, FP_TWO, 32'h4080_0000, 32'h40C0_0000};
    for (int q = 0; q < 4; q++) apb_write(word_address(6 * q + 4), offset_x[q], 1'b0);
    moving_vertex[0] = position(FP_EIGHTH, FP_3_4, FP_3_4, FP_ONE);
    moving_vertex[1] = position(FP_5_8, FP_3_4, FP_5_8, FP_ONE);
    send_vertex(0, position(FP_HALF, FP_HALF, FP_QUARTER, FP_ONE));
    send_vertex(1, position(FP_3_4, FP_HALF, FP_HALF, FP_ONE));

    // a center inside the triangle gives every quadrant's plane set
    apb_write(ADDR_LENS_CX, FP_9_16, 1'b0);
    apb_write(ADDR_LENS_CY, FP_5_8, 1'b0);
    apply_reference(0, 16'h7000);
    apply_reference(1, 16'h7001);

    // quiet center changes select among them
    apb_write(ADDR_LENS_CX, FP_ZERO, 1'b0);
    apb_write(ADDR_LENS_CY, FP_ZERO, 1'b0);
    for (int variant = 0; variant < 2; variant++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [31:0] cx;
        logic [31:0] cy;
        logic [15:0] tag;
        cx = axis == 1 ? FP_QUARTER : FP_ZERO;
        cy = axis == 2 ? FP_5_8 : FP_ZERO;
        tag = 16'h7010 + 16'(4 * variant + axis);
        if (axis == 1) apb_write(ADDR_LENS_CX, cx, 1'b0);
        if (axis == 2) apb_write(ADDR_LENS_CY, cy, 1'b0);
        captured_ps.delete();
        send_vertex(2, moving_vertex[variant]);
        send_triangle(triangle_word(0, 1, 2, tag, 2'b00));
        settle();
        if (!captured_as(variant, cx, cy, tag)) begin
          fail($sformatf("vertex %0d with center %h, %h: %0d plane sets differ from the references", variant, cx, cy, captured_ps.size()));
        end
        apb_write(ADDR_LENS_CX, FP_ZERO, 1'b0);
        apb_write(ADDR_LENS_CY, FP_ZERO, 1'b0);
      end
    end
    send_vertex(2, moving_vertex[0]);

    // a vertex or a triangle in each cycle around the write
    trial = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int axis = 0; axis < 2; axis++) begin
        for (int offset = -4; offset <= 8; offset++) begin
          apply_trial(kind, axis, offset, 16'h4000 + 16'(trial));
          trial++;
        end
      end
    end
    $display("center writes: %0d trials, %0d triangles taken before the write completed, %0d after", trial, apply_old, apply_new);
    capture = 1'b0;
  endtask
