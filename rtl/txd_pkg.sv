// Texture decompressor parameters

package txd_pkg;

  // sizing
  localparam int LANE_TEXELS = 8;
  localparam int LANES = 4;

  // request and header fields
  localparam int HDR_W = 42;
  localparam int PAIR_W = 3;
  localparam int LINE_W = 40;
  localparam int SET_W = 8;
  localparam int TAG_W = HDR_W - SET_W;
  localparam int HEADER_BITS = 128;

  // header layout
  localparam int HDR_BASE_LSB = 0;
  localparam int HDR_BEATS_LSB = 40;
  localparam int HDR_RAW_LSB = 48;

  // L2 port
  localparam int L2_REQ_W = 48;
  localparam int L2_REQ_TWO = 40;
  localparam int L2_REQ_HEADER = 41;
  localparam int BEAT_W = 512;
  localparam int QTR_W = 128;
  localparam int LINK_SLOTS = 3;
  localparam int L2_OUTSTANDING = 64;

  // lane staging and output
  localparam int STAGE_BEATS = 16;
  localparam int LANE_CMDS = 16;
  localparam int TEX_W = 256;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int SCAN_W = LANES * LANE_CHAINS + TOP_CORE_CHAINS + 2;

  // APB register map
  localparam int APB_ADDR_W = 8;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_FLUSH = 8'h04;
  localparam logic [7:0] REG_PLL_DIV = 8'h08;
  localparam logic [7:0] REG_PLL_BAND = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_REQ_COUNT = 8'h14;
  localparam logic [7:0] REG_MISS_COUNT = 8'h18;
  localparam logic [7:0] REG_BEAT_COUNT = 8'h1C;

  // PLL words
  localparam int DIV_W = 8;
  localparam int BAND_W = 4;
  localparam logic [7:0] DIV_RESET = 8'd55;
  localparam logic [3:0] BAND_RESET = 4'd6;

  // reset timing in core cycles
  localparam int LOCK_STABLE_CYCLES = 16;

endpackage
