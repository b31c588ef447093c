// Decode lane

module txd_lane
  import txd_pkg::*;
#(
  parameter int TEXELS = LANE_TEXELS,
  localparam int PARTS = 16 / TEXELS,
  localparam int PART_W = (PARTS > 1) ? $clog2(PARTS) : 1,
  localparam int QUADS = (TEXELS > 8) ? 4 : 2,
  localparam int PIXEL_BITS = TEXELS * 32,
  localparam int QUAD_BITS = QUADS * 32,
  localparam int SHIFT_W = $clog2(PIXEL_BITS),
  localparam int QUAD_SHIFT_W = $clog2(QUAD_BITS),
  localparam int PIXEL_WINDOW = PIXEL_BITS + 31,
  localparam int QUAD_WINDOW = QUAD_BITS + 31
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // link from the top
  input  logic link_cmd_valid,
  input  logic [1:0] link_cmd_raw,
  input  logic link_cmd_two,
  input  logic link_qtr_valid,
  input  logic [QTR_W-1:0] link_qtr_data,
  output logic link_free,

  // texel port
  output logic tex_valid,
  input  logic tex_ready,
  output logic [TEX_W-1:0] tex_data
);

  logic cmd_valid;
  logic [1:0] cmd_raw;
  logic cmd_two;
  logic cmd_pop;
  logic row_valid;
  logic [5:0] row_index;
  logic [QTR_W-1:0] row_data;
  logic arrive_valid;
  logic arrive_bypass;
  logic [1:0] arrive_beat;
  logic [7:0] arrive_slot;
  logic reset_n;
  logic [QTR_W-1:0] arrive_data;
  logic [1:0] release_half;
  logic buffer_room;
  logic buffer_alloc;

  logic win_valid;
  logic [PART_W-1:0] win_part;
  logic [PIXEL_WINDOW-1:0] win_pixels;
  logic [QUAD_WINDOW-1:0] win_quads;
  logic [TEXELS-1:0][SHIFT_W-1:0] win_pixel_shift;
  logic [QUADS-1:0][QUAD_SHIFT_W-1:0] win_quad_shift;
  logic [3:0][3:0] win_pixel_width;
  logic [3:0][3:0] win_quad_width;
  logic [3:2][4:0] win_pixel_offset;
  logic [3:2][4:0] win_quad_offset;
  logic [3:0][7:0] win_minimum;
  logic [TEXELS-1:0][3:0][7:0] pixel_delta;
  logic [QUADS-1:0][3:0][7:0] quad_delta;
  logic [TEXELS-1:0][31:0] texels;

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Capture the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Stage the body
  txd_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .link_cmd_valid(link_cmd_valid),
    .link_cmd_raw(link_cmd_raw),
    .link_cmd_two(link_cmd_two),
    .link_qtr_valid(link_qtr_valid),
    .link_qtr_data(link_qtr_data),
    .cmd_valid(cmd_valid),
    .cmd_raw(cmd_raw),
    .cmd_two(cmd_two),
    .cmd_pop(cmd_pop),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_data(row_data)
  );

  txd_stage u_stage (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_data(row_data),
    .arrive_valid(arrive_valid),
    .arrive_bypass(arrive_bypass),
    .arrive_beat(arrive_beat),
    .arrive_slot(arrive_slot),
    .arrive_data(arrive_data),
    .release_half(release_half),
    .link_free(link_free)
  );

  // Decode pipeline, in cycles after a quarter is captured by ingress:
  //   0  the quarter is written to staging and, when alignment waits for it, seen in the
  //      ring at once; a subblock header is decoded, and one part of a subblock is
  //      rotated into the window registers
  //   1  fields are extracted, and the quad and pixel adds made into the write data register
  //   2  the write data register is written into an SRAM pair of the output buffer
  // The second subblock of a pair whose first subblock ends in quarter 3 is decoded in
  // the cycle of that quarter and rotated in the two cycles after. It is written 8 cycles
  // after quarter 0 is captured when its command was captured 2 or more cycles earlier.
  txd_align #(
    .TEXELS(TEXELS)
  ) u_align (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_raw(cmd_raw),
    .cmd_two(cmd_two),
    .cmd_pop(cmd_pop),
    .arrive_valid(arrive_valid),
    .arrive_bypass(arrive_bypass),
    .arrive_beat(arrive_beat),
    .arrive_slot(arrive_slot),
    .arrive_data(arrive_data),
    .bypass_data(row_data),
    .release_half(release_half),
    .buffer_room(buffer_room),
    .buffer_alloc(buffer_alloc),
    .win_valid(win_valid),
    .win_part(win_part),
    .win_pixels(win_pixels),
    .win_quads(win_quads),
    .win_pixel_shift(win_pixel_shift),
    .win_quad_shift(win_quad_shift),
    .win_pixel_width(win_pixel_width),
    .win_quad_width(win_quad_width),
    .win_pixel_offset(win_pixel_offset),
    .win_quad_offset(win_quad_offset),
    .win_minimum(win_minimum)
  );

  // Rebuild the texels
  txd_extract #(
    .TEXELS(TEXELS)
  ) u_extract (
    .pixels(win_pixels),
    .quads(win_quads),
    .pixel_shift(win_pixel_shift),
    .quad_shift(win_quad_shift),
    .pixel_width(win_pixel_width),
    .quad_width(win_quad_width),
    .pixel_offset(win_pixel_offset),
    .quad_offset(win_quad_offset),
    .quad_delta(quad_delta),
    .pixel_delta(pixel_delta)
  );

  txd_recon #(
    .TEXELS(TEXELS)
  ) u_recon (
    .minimum(win_minimum),
    .quad_delta(quad_delta),
    .pixel_delta(pixel_delta),
    .texels(texels)
  );

  // Buffer and send the texels
  txd_obuf #(
    .TEXELS(TEXELS)
  ) u_obuf (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .texels_valid(win_valid),
    .texels_part(win_part),
    .texels(texels),
    .buffer_alloc(buffer_alloc),
    .buffer_room(buffer_room),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data)
  );

endmodule
