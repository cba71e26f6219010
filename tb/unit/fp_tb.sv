module fp_tb;
  import tsu_pkg::*;

  localparam int SIZE = 1 << 18;
  localparam int RING = 16;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // vectors
  logic [99:0]  mul_vec   [SIZE];
  logic [103:0] add_vec   [SIZE];
  logic [67:0]  recip_vec [SIZE];
  logic [63:0]  fix_vec   [SIZE];
  logic [95:0]  int51_vec [SIZE];
  logic [95:0]  int25_vec [SIZE];

  // devices under test
  logic        mul_valid = 1'b0;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;

  tsu_fp_mul u_mul (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (mul_valid),
    .a        (mul_a),
    .b        (mul_b),
    .y        (mul_y)
  );

  logic        add_valid = 1'b0;
  logic        add_sub;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_y;

  tsu_fp_add u_add (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (add_valid),
    .sub      (add_sub),
    .a        (add_a),
    .b        (add_b),
    .y        (add_y)
  );

  logic        recip_valid = 1'b0;
  logic [31:0] recip_a;
  logic [31:0] recip_y;

  tsu_fp_recip u_recip (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (recip_valid),
    .a        (recip_a),
    .y        (recip_y)
  );

  logic        fix_valid = 1'b0;
  logic [31:0] fix_a;
  logic [23:0] fix_y;
  logic        fix_range;

  tsu_fp_to_fix u_fix (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_valid     (fix_valid),
    .a            (fix_a),
    .y            (fix_y),
    .out_of_range (fix_range)
  );

  logic        int51_valid = 1'b0;
  logic [50:0] int51_a;
  logic [31:0] int51_y;

  tsu_fp_from_int #(.WIDTH(51), .SCALE(16)) u_int51 (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (int51_valid),
    .a        (int51_a),
    .y        (int51_y)
  );

  logic        int25_valid = 1'b0;
  logic [24:0] int25_a;
  logic [31:0] int25_y;

  tsu_fp_from_int #(.WIDTH(25), .SCALE(8)) u_int25 (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (int25_valid),
    .a        (int25_a),
    .y        (int25_y)
  );

  // issue bookkeeping, index of the vector issued in each recent cycle or -1
  int mul_ring   [RING];
  int add_ring   [RING];
  int recip_ring [RING];
  int fix_ring   [RING];
  int int51_ring [RING];
  int int25_ring [RING];

  int mul_next   = 0;
  int add_next   = 0;
  int recip_next = 0;
  int fix_next   = 0;
  int int51_next = 0;
  int int25_next = 0;

  int mul_done   = 0;
  int add_done   = 0;
  int recip_done = 0;
  int fix_done   = 0;
  int int51_done = 0;
  int int25_done = 0;

  int errors = 0;
  int cycle  = 0;
  int idle_percent;

  task automatic report(string name, int index, logic [31:0] operand, logic [31:0] got, logic [31:0] expected);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %s vector %0d operand %h got %h expected %h", name, index, operand, got, expected);
    end
  endtask

  function automatic int ring_at(int latency);
    return (cycle - latency + RING) % RING;
  endfunction

  function automatic logic take(logic marker);
    return marker === 1'b1 && $urandom_range(99) >= idle_percent;
  endfunction

  string folder;
  int    index;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 20;
    end
    $readmemh({folder, "/mul.vec"}, mul_vec);
    $readmemh({folder, "/add.vec"}, add_vec);
    $readmemh({folder, "/recip.vec"}, recip_vec);
    $readmemh({folder, "/fix.vec"}, fix_vec);
    $readmemh({folder, "/int51.vec"}, int51_vec);
    $readmemh({folder, "/int25.vec"}, int25_vec);
    if (mul_vec[0][99:96] !== 4'h1 || add_vec[0][103:100] !== 4'h1 || recip_vec[0][67:64] !== 4'h1) begin
      $fatal(1, "vector files missing or empty in %s", folder);
    end

    for (int k = 0; k < RING; k++) begin
      mul_ring[k]   = -1;
      add_ring[k]   = -1;
      recip_ring[k] = -1;
      fix_ring[k]   = -1;
      int51_ring[k] = -1;
      int25_ring[k] = -1;
    end

    forever begin
      @(negedge clk);
      cycle++;

      // check results due this cycle
      index = mul_ring[ring_at(FP_MUL_LAT)];
      if (index >= 0) begin
        mul_done++;
        if (mul_y !== mul_vec[index][31:0]) begin
          report("mul", index, mul_vec[index][95:64], mul_y, mul_vec[index][31:0]);
        end
      end
      index = add_ring[ring_at(FP_ADD_LAT)];
      if (index >= 0) begin
        add_done++;
        if (add_y !== add_vec[index][31:0]) begin
          report("add", index, add_vec[index][95:64], add_y, add_vec[index][31:0]);
        end
      end
      index = recip_ring[ring_at(FP_RECIP_LAT)];
      if (index >= 0) begin
        recip_done++;
        if (recip_y !== recip_vec[index][31:0]) begin
          report("recip", index, recip_vec[index][63:32], recip_y, recip_vec[index][31:0]);
        end
      end
      index = fix_ring[ring_at(1)];
      if (index >= 0) begin
        fix_done++;
        if ({fix_range, fix_y} !== fix_vec[index][56:32]) begin
          report("fix", index, fix_vec[index][31:0], {7'd0, fix_range, fix_y}, {7'd0, fix_vec[index][56:32]});
        end
      end
      index = int51_ring[ring_at(FP_ADD_LAT)];
      if (index >= 0) begin
        int51_done++;
        if (int51_y !== int51_vec[index][31:0]) begin
          report("int51", index, int51_vec[index][63:32], int51_y, int51_vec[index][31:0]);
        end
      end
      index = int25_ring[ring_at(FP_ADD_LAT)];
      if (index >= 0) begin
        int25_done++;
        if (int25_y !== int25_vec[index][31:0]) begin
          report("int25", index, int25_vec[index][63:32], int25_y, int25_vec[index][31:0]);
        end
      end

      // issue, with random idle cycles; operands go to x when idle
      mul_ring[cycle % RING] = -1;
      mul_valid = 1'b0;
      mul_a     = 'x;
      mul_b     = 'x;
      if (mul_next < SIZE && take(mul_vec[mul_next][96])) begin
        mul_valid = 1'b1;
        {mul_a, mul_b} = mul_vec[mul_next][95:32];
        mul_ring[cycle % RING] = mul_next;
        mul_next++;
      end

      add_ring[cycle % RING] = -1;
      add_valid = 1'b0;
      add_sub   = 'x;
      add_a     = 'x;
      add_b     = 'x;
      if (add_next < SIZE && take(add_vec[add_next][100])) begin
        add_valid = 1'b1;
        add_sub   = add_vec[add_next][96];
        {add_a, add_b} = add_vec[add_next][95:32];
        add_ring[cycle % RING] = add_next;
        add_next++;
      end

      recip_ring[cycle % RING] = -1;
      recip_valid = 1'b0;
      recip_a     = 'x;
      if (recip_next < SIZE && take(recip_vec[recip_next][64])) begin
        recip_valid = 1'b1;
        recip_a     = recip_vec[recip_next][63:32];
        recip_ring[cycle % RING] = recip_next;
        recip_next++;
      end

      fix_ring[cycle % RING] = -1;
      fix_valid = 1'b0;
      fix_a     = 'x;
      if (fix_next < SIZE && take(fix_vec[fix_next][60])) begin
        fix_valid = 1'b1;
        fix_a     = fix_vec[fix_next][31:0];
        fix_ring[cycle % RING] = fix_next;
        fix_next++;
      end

      int51_ring[cycle % RING] = -1;
      int51_valid = 1'b0;
      int51_a     = 'x;
      if (int51_next < SIZE && take(int51_vec[int51_next][92])) begin
        int51_valid = 1'b1;
        int51_a     = int51_vec[int51_next][82:32];
        int51_ring[cycle % RING] = int51_next;
        int51_next++;
      end

      int25_ring[cycle % RING] = -1;
      int25_valid = 1'b0;
      int25_a     = 'x;
      if (int25_next < SIZE && take(int25_vec[int25_next][92])) begin
        int25_valid = 1'b1;
        int25_a     = int25_vec[int25_next][56:32];
        int25_ring[cycle % RING] = int25_next;
        int25_next++;
      end

      if (mul_vec[mul_next][96] !== 1'b1 && add_vec[add_next][100] !== 1'b1 && recip_vec[recip_next][64] !== 1'b1 && fix_vec[fix_next][60] !== 1'b1 && int51_vec[int51_next][92] !== 1'b1 && int25_vec[int25_next][92] !== 1'b1) begin
        if (mul_ring.sum() == -RING && add_ring.sum() == -RING && recip_ring.sum() == -RING && fix_ring.sum() == -RING && int51_ring.sum() == -RING && int25_ring.sum() == -RING) begin
          break;
        end
      end
    end

    $display("fp_tb: mul %0d, add %0d, recip %0d, fix %0d, int51 %0d, int25 %0d checked, latency mul %0d add %0d recip %0d", mul_done, add_done, recip_done, fix_done, int51_done, int25_done, FP_MUL_LAT, FP_ADD_LAT, FP_RECIP_LAT);
    if (errors != 0 || mul_done == 0 || add_done == 0 || recip_done == 0 || fix_done == 0 || int51_done == 0 || int25_done == 0) begin
      $fatal(1, "fp_tb: FAILED with %0d mismatches", errors);
    end
    $display("fp_tb: PASSED");
    $finish;
  end

endmodule
