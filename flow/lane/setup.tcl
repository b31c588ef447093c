# Decode lane setup

set platform $::env(PLATFORM_DIR)
set results $::env(LANE_BUILD)

# timing views
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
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
read_sdc $::env(SDC_FILE)

# wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
