# Shared top after the counter saturation ECO, a metal-only change on the released routed top
# Release 1.5 (commit 92f7cc2) signs it off. The counters saturate in the RTL since, so no build target runs it.
include = ["signoff/txd_top.limits.toml", "signoff/txd_top.bumps.toml"]
design = "designs/txd_top_eco.json"
patience = 3

# The ECO's start is the DEF that the top's finish writes from the released routed database. A release
# run passes its own with -D eco_start=..., and the lane's views and GDS as the top's run does.
[vars]
lane_views = "build/lane/views"
lane_gds = "build/lane/final.gds"
eco_start = "build/top/final.def"

# The equivalence reference is the synthesis of the patched copy.
[files]
synth = "build/eco/synth/txd_top.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# What the ECO keeps of its start
[frozen]
start = "$eco_start"
keep = [
  # The base layers: every cell of the start, fillers and taps included, with the same master in the
  # same place and orientation. The change is made in metal and via layers alone.
  "base_layers",
  # No start cell moves or goes.
  "placement",
  # The ECO adds no port and changes no pin shape or pin order, so the abstract stays the released one.
  "ports", "pins", "pin_order",
  # The die and core are the start's.
  "outline",
  # No clock cell is added, moved or resized, and the tree's sinks are the start's: the ECO uses no
  # spare flop.
  "clock_tree",
]
# The layers whose wires, vias and fill must stay as they are: the power grid's M8 and M9 and the vias up
# from M7. The layers that may change are the signal routing layers M2 to M7 and the vias between them,
# with M1 and V1 for the router's access to cell pins.
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "functional ECO: the three counters saturate, made by connecting spare cells and routing the changed nets"

[[mode]]
name = "func"
sdc = ["constraints/txd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_top.shift.sdc"]

# The ECO's own targets. A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit changes the pins of 155 nets: for each counter its increment enable, the 22 or 23 Q nets and
# the 9 or 10 QN nets that feed its tree, and the 16 output nets of its spare gates; and the tie nets of
# the eight spare groups whose gates it takes. The router moved 4 more on release 1.4's top. The bound
# leaves room for a few more such neighbours on another start, and stops a run whose router ripped up
# more of the counters' block.
[[goal]]
figure = "nets_rerouted"
max = 180

# Clocks, resets and scan controls at the west edge, and the forwarded clock on the north edge
[[timing.port]]
name = "*clk*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*rst*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode: the scan chains and the data ports at the tester's 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tex*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Supplies are fed at the bumps, whose places signoff/txd_top.bumps.toml lists (make bump-sources).

# Netlist structure
[[allow]]
what = "constant_output"
names = ["l2_req_data[42]", "l2_req_data[43]", "l2_req_data[44]", "l2_req_data[45]", "l2_req_data[46]", "l2_req_data[47]"]
reason = "reserved bits of the L2 request, zero by the request format"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than 8 bits; the APB block decodes a transfer at the first cycle of PSEL and never reads PENABLE"

# Clock-domain crossings, as the specification lists them (Clocks and resets). Every level crosses through a
# txd_sync or txd_rst_sync, and every word is held stable under a synchronized request or acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_apb.count_en_q*", "u_ctl.u_apb.snap_req_q*", "u_ctl.u_apb.flush_req_q*"]
reason = "COUNT_EN, snapshot request and flush request from pclk into core_clk synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_csr.ready_q*", "u_ctl.u_csr.snap_ack_q*", "u_ctl.u_csr.flush_ack_q*"]
reason = "CORE_READY, snapshot and flush acknowledges from core_clk into pclk synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_apb.pll_req_q*"]
reason = "PLL word request from pclk into a ref_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_pllctl.ack_q*", "u_ctl.u_pllctl.ready_q*"]
reason = "PLL word acknowledge and REF_READY from ref_clk into pclk synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_pllctl.clock_ok_q*"]
reason = "reference side ready and no PLL update in progress, from ref_clk into a core_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/LOCK"]
reason = "PLL lock, asynchronous at the pin, into pclk and ref_clk synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.u_apb.pll_word_q*", "u_ctl.u_apb.pll_sel_band_q*"]
reason = "PLL word held by the APB side from the request until the acknowledge has returned low"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.u_pllctl.div_q*", "u_ctl.u_pllctl.band_q*"]
reason = "reference copies of DIV and BAND, copied on pclk at the synchronized acknowledge while they are held"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.u_apb.snap_sel_miss_q*", "u_ctl.u_apb.snap_sel_beat_q*"]
reason = "counter selects held by the APB side while the snapshot request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.u_csr.snap_count_q*"]
reason = "counter snapshot held by the core side from the acknowledge until the request falls"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' scan inputs are held by the tester in the functional mode, and scan_en keeps every lane flop on its functional input"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn", "ref_rst_n"]
reason = "each reset pin enters a txd_rst_sync in its own domain"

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
lef = "$lane_views/txd_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/txd_lane_ss.lib", typical = "$lane_views/txd_lane_tt.lib", fast = "$lane_views/txd_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
