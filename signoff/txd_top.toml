# Shared top: configuration that follows the implementation
include = "signoff/txd_top.limits.toml"
design = "designs/txd_top.json"
patience = 3

[files]
synth = "build/top/synth/txd_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "txd_pll"
lef = "views/txd_pll.lef"
lib = { slow = "views/txd_pll_ss.lib", typical = "views/txd_pll_tt.lib", fast = "views/txd_pll_ff.lib" }
model = ["models/txd_pll.sv"]

[[macro]]
name = "txd_lane"
lef = "build/lane/views/txd_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/txd_lane_ss.lib", typical = "build/lane/views/txd_lane_tt.lib", fast = "build/lane/views/txd_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
