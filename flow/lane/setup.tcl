# Decode lane setup

set platform $::env(PLATFORM_DIR)
set results $::env(LANE_BUILD)

# Load the fast corner beside the slow one where the stage asks for both, so that hold is repaired at
# both. The macros have one typical view, read at each corner.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# design, from the netlist or from an earlier stage
if {[info exists ::env(LANE_DB)]} {
  read_db $::env(LANE_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design txd_lane
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Keep repair and the clock tree off SLVT cells. Repair that could pick them freely took the lane from
# 12% SLVT after synthesis to 36%, against the specification's 28%. Placement lifts this bar for itself.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the router's own settings
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
