# Texture decompressor top: shared top level with four decode lanes and the PLL
kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 26.042
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# North edge: requests from the address unit and the L2 port
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: texel ports to the filter
[[timing.port]]
name = "tex*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# West edge: register bus
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x34 = 2.0
macro_mw.txd_pll = 3.0

# Sustained texel rate over the four texel ports, half-size bodies, header hits
[[goal]]
figure = "bench_texels_per_cycle"
min = 32.0

# Outline of the strip: four lanes at 53% utilization, west and centre slots, channels, band (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 89000
