// Control and reset block

module txd_ctl
  import txd_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic                  rst_n,
  input  logic                  clk,
  // Every register here has a synchronous reset, so shift needs no scan_en.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  pll_lock,
  output logic [DIV_W-1:0]      pll_div,
  output logic [BAND_W-1:0]     pll_band,
  output logic                  core_rst_n,
  output logic                  lane_rst_n,
  output logic                  l2_rst_n,
  output logic                  flush_start,
  input  logic                  flush_busy,
  input  logic                  count_req,
  input  logic                  count_miss,
  input  logic                  beat_taken
);

  logic pll_req;
  logic [DIV_W-1:0] pll_word;
  logic pll_sel_band;
  logic pll_ack;
  logic ref_ready;
  logic clock_ok;
  logic count_en;
  logic snap_req;
  logic snap_sel_miss;
  logic snap_sel_beat;
  logic snap_ack;
  logic [31:0] snap_count;
  logic flush_req;
  logic flush_ack;
  logic core_ready;

  // APB registers on pclk
  txd_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ref_rst_n     (ref_rst_n),
    .pll_lock      (pll_lock),
    .pll_req       (pll_req),
    .pll_word      (pll_word),
    .pll_sel_band  (pll_sel_band),
    .pll_ack       (pll_ack),
    .pll_div       (pll_div),
    .pll_band      (pll_band),
    .ref_ready     (ref_ready),
    .count_en      (count_en),
    .snap_req      (snap_req),
    .snap_sel_miss (snap_sel_miss),
    .snap_sel_beat (snap_sel_beat),
    .snap_ack      (snap_ack),
    .snap_count    (snap_count),
    .flush_req     (flush_req),
    .flush_ack     (flush_ack),
    .core_ready    (core_ready)
  );

  // PLL words on ref_clk
  txd_pllctl u_pllctl (
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .pll_lock     (pll_lock),
    .pll_req      (pll_req),
    .pll_word     (pll_word),
    .pll_sel_band (pll_sel_band),
    .pll_ack      (pll_ack),
    .ref_ready    (ref_ready),
    .clock_ok     (clock_ok),
    .pll_div      (pll_div),
    .pll_band     (pll_band)
  );

  // core reset
  txd_rstctl u_rstctl (
    .clk        (clk),
    .rst_n      (rst_n),
    .clock_ok   (clock_ok),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .l2_rst_n   (l2_rst_n)
  );

  // core-side counters and flush
  txd_csr u_csr (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .count_en      (count_en),
    .count_req     (count_req),
    .count_miss    (count_miss),
    .beat_taken    (beat_taken),
    .snap_req      (snap_req),
    .snap_sel_miss (snap_sel_miss),
    .snap_sel_beat (snap_sel_beat),
    .snap_ack      (snap_ack),
    .snap_count    (snap_count),
    .flush_req     (flush_req),
    .flush_ack     (flush_ack),
    .flush_start   (flush_start),
    .flush_busy    (flush_busy),
    .core_ready    (core_ready)
  );

endmodule
