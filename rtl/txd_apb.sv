// APB registers

module txd_apb
  import txd_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  // Transfers are decoded at the setup edge. PLL words and counter selects are
  // taken only at edges that sample the access phase.
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  ref_rst_n,
  input  logic                  pll_lock,
  output logic                  pll_req,
  output logic [DIV_W-1:0]      pll_word,
  output logic                  pll_sel_band,
  input  logic                  pll_ack,
  input  logic [DIV_W-1:0]      pll_div,
  input  logic [BAND_W-1:0]     pll_band,
  input  logic                  ref_ready,
  output logic                  count_en,
  output logic                  snap_req,
  output logic                  snap_sel_miss,
  output logic                  snap_sel_beat,
  input  logic                  snap_ack,
  input  logic [31:0]           snap_count,
  output logic                  flush_req,
  input  logic                  flush_ack,
  input  logic                  core_ready
);

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_PLL_START,
    APB_PLL_HOLD,
    APB_PLL_ACK,
    APB_SNAP_START,
    APB_SNAP_ACK
  } apb_state_t;

  logic apb_rst_n;
  logic ref_rst_apb_n;
  logic lock_apb;
  logic ref_ready_apb;
  logic pll_ack_apb;
  logic core_ready_apb;
  logic snap_ack_apb;
  logic flush_ack_apb;

  apb_state_t state;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic count_en_q;
  logic pll_req_q;
  logic [DIV_W-1:0] pll_word_q;
  logic pll_sel_band_q;
  logic pll_held_q;
  logic [DIV_W-1:0] pll_held_word_q;
  logic pll_held_band_q;
  logic [DIV_W-1:0] div_copy;
  logic [BAND_W-1:0] band_copy;
  logic snap_req_q;
  logic snap_sel_miss_q;
  logic snap_sel_beat_q;
  logic flush_want_q;
  logic flush_req_q;

  logic start;
  logic access;
  logic is_ctrl;
  logic is_flush;
  logic is_div;
  logic is_band;
  logic is_status;
  logic is_req_count;
  logic is_miss_count;
  logic is_beat_count;
  logic is_pll;
  logic is_count;
  logic mapped;
  logic ref_ok;
  logic flush_busy;
  logic pll_wait;
  logic snap_wait;
  logic error;
  logic pll_take;
  logic pll_free;
  logic pll_issue;
  logic snap_issue;
  logic flush_issue;
  logic [31:0] read_data;

  // synchronize resets
  txd_rst_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  txd_rst_sync u_rst_sync_ref (
    .clk       (pclk),
    .rst_n_in  (ref_rst_n),
    .rst_n_out (ref_rst_apb_n)
  );

  // synchronize status and acknowledges
  txd_sync #(.WIDTH(1)) u_sync_lock (
    .clk (pclk),
    .d   (pll_lock),
    .q   (lock_apb)
  );

  txd_sync #(.WIDTH(1)) u_sync_ref_ready (
    .clk (pclk),
    .d   (ref_ready),
    .q   (ref_ready_apb)
  );

  txd_sync #(.WIDTH(1)) u_sync_pll_ack (
    .clk (pclk),
    .d   (pll_ack),
    .q   (pll_ack_apb)
  );

  txd_sync #(.WIDTH(1)) u_sync_core_ready (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_apb)
  );

  txd_sync #(.WIDTH(1)) u_sync_snap_ack (
    .clk (pclk),
    .d   (snap_ack),
    .q   (snap_ack_apb)
  );

  txd_sync #(.WIDTH(1)) u_sync_flush_ack (
    .clk (pclk),
    .d   (flush_ack),
    .q   (flush_ack_apb)
  );

  // decode
  assign start = apb_psel && (state == APB_IDLE) && !pready_q;
  assign access = apb_rst_n && apb_psel && apb_penable;
  assign is_ctrl = (apb_paddr == REG_CTRL);
  assign is_flush = (apb_paddr == REG_FLUSH);
  assign is_div = (apb_paddr == REG_PLL_DIV);
  assign is_band = (apb_paddr == REG_PLL_BAND);
  assign is_status = (apb_paddr == REG_STATUS);
  assign is_req_count = (apb_paddr == REG_REQ_COUNT);
  assign is_miss_count = (apb_paddr == REG_MISS_COUNT);
  assign is_beat_count = (apb_paddr == REG_BEAT_COUNT);
  assign is_pll = is_div || is_band;
  assign is_count = is_req_count || is_miss_count || is_beat_count;
  assign mapped = is_ctrl || is_flush || is_pll || is_status || is_count;

  assign ref_ok = ref_rst_apb_n && ref_ready_apb;
  assign flush_busy = flush_want_q;

  assign pll_wait = apb_pwrite && is_pll && ref_ok;
  assign snap_wait = !apb_pwrite && is_count && core_ready_apb;

  assign error = !mapped || (apb_pwrite && is_flush && !core_ready_apb) || (apb_pwrite && is_pll && !ref_ok) || (!apb_pwrite && is_count && !core_ready_apb);

  // select zero-wait read data
  always_comb begin
    read_data = '0;
    if (!apb_pwrite && is_ctrl) begin
      read_data[0] = count_en_q;
    end
    if (!apb_pwrite && is_div) begin
      read_data[DIV_W-1:0] = div_copy;
    end
    if (!apb_pwrite && is_band) begin
      read_data[BAND_W-1:0] = band_copy;
    end
    if (!apb_pwrite && is_status) begin
      read_data[3:0] = {ref_ready_apb, flush_busy, core_ready_apb, lock_apb};
    end
  end

  // transfer state
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= APB_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      case (state)
        APB_IDLE: begin
          if (start && pll_wait) begin
            state <= APB_PLL_START;
          end else if (start && snap_wait) begin
            state <= APB_SNAP_START;
          end else if (start) begin
            pready_q <= 1'b1;
            pslverr_q <= error;
            prdata_q <= read_data;
          end
        end
        APB_PLL_START: begin
          if (!ref_ok) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= APB_IDLE;
          end else if (pll_take && pll_free) begin
            state <= APB_PLL_ACK;
          end else if (pll_take) begin
            state <= APB_PLL_HOLD;
          end
        end
        APB_PLL_HOLD: begin
          if (!ref_ok) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= APB_IDLE;
          end else if (pll_free) begin
            state <= APB_PLL_ACK;
          end
        end
        APB_PLL_ACK: begin
          if (pll_ack_apb) begin
            pready_q <= 1'b1;
            state <= APB_IDLE;
          end else if (!ref_ok) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= APB_IDLE;
          end
        end
        APB_SNAP_START: begin
          if (!core_ready_apb) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= APB_IDLE;
          end else if (snap_issue) begin
            state <= APB_SNAP_ACK;
          end
        end
        APB_SNAP_ACK: begin
          if (snap_ack_apb) begin
            pready_q <= 1'b1;
            prdata_q <= snap_count;
            state <= APB_IDLE;
          end else if (!core_ready_apb) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= APB_IDLE;
          end
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // control register
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      count_en_q <= 1'b0;
    end else if (start && apb_pwrite && is_ctrl) begin
      count_en_q <= apb_pwdata[0];
    end
  end

  // Take a PLL word only at an edge that samples the access phase, and only
  // while no earlier word is held. Issue a handshake only when the previous one
  // has fully returned to idle.
  assign pll_take = access && (state == APB_PLL_START) && ref_ok && !pll_held_q;
  assign pll_free = ref_ok && !pll_req_q && !pll_ack_apb;
  assign pll_issue = pll_free && (pll_take || pll_held_q);
  assign snap_issue = access && (state == APB_SNAP_START) && core_ready_apb && !snap_req_q && !snap_ack_apb;
  assign flush_issue = apb_rst_n && start && apb_pwrite && is_flush && apb_pwdata[0] && core_ready_apb && !flush_busy;

  // The PLL request is cleared by the reference reset seen on pclk, never by
  // presetn, so an APB reset alone lets a word transfer finish.
  always_ff @(posedge pclk) begin
    if (!ref_ok || pll_ack_apb) begin
      pll_req_q <= 1'b0;
    end else if (pll_issue) begin
      pll_req_q <= 1'b1;
    end
  end

  // A word taken while the previous handshake is busy waits here. presetn does
  // not clear it, so a write cut after its access phase was sampled still
  // reaches the PLL, and the reference reset cancels it as it does the request.
  always_ff @(posedge pclk) begin
    if (!ref_ok || pll_issue) begin
      pll_held_q <= 1'b0;
    end else if (pll_take) begin
      pll_held_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pll_take) begin
      pll_held_word_q <= apb_pwdata[DIV_W-1:0];
      pll_held_band_q <= is_band;
    end
  end

  // The word has no reset: it changes only at an issue, so a reset can never
  // change it while the reference side samples it.
  always_ff @(posedge pclk) begin
    if (pll_issue && pll_held_q) begin
      pll_word_q <= pll_held_word_q;
      pll_sel_band_q <= pll_held_band_q;
    end else if (pll_issue) begin
      pll_word_q <= apb_pwdata[DIV_W-1:0];
      pll_sel_band_q <= is_band;
    end
  end

  // Copy the reference words at the acknowledge, while they are held stable.
  always_ff @(posedge pclk) begin
    if (!ref_rst_apb_n) begin
      div_copy <= DIV_RESET;
      band_copy <= BAND_RESET;
    end else if (pll_req_q && pll_ack_apb) begin
      div_copy <= pll_div;
      band_copy <= pll_band;
    end
  end

  // The counter and flush requests are cleared by the core reset seen on pclk
  // (core_ready low), never by presetn.
  always_ff @(posedge pclk) begin
    if (!core_ready_apb || snap_ack_apb) begin
      snap_req_q <= 1'b0;
    end else if (snap_issue) begin
      snap_req_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (snap_issue) begin
      snap_sel_miss_q <= is_miss_count;
      snap_sel_beat_q <= is_beat_count;
    end
  end

  // A flush is wanted from the write until its acknowledge returns. The
  // request itself waits for the previous acknowledge to fall, so a write
  // accepted just after FLUSH_BUSY falls still starts a flush.
  always_ff @(posedge pclk) begin
    if (!core_ready_apb || (flush_req_q && flush_ack_apb)) begin
      flush_want_q <= 1'b0;
    end else if (flush_issue) begin
      flush_want_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!core_ready_apb || flush_ack_apb) begin
      flush_req_q <= 1'b0;
    end else if (flush_want_q && !flush_ack_apb) begin
      flush_req_q <= 1'b1;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign count_en = count_en_q;
  assign pll_req = pll_req_q;
  assign pll_word = pll_word_q;
  assign pll_sel_band = pll_sel_band_q;
  assign snap_req = snap_req_q;
  assign snap_sel_miss = snap_sel_miss_q;
  assign snap_sel_beat = snap_sel_beat_q;
  assign flush_req = flush_req_q;

endmodule
