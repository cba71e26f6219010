module tsu_apb_bridge (
  input  logic        pclk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        xfer_req,
  output logic        xfer_open,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        xfer_busy,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  // cycles after reset before the synchronized ack and busy can be trusted
  localparam int SETTLE = 3;

  // a core reset seen up to three cycles after the capture may have begun
  // before it (synchronizer delay), so it still fails the transfer
  localparam int RESET_WATCH = 3;

  typedef enum logic [1:0] {
    S_IDLE,
    S_REQ,
    S_WATCH,
    S_DONE
  } state_t;

  state_t state_q;

  // synchronizers from the core
  logic ack_sync;
  logic busy_sync;
  logic core_reset_n_sync;
  logic core_in_reset;

  tsu_sync u_ack_sync (
    .clk (pclk),
    .rst (rst),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  tsu_sync u_busy_sync (
    .clk (pclk),
    .rst (rst),
    .d   (xfer_busy),
    .q   (busy_sync)
  );

  tsu_sync u_core_reset_sync (
    .clk (pclk),
    .rst (rst),
    .d   (core_reset_n),
    .q   (core_reset_n_sync)
  );

  assign core_in_reset = ~core_reset_n_sync;

  // a transfer starts only with the core out of reset and every earlier
  // handshake closed, so a transfer that waits out a core reset completes normally
  logic [1:0] settle_q;
  logic       start;

  assign start = (state_q == S_IDLE)
               & apb_psel
               & (settle_q == 2'd0)
               & ~core_in_reset
               & ~ack_sync
               & ~busy_sync;

  // request payload, held until the core has answered
  logic request_clk;

  tsu_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    xfer_write <= apb_pwrite;
    xfer_addr  <= apb_paddr;
    xfer_wdata <= apb_pwdata;
  end

  // answer captured from the core
  logic        capture;
  logic        answer_clk;
  logic [31:0] answer_data_q;
  logic        answer_error_q;

  assign capture = (state_q == S_REQ) & ack_sync;

  tsu_clock_gate u_answer_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data_q  <= xfer_rdata;
    answer_error_q <= xfer_error;
  end

  // read data to the port
  logic finish;
  logic reset_seen;
  logic prdata_clk;
  logic [1:0] watch_q;
  logic reset_flag_q;

  assign finish     = (state_q == S_WATCH) & (watch_q == 2'(RESET_WATCH - 1)) & apb_penable;
  assign reset_seen = reset_flag_q | core_in_reset;

  tsu_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (finish | rst),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (rst || reset_seen || answer_error_q) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= answer_data_q;
    end
  end

  // transfer state
  always_ff @(posedge pclk) begin
    if (rst) begin
      state_q      <= S_IDLE;
      settle_q     <= 2'(SETTLE);
      xfer_req     <= 1'b0;
      xfer_open    <= 1'b0;
      reset_flag_q <= 1'b0;
      watch_q      <= '0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
    end else begin
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
      case (state_q)
        S_IDLE: begin
          if (start) begin
            xfer_req     <= 1'b1;
            xfer_open    <= 1'b1;
            reset_flag_q <= 1'b0;
            state_q      <= S_REQ;
          end
        end

        S_REQ: begin
          reset_flag_q <= reset_seen;
          if (ack_sync) begin
            xfer_req <= 1'b0;
            watch_q  <= '0;
            state_q  <= S_WATCH;
          end
        end

        S_WATCH: begin
          reset_flag_q <= reset_seen;
          if (watch_q != 2'(RESET_WATCH - 1)) begin
            watch_q <= watch_q + 2'd1;
          end
          if (finish) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= reset_seen | answer_error_q;
            state_q     <= S_DONE;
          end
        end

        // open falls with the completing edge, and the core reopens its ports only after that
        S_DONE: begin
          xfer_open   <= 1'b0;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state_q     <= S_IDLE;
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
