module counter_formal (
  input logic         clk,
  input logic         rst,
  input logic         xfer_req,
  input logic         xfer_open,
  input logic         xfer_write,
  input logic [11:0]  xfer_addr,
  input logic [31:0]  xfer_wdata,
  input logic         queue_empty,
  input logic [4:0]   inflight,
  input logic [5:0]   unit_flags,
  input logic [7:0]   pulses
);

  // functional mode only, because scan_en opens every clock gate
  tsu_config dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .xfer_req            (xfer_req),
    .xfer_open           (xfer_open),
    .xfer_write          (xfer_write),
    .xfer_addr           (xfer_addr),
    .xfer_wdata          (xfer_wdata),
    .xfer_ack            (),
    .xfer_busy           (),
    .xfer_rdata          (),
    .xfer_error          (),
    .cfg_quad            (),
    .cfg_cx              (),
    .cfg_cy              (),
    .cfg_block           (),
    .inv_all             (),
    .sweep_start         (),
    .queue_empty         (queue_empty),
    .inflight            (inflight),
    .seq_idle            (unit_flags[0]),
    .sb_idle             (unit_flags[1]),
    .lane_idle           (unit_flags[2]),
    .setup_idle          (unit_flags[3]),
    .class_busy          (unit_flags[4]),
    .sweep_busy          (unit_flags[5]),
    .cnt_tri_pulse       (pulses[0]),
    .cnt_emit_pulse      (pulses[1]),
    .cnt_zero_pulse      (pulses[2]),
    .cnt_backface_pulse  (pulses[3]),
    .cnt_unwritten_pulse (pulses[4]),
    .cnt_wneg_pulse      (pulses[5]),
    .cnt_nonfinite_pulse (pulses[6]),
    .cnt_range_pulse     (pulses[7])
  );

  // a clock that toggles every step, and inputs that change only as it rises
  (* gclk *) logic step;

  logic [67:0] inputs;
  logic [67:0] inputs_past;
  logic        clk_past;
  logic        started = 1'b0;

  assign inputs = {rst, xfer_req, xfer_open, xfer_write, xfer_addr, xfer_wdata,
                   queue_empty, inflight, unit_flags, pulses};

  always_ff @(posedge step) begin
    started     <= 1'b1;
    clk_past    <= clk;
    inputs_past <= inputs;
  end

  always_comb begin
    if (started) begin
      clock_toggles: assume (clk != clk_past);
      if (!clk || clk_past) begin
        inputs_stable: assume (inputs == inputs_past);
      end
    end
  end

endmodule

bind tsu_config counter_check u_counter_check (
  .clk      (clk),
  .rst      (rst),
  .clear    (clear),
  .pulses   (pulses),
  .counters (counters)
);
