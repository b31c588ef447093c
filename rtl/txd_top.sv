// Texture fetch top

module txd_top
  import txd_pkg::*;
(
  input  logic                    rst_n,
  input  logic                    ref_clk,
  input  logic                    ref_rst_n,
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [APB_ADDR_W-1:0]   apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [SCAN_W-1:0]       scan_in,
  output logic [SCAN_W-1:0]       scan_out,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [HDR_W-1:0]        req_hdr,
  input  logic [PAIR_W-1:0]       req_pair,
  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic [L2_REQ_W-1:0]     l2_req_data,
  input  logic                    l2_rsp_valid,
  input  logic [BEAT_W-1:0]       l2_rsp_data,
  output logic                    l2_rsp_credit,
  output logic                    l2_rst_n,
  output logic                    core_clk_out,

  output logic [LANES-1:0]        tex_valid,
  input  logic [LANES-1:0]        tex_ready,
  output logic [LANES*TEX_W-1:0]  tex_data
);

  logic core_clk;
  logic pll_lock;
  logic [DIV_W-1:0] pll_div;
  logic [BAND_W-1:0] pll_band;
  logic core_rst_n;
  logic lane_rst_n;
  logic flush_start;
  logic flush_busy;
  logic count_req;
  logic count_miss;
  logic beat_taken;

  logic              queue_empty;
  logic              port_hold;
  logic              issue_valid;
  logic [HDR_W-1:0]  issue_hdr;
  logic [PAIR_W-1:0] issue_pair;
  logic [1:0]        issue_lane;
  logic              issue_take;
  logic [HDR_W-1:0]  head_hdr;
  logic              retire;
  logic              replay;

  logic              look_valid;
  logic              look_hit;
  logic [LINE_W-1:0] look_base;
  logic [3:0]        look_offset;
  logic              look_two;
  logic [1:0]        look_raw;
  logic [1:0]        look_lane;
  logic [LANES-1:0]  look_lane_hot;
  logic              fetch_ready;

  logic [LANES-1:0]  cmd_valid;
  logic [1:0]        cmd_raw;
  logic              cmd_two;
  logic [LANES-1:0]  lane_free;

  logic [6:0]        pending_sent;
  logic              pending_pop;
  logic [5:0]        credit_index;
  logic [3:0]        credit_entry;
  logic [5:0]        return_index;
  logic [3:0]        return_entry;

  logic [LANES-1:0]  link_room;
  logic [LANES-1:0]  link_credit;
  logic [LANES-1:0]  link_beat;
  logic              fill_valid;
  logic [BEAT_W-1:0] beat_data;

  logic              link_cmd_valid [LANES];
  logic [1:0]        link_cmd_raw   [LANES];
  logic              link_cmd_two   [LANES];
  logic              link_qtr_valid [LANES];
  logic [QTR_W-1:0]  link_qtr_data  [LANES];
  logic              link_free      [LANES];

  // Core clock
  txd_pll u_pll (
    .REF_CLK    (ref_clk),
    .DIV        (pll_div),
    .BAND       (pll_band),
    .BYPASS     (scan_mode),
    .BYPASS_CLK (scan_clk),
    .CLK_OUT    (core_clk),
    .LOCK       (pll_lock)
  );

  assign core_clk_out = core_clk;

  // Registers, PLL words and resets
  txd_ctl u_ctl (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_rst_n),
    .rst_n       (rst_n),
    .clk         (core_clk),
    .scan_en     (scan_en),
    .pll_lock    (pll_lock),
    .pll_div     (pll_div),
    .pll_band    (pll_band),
    .core_rst_n  (core_rst_n),
    .lane_rst_n  (lane_rst_n),
    .l2_rst_n    (l2_rst_n),
    .flush_start (flush_start),
    .flush_busy  (flush_busy),
    .count_req   (count_req),
    .count_miss  (count_miss),
    .beat_taken  (beat_taken)
  );

  // Request port
  txd_req u_req (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_hdr     (req_hdr),
    .req_pair    (req_pair),
    .hold        (port_hold),
    .accepted    (count_req),
    .empty       (queue_empty),
    .issue_valid (issue_valid),
    .issue_hdr   (issue_hdr),
    .issue_pair  (issue_pair),
    .issue_lane  (issue_lane),
    .issue_take  (issue_take),
    .head_hdr    (head_hdr),
    .retire      (retire),
    .replay      (replay)
  );

  // Header cache
  txd_hcache u_hcache (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .issue_valid   (issue_valid),
    .issue_hdr     (issue_hdr),
    .issue_pair    (issue_pair),
    .issue_lane    (issue_lane),
    .issue_take    (issue_take),
    .head_hdr      (head_hdr),
    .retire        (retire),
    .replay        (replay),
    .queue_empty   (queue_empty),
    .flush_start   (flush_start),
    .flush_busy    (flush_busy),
    .port_hold     (port_hold),
    .count_miss    (count_miss),
    .fill_valid    (fill_valid),
    .fill_beat     (beat_data),
    .look_valid    (look_valid),
    .look_hit      (look_hit),
    .look_base     (look_base),
    .look_offset   (look_offset),
    .look_two      (look_two),
    .look_raw      (look_raw),
    .look_lane     (look_lane),
    .look_lane_hot (look_lane_hot),
    .fetch_ready   (fetch_ready)
  );

  // Fetch requests and lane commands
  txd_fetch u_fetch (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .look_valid    (look_valid),
    .look_hit      (look_hit),
    .look_base     (look_base),
    .look_offset   (look_offset),
    .look_two      (look_two),
    .look_raw      (look_raw),
    .look_lane     (look_lane),
    .look_lane_hot (look_lane_hot),
    .miss_line     (head_hdr[HDR_W-1:2]),
    .fetch_ready   (fetch_ready),
    .lane_free     (lane_free),
    .cmd_valid     (cmd_valid),
    .cmd_raw       (cmd_raw),
    .cmd_two       (cmd_two),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .pending_sent  (pending_sent),
    .pending_pop   (pending_pop),
    .credit_index  (credit_index),
    .credit_entry  (credit_entry),
    .return_index  (return_index),
    .return_entry  (return_entry)
  );

  // Return path
  txd_ret u_ret (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_credit (l2_rsp_credit),
    .pending_sent  (pending_sent),
    .pending_pop   (pending_pop),
    .credit_index  (credit_index),
    .credit_entry  (credit_entry),
    .return_index  (return_index),
    .return_entry  (return_entry),
    .link_room     (link_room),
    .link_credit   (link_credit),
    .link_beat     (link_beat),
    .fill_valid    (fill_valid),
    .beat_taken    (beat_taken),
    .beat_data     (beat_data)
  );

  // Lane links
  txd_link u_link0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid[0]),
    .cmd_raw        (cmd_raw),
    .cmd_two        (cmd_two),
    .link_cmd_valid (link_cmd_valid[0]),
    .link_cmd_raw   (link_cmd_raw[0]),
    .link_cmd_two   (link_cmd_two[0]),
    .credit         (link_credit[0]),
    .room           (link_room[0]),
    .beat_valid     (link_beat[0]),
    .beat_data      (beat_data),
    .link_qtr_valid (link_qtr_valid[0]),
    .link_qtr_data  (link_qtr_data[0]),
    .link_free      (link_free[0]),
    .free           (lane_free[0])
  );

  txd_link u_link1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid[1]),
    .cmd_raw        (cmd_raw),
    .cmd_two        (cmd_two),
    .link_cmd_valid (link_cmd_valid[1]),
    .link_cmd_raw   (link_cmd_raw[1]),
    .link_cmd_two   (link_cmd_two[1]),
    .credit         (link_credit[1]),
    .room           (link_room[1]),
    .beat_valid     (link_beat[1]),
    .beat_data      (beat_data),
    .link_qtr_valid (link_qtr_valid[1]),
    .link_qtr_data  (link_qtr_data[1]),
    .link_free      (link_free[1]),
    .free           (lane_free[1])
  );

  txd_link u_link2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid[2]),
    .cmd_raw        (cmd_raw),
    .cmd_two        (cmd_two),
    .link_cmd_valid (link_cmd_valid[2]),
    .link_cmd_raw   (link_cmd_raw[2]),
    .link_cmd_two   (link_cmd_two[2]),
    .credit         (link_credit[2]),
    .room           (link_room[2]),
    .beat_valid     (link_beat[2]),
    .beat_data      (beat_data),
    .link_qtr_valid (link_qtr_valid[2]),
    .link_qtr_data  (link_qtr_data[2]),
    .link_free      (link_free[2]),
    .free           (lane_free[2])
  );

  txd_link u_link3 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid[3]),
    .cmd_raw        (cmd_raw),
    .cmd_two        (cmd_two),
    .link_cmd_valid (link_cmd_valid[3]),
    .link_cmd_raw   (link_cmd_raw[3]),
    .link_cmd_two   (link_cmd_two[3]),
    .credit         (link_credit[3]),
    .room           (link_room[3]),
    .beat_valid     (link_beat[3]),
    .beat_data      (beat_data),
    .link_qtr_valid (link_qtr_valid[3]),
    .link_qtr_data  (link_qtr_data[3]),
    .link_free      (link_free[3]),
    .free           (lane_free[3])
  );

  // Decode lanes
  txd_lane u_lane0 (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .link_cmd_valid (link_cmd_valid[0]),
    .link_cmd_raw   (link_cmd_raw[0]),
    .link_cmd_two   (link_cmd_two[0]),
    .link_qtr_valid (link_qtr_valid[0]),
    .link_qtr_data  (link_qtr_data[0]),
    .link_free      (link_free[0]),
    .tex_valid      (tex_valid[0]),
    .tex_ready      (tex_ready[0]),
    .tex_data       (tex_data[255:0])
  );

  txd_lane u_lane1 (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .link_cmd_valid (link_cmd_valid[1]),
    .link_cmd_raw   (link_cmd_raw[1]),
    .link_cmd_two   (link_cmd_two[1]),
    .link_qtr_valid (link_qtr_valid[1]),
    .link_qtr_data  (link_qtr_data[1]),
    .link_free      (link_free[1]),
    .tex_valid      (tex_valid[1]),
    .tex_ready      (tex_ready[1]),
    .tex_data       (tex_data[511:256])
  );

  txd_lane u_lane2 (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .link_cmd_valid (link_cmd_valid[2]),
    .link_cmd_raw   (link_cmd_raw[2]),
    .link_cmd_two   (link_cmd_two[2]),
    .link_qtr_valid (link_qtr_valid[2]),
    .link_qtr_data  (link_qtr_data[2]),
    .link_free      (link_free[2]),
    .tex_valid      (tex_valid[2]),
    .tex_ready      (tex_ready[2]),
    .tex_data       (tex_data[767:512])
  );

  txd_lane u_lane3 (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .link_cmd_valid (link_cmd_valid[3]),
    .link_cmd_raw   (link_cmd_raw[3]),
    .link_cmd_two   (link_cmd_two[3]),
    .link_qtr_valid (link_qtr_valid[3]),
    .link_qtr_data  (link_qtr_data[3]),
    .link_free      (link_free[3]),
    .tex_valid      (tex_valid[3]),
    .tex_ready      (tex_ready[3]),
    .tex_data       (tex_data[1023:768])
  );

  // The flow stitches the top's own chains
  assign scan_out[SCAN_W-1:LANES*LANE_CHAINS] = '0;

endmodule
