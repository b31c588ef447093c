# Decode lane: one of four identical hardened partitions
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# Outline at the specified 53% lane utilization, 84 um strip height (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 14800
