module tsu_setup_seed (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] x,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] r0
);

  // T[i] - 256, T[i] = round_half_even(512 / (1 + (2i + 1) / 256))
  function automatic logic [127:0][7:0] seed_table();
    logic [127:0][7:0] entries;
    int                divisor;
    int                quotient;
    int                remainder;

    for (int i = 0; i < 128; i++) begin
      divisor   = 257 + 2 * i;
      quotient  = 131072 / divisor;
      remainder = 131072 % divisor;
      if (2 * remainder > divisor || (2 * remainder == divisor && quotient % 2 == 1)) begin
        quotient = quotient + 1;
      end
      entries[i] = 8'(quotient - 256);
    end
    return entries;
  endfunction

  localparam logic [127:0][7:0] SEED = seed_table();

  // x is a nonzero multiple of 2^-16 below 2^33, so the zero, infinite and
  // underflowing cases of the general reciprocal never reach this table
  assign r0 = {x[31], 8'd253 - x[30:23], SEED[x[22:16]], 15'd0};

endmodule
