// Texel reconstruction

module txd_recon
  import txd_pkg::*;
#(
  parameter int TEXELS = LANE_TEXELS,
  localparam int QUADS = (TEXELS > 8) ? 4 : 2
) (
  input  logic [3:0][7:0] minimum,
  input  logic [QUADS-1:0][3:0][7:0] quad_delta,
  input  logic [TEXELS-1:0][3:0][7:0] pixel_delta,
  output logic [TEXELS-1:0][31:0] texels
);

  logic [QUADS-1:0][3:0][7:0] base;

  // Add the quad bases
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    for (genvar component = 0; component < 4; component++) begin : g_component
      assign base[quad][component] = minimum[component] + quad_delta[quad][component];
    end
  end

  // Add the pixel deltas
  for (genvar texel = 0; texel < TEXELS; texel++) begin : g_texel
    localparam int QUAD = 2 * (texel / 8) + (texel % 4) / 2;

    for (genvar component = 0; component < 4; component++) begin : g_component
      assign texels[texel][8*component +: 8] = base[QUAD][component] + pixel_delta[texel][component];
    end
  end

endmodule
