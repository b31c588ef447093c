// Field extraction

module txd_extract
  import txd_pkg::*;
#(
  parameter int TEXELS = LANE_TEXELS,
  localparam int QUADS = (TEXELS > 8) ? 4 : 2,
  localparam int PIXEL_BITS = TEXELS * 32,
  localparam int QUAD_BITS = QUADS * 32,
  localparam int SHIFT_W = $clog2(PIXEL_BITS),
  localparam int QUAD_SHIFT_W = $clog2(QUAD_BITS),
  localparam int PIXEL_WINDOW = PIXEL_BITS + 31,
  localparam int QUAD_WINDOW = QUAD_BITS + 31
) (
  // window
  input  logic [PIXEL_WINDOW-1:0] pixels,
  input  logic [QUAD_WINDOW-1:0] quads,
  input  logic [TEXELS-1:0][SHIFT_W-1:0] pixel_shift,
  input  logic [QUADS-1:0][QUAD_SHIFT_W-1:0] quad_shift,
  input  logic [3:0][3:0] pixel_width,
  input  logic [3:0][3:0] quad_width,
  input  logic [3:2][4:0] pixel_offset,
  input  logic [3:2][4:0] quad_offset,

  // fields
  output logic [QUADS-1:0][3:0][7:0] quad_delta,
  output logic [TEXELS-1:0][3:0][7:0] pixel_delta
);

  logic [TEXELS-1:0][31:0] record;

  // Shift steps run from the largest down, so that only the bits of the record survive.
  function automatic logic [31:0] pixel_record(input logic [PIXEL_WINDOW-1:0] bits,
                                               input logic [SHIFT_W-1:0] amount);
    logic [PIXEL_WINDOW-1:0] value;
    value = bits;
    for (int level = SHIFT_W - 1; level >= 0; level--) begin
      if (amount[level]) begin
        value = value >> (1 << level);
      end
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] quad_record(input logic [QUAD_WINDOW-1:0] bits,
                                              input logic [QUAD_SHIFT_W-1:0] amount);
    logic [QUAD_WINDOW-1:0] value;
    value = bits;
    for (int level = QUAD_SHIFT_W - 1; level >= 0; level--) begin
      if (amount[level]) begin
        value = value >> (1 << level);
      end
    end
    return value[31:0];
  endfunction

  function automatic logic [7:0] field(input logic [31:0] bits, input logic [4:0] offset,
                                       input logic [3:0] width);
    logic [31:0] value;
    logic [7:0] mask;
    value = bits;
    for (int level = 4; level >= 0; level--) begin
      if (offset[level]) begin
        value = value >> (1 << level);
      end
    end
    mask = 8'hff >> (4'd8 - width);
    if (width == 4'd0) begin
      mask = 8'h00;
    end
    return value[7:0] & mask;
  endfunction

  // Component 0 sits at the start of a record and component 1 right after it.
  function automatic logic [4:0] offset(input int component, input logic [3:0] first_width,
                                        input logic [3:2][4:0] later);
    if (component == 0) begin
      return 5'd0;
    end
    if (component == 1) begin
      return {1'b0, first_width};
    end
    return later[component];
  endfunction

  // Pick the pixel records
  for (genvar texel = 0; texel < TEXELS; texel++) begin : g_record
    assign record[texel] = pixel_record(pixels, pixel_shift[texel]);
  end

  // Extract the quad deltas
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    logic [31:0] bits;

    assign bits = quad_record(quads, quad_shift[quad]);

    for (genvar component = 0; component < 4; component++) begin : g_component
      assign quad_delta[quad][component] = field(bits, offset(component, quad_width[0], quad_offset), quad_width[component]);
    end
  end

  // Extract the pixel deltas
  for (genvar texel = 0; texel < TEXELS; texel++) begin : g_texel
    for (genvar component = 0; component < 4; component++) begin : g_component
      assign pixel_delta[texel][component] = field(record[texel], offset(component, pixel_width[0], pixel_offset), pixel_width[component]);
    end
  end

endmodule
