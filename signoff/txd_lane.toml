# Decode lane: configuration that follows the implementation
include = ["signoff/txd_lane.limits.toml", "signoff/txd_lane.budgets.toml"]
design = "designs/txd_lane.json"

[files]
synth = "build/lane/synth/txd_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# Port drivers and loads. The budgets of each port group are in the included table, written from the
# specification's "Lane port budgets".
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/txd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
