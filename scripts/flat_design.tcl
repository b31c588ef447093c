# Flat design of both levels

# Stop on any missing input, because a check that cannot read its design fails.
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SLOW_SPEF LANE_FAST_SPEF SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SLOW_SPEF) \
    $::env(LANE_FAST_SPEF)] {
  if {![file exists $file]} {
    error "flat: $file is missing"
  }
}

# Read the kit's cells and every macro at each corner asked for. The lane is read as its netlist, never as
# its timing view, so that its paths are timed with their own wires.
set corners $::env(FLAT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
# Drop the lane's fill and tap cells, which have no timing view.
set source [open $::env(LANE_NETLIST)]
set text [read $source]
close $source
set dropped [regsub -all {\n\s*(FILLER|TAPCELL|DECAP)\w*\s+[^;]*;} $text "" text]
set lane_netlist $::env(FLAT_BUILD)/txd_lane_logic.v
set copy [open $lane_netlist w]
puts $copy $text
close $copy
puts "flat: $dropped fill and tap cells left out of the lane's netlist"
read_verilog $lane_netlist
read_verilog $::env(TOP_NETLIST)
link_design txd_top
set lane_cells [get_cells -filter "ref_name == txd_lane" *]
if {[llength $lane_cells] != 4} {
  error "flat: found [llength $lane_cells] lanes in the linked design, expected 4"
}

# constraints of the mode, after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the lane's SRAMs and register files by 10% as the lane does, because their views are typical only.
set lane_typical [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $lane_typical
set_timing_derate -late 1.10 -cell_delay $lane_typical

# Read the top's parasitics and each lane's under its instance, at each corner. The kit has one set of
# extraction rules, so the top's one file serves both corners.
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF)
  set lane_spef [expr {$corner eq "slow" ? $::env(LANE_SLOW_SPEF) : $::env(LANE_FAST_SPEF)}]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -corner $corner -path $lane $lane_spef
  }
}
puts "flat: linked txd_top with 4 lanes, [llength [get_cells -hierarchical *]] cells"
