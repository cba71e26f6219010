module counter_check (
  input logic        clk,
  input logic        rst,
  input logic        clear,
  input logic [7:0]  pulses,
  input logic [31:0] counters [8]
);

  // values before each rising clock edge
  logic        sampled = 1'b0;
  logic        rst_before;
  logic        clear_before;
  logic [7:0]  pulses_before;
  logic [31:0] counters_before [8];

  always_ff @(posedge clk) begin
    sampled         <= 1'b1;
    rst_before      <= rst;
    clear_before    <= clear;
    pulses_before   <= pulses;
    counters_before <= counters;
  end

  for (genvar c = 0; c < 8; c++) begin : g_counter
    logic quiet;
    logic at_top;

    assign quiet  = !rst_before && !clear_before;
    assign at_top = counters_before[c] == 32'hFFFF_FFFF;

    always_comb begin
      if (sampled) begin
        if (!quiet) begin
          cleared: assert (counters[c] == 32'd0);
        end
        if (quiet && pulses_before[c] && at_top) begin
          held_at_top: assert (counters[c] == 32'hFFFF_FFFF);
        end
        if (quiet && pulses_before[c] && !at_top) begin
          counted: assert (counters[c] == counters_before[c] + 32'd1);
        end
        if (quiet && !pulses_before[c]) begin
          unchanged: assert (counters[c] == counters_before[c]);
        end

        // every case must be reached, so that no assertion passes vacuously
        cleared_with_event: cover (clear_before && pulses_before[c]);
        top_with_event: cover (quiet && pulses_before[c] && at_top);
        below_top_with_event: cover (quiet && pulses_before[c] && !at_top);
        no_event: cover (quiet && !pulses_before[c]);
      end
    end
  end

endmodule
