// PLL word control

module txd_pllctl
  import txd_pkg::*;
(
  input  logic              ref_clk,
  input  logic              ref_rst_n,
  input  logic              pll_lock,
  input  logic              pll_req,
  input  logic [DIV_W-1:0]  pll_word,
  input  logic              pll_sel_band,
  output logic              pll_ack,
  output logic              ref_ready,
  output logic              clock_ok,
  output logic [DIV_W-1:0]  pll_div,
  output logic [BAND_W-1:0] pll_band
);

  localparam int SETTLE_CYCLES = 32;
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES);

  logic ref_rst_sync_n;
  logic pll_req_ref;
  logic lock_ref;
  logic load;
  logic word_change;
  logic take_q;
  logic ready_q;
  logic ack_q;
  logic [DIV_W-1:0] div_q;
  logic [BAND_W-1:0] band_q;
  logic updating;
  logic [SETTLE_W-1:0] settle_count;
  logic clock_ok_q;

  // synchronize reset, request and lock
  txd_rst_sync u_rst_sync (
    .clk       (ref_clk),
    .rst_n_in  (ref_rst_n),
    .rst_n_out (ref_rst_sync_n)
  );

  txd_sync #(.WIDTH(1)) u_sync_pll_req (
    .clk (ref_clk),
    .d   (pll_req),
    .q   (pll_req_ref)
  );

  txd_sync #(.WIDTH(1)) u_sync_lock (
    .clk (ref_clk),
    .d   (pll_lock),
    .q   (lock_ref)
  );

  // Take a new word only after the request has been seen low since reset.
  // pll_word and pll_sel_band are held by the APB side until the acknowledge
  // has returned low, so they are stable in both cycles of the take.
  assign load = ready_q && pll_req_ref && !ack_q && !take_q;

  assign word_change = load && (pll_sel_band ? (pll_word[BAND_W-1:0] != band_q) : (pll_word != div_q));

  // arm after reset
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      ready_q <= 1'b0;
    end else if (!pll_req_ref) begin
      ready_q <= 1'b1;
    end
  end

  // Drive the word to the PLL one cycle after clock_ok falls, so that the core
  // is in reset before the PLL samples it, and acknowledge with the word.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= load;
    end
  end

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      ack_q <= 1'b0;
    end else if (take_q) begin
      ack_q <= 1'b1;
    end else if (!pll_req_ref) begin
      ack_q <= 1'b0;
    end
  end

  // PLL words
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      div_q <= DIV_RESET;
      band_q <= BAND_RESET;
    end else if (take_q) begin
      if (pll_sel_band) begin
        band_q <= pll_word[BAND_W-1:0];
      end else begin
        div_q <= pll_word;
      end
    end
  end

  // An update lasts 32 reference cycles from the word change and then until
  // LOCK is high. This covers a PLL that drops LOCK within those 32 cycles,
  // and a reset counts as a word change.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n || word_change) begin
      updating <= 1'b1;
      settle_count <= '0;
    end else if (updating && settle_count != SETTLE_W'(SETTLE_CYCLES - 1)) begin
      settle_count <= settle_count + 1'b1;
    end else if (updating && lock_ref) begin
      updating <= 1'b0;
    end
  end

  // drop clock_ok at the word change
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      clock_ok_q <= 1'b0;
    end else begin
      clock_ok_q <= lock_ref && !updating && !word_change;
    end
  end

  assign pll_ack = ack_q;
  assign ref_ready = ready_q;
  assign clock_ok = clock_ok_q;
  assign pll_div = div_q;
  assign pll_band = band_q;

endmodule
