module tsu_config
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xfer_req,
  input  logic         xfer_open,
  input  logic         xfer_write,
  input  logic [11:0]  xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic         xfer_busy,
  output logic [31:0]  xfer_rdata,
  output logic         xfer_error,

  output logic [767:0] cfg_quad,
  output logic [31:0]  cfg_cx,
  output logic [31:0]  cfg_cy,
  output logic         cfg_block,
  output logic         inv_all,
  output logic         sweep_start,

  input  logic         queue_empty,
  input  logic [4:0]   inflight,
  input  logic         seq_idle,
  input  logic         sb_idle,
  input  logic         lane_idle,
  input  logic         setup_idle,
  input  logic         class_busy,
  input  logic         sweep_busy,

  input  logic         cnt_tri_pulse,
  input  logic         cnt_emit_pulse,
  input  logic         cnt_zero_pulse,
  input  logic         cnt_backface_pulse,
  input  logic         cnt_unwritten_pulse,
  input  logic         cnt_wneg_pulse,
  input  logic         cnt_nonfinite_pulse,
  input  logic         cnt_range_pulse
);

  localparam int N_WORDS    = 26;
  localparam int N_COUNTERS = 8;
  localparam int IDLE_WAIT  = 4;
  localparam int SWEEP_WAIT = 2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_DRAIN,
    S_SWEEP,
    S_ACK,
    S_HOLD
  } state_t;

  state_t state_q;

  // request synchronizer
  logic req_sync;

  tsu_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // transfer still open at the bridge
  logic open_sync;

  tsu_sync u_open_sync (
    .clk (clk),
    .rst (rst),
    .d   (xfer_open),
    .q   (open_sync)
  );

  logic take;

  assign take = (state_q == S_IDLE) & req_sync;

  // copy of the request, taken once the synchronized request is seen
  logic        req_clk;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  tsu_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    write_q <= xfer_write;
    addr_q  <= xfer_addr;
    wdata_q <= xfer_wdata;
  end

  // address decode
  logic       aligned;
  logic       in_quad;
  logic [1:0] quad;
  logic [2:0] quad_word;
  logic       is_word;
  logic       is_lens;
  logic [4:0] word_index;
  logic       is_control;
  logic       is_status;
  logic       is_params;
  logic       is_id;
  logic       is_counter;
  logic [2:0] counter_index;
  logic       mapped;
  logic       read_only;
  logic       error;

  assign aligned       = addr_q[1:0] == 2'b00;
  assign quad          = addr_q[6:5];
  assign quad_word     = addr_q[4:2];
  assign in_quad       = (addr_q[11:7] == 5'h00) & (quad_word < 3'd6);
  assign is_lens       = (addr_q[11:3] == 9'h010);
  assign is_word       = in_quad | is_lens;
  assign word_index    = is_lens ? 5'(24 + 32'(addr_q[2])) : 5'(6 * 32'(quad) + 32'(quad_word));
  assign is_control    = addr_q[11:2] == 10'h040;
  assign is_status     = addr_q[11:2] == 10'h041;
  assign is_params     = addr_q[11:2] == 10'h042;
  assign is_id         = addr_q[11:2] == 10'h043;
  assign is_counter    = addr_q[11:5] == 7'h0A;
  assign counter_index = addr_q[4:2];

  assign mapped    = is_word | is_control | is_status | is_params | is_id | is_counter;
  assign read_only = is_status | is_params | is_id | is_counter;
  assign error     = ~aligned
                   | ~mapped
                   | (write_q & read_only)
                   | (~write_q & is_control);

  // configuration words
  logic [31:0] words [N_WORDS];
  logic        apply;

  for (genvar w = 0; w < N_WORDS; w++) begin : g_word
    localparam logic [31:0] RESET_VALUE = ((w < 24) && ((w % 6) == 2 || (w % 6) == 3))
                                        ? 32'h3F80_0000
                                        : 32'h0000_0000;
    logic        load;
    logic        word_clk;
    logic [31:0] value_q;

    assign load = apply & (word_index == 5'(w));

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        value_q <= RESET_VALUE;
      end else begin
        value_q <= wdata_q;
      end
    end

    assign words[w] = value_q;
  end

  for (genvar w = 0; w < 24; w++) begin : g_quad
    assign cfg_quad[w*32 +: 32] = words[w];
  end

  assign cfg_cx = words[24];
  assign cfg_cy = words[25];

  // event counters
  logic [N_COUNTERS-1:0] pulses;
  logic [31:0]           counters [N_COUNTERS];
  logic                  clear;

  assign pulses = {
    cnt_range_pulse,
    cnt_nonfinite_pulse,
    cnt_wneg_pulse,
    cnt_unwritten_pulse,
    cnt_backface_pulse,
    cnt_zero_pulse,
    cnt_emit_pulse,
    cnt_tri_pulse
  };

  assign clear = (state_q == S_DECODE) & write_q & is_control & aligned & wdata_q[0];

  // a clear in the same cycle as an event wins
  for (genvar c = 0; c < N_COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (pulses[c] | clear | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counters[c] = count_q;
  end

  // read data
  logic [31:0] status;
  logic [31:0] params;
  logic [31:0] read_value;

  assign status = {19'd0, inflight, 7'd0, ~queue_empty | (inflight != 5'd0)};
  assign params = {8'd0, 8'(LOOKAHEAD), 8'(N_TRI), 4'd0, 4'(SETUP_CYCLES)};

  always_comb begin
    read_value = '0;
    if (is_word) begin
      read_value = words[word_index];
    end
    if (is_status) begin
      read_value = status;
    end
    if (is_params) begin
      read_value = params;
    end
    if (is_id) begin
      read_value = BLOCK_ID;
    end
    if (is_counter) begin
      read_value = counters[counter_index];
    end
  end

  // response register, loaded once per request and kept through a core reset
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = state_q == S_DECODE;

  tsu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    xfer_rdata <= (write_q | error) ? 32'd0 : read_value;
    xfer_error <= error;
  end

  // drain before a configuration write
  logic       drained;
  logic [2:0] idle_count_q;
  logic [1:0] sweep_count_q;

  assign drained = queue_empty
                 & (inflight == 5'd0)
                 & seq_idle
                 & sb_idle
                 & lane_idle
                 & setup_idle
                 & ~class_busy;

  assign apply = (state_q == S_DRAIN) & drained & (idle_count_q == 3'(IDLE_WAIT));

  // request state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= S_IDLE;
      xfer_ack      <= 1'b0;
      xfer_busy     <= 1'b0;
      cfg_block     <= 1'b0;
      inv_all       <= 1'b0;
      sweep_start   <= 1'b0;
      idle_count_q  <= '0;
      sweep_count_q <= '0;
    end else begin
      inv_all     <= 1'b0;
      sweep_start <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (req_sync) begin
            xfer_busy <= 1'b1;
            state_q   <= S_DECODE;
          end
        end

        S_DECODE: begin
          idle_count_q <= '0;
          if (write_q && is_word && aligned) begin
            cfg_block <= 1'b1;
            state_q   <= S_DRAIN;
          end else begin
            xfer_ack <= 1'b1;
            state_q  <= S_ACK;
          end
        end

        // the idle flags come from registers in several units, so they must
        // hold for a few cycles to cover work passing between units
        S_DRAIN: begin
          if (apply) begin
            inv_all       <= 1'b1;
            sweep_start   <= is_lens;
            sweep_count_q <= '0;
            state_q       <= S_SWEEP;
          end else if (drained) begin
            idle_count_q <= idle_count_q + 3'd1;
          end else begin
            idle_count_q <= '0;
          end
        end

        // sweep_busy rises one cycle after sweep_start
        S_SWEEP: begin
          if (sweep_count_q != 2'(SWEEP_WAIT)) begin
            sweep_count_q <= sweep_count_q + 2'd1;
          end else if (!sweep_busy) begin
            xfer_ack <= 1'b1;
            state_q  <= S_ACK;
          end
        end

        S_ACK: begin
          if (!req_sync) begin
            xfer_ack <= 1'b0;
            state_q  <= S_HOLD;
          end
        end

        // the ports stay closed until the bridge has completed the transfer, so every
        // transfer accepted after the write completes sees the new configuration
        S_HOLD: begin
          if (!open_sync) begin
            cfg_block <= 1'b0;
            xfer_busy <= 1'b0;
            state_q   <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
