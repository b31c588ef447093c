# Flat design of both levels

# The caller sets level to top for the top alone against the lane's views, or leaves the flat design.
if {![info exists level]} {
  set level flat
}
if {$level eq "top"} {
  set inputs {TOP_NETLIST TOP_SPEF LANE_SLOW_VIEW LANE_FAST_VIEW}
} else {
  set inputs {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SLOW_SPEF LANE_FAST_SPEF}
}

# Stop on any missing input, because a check that cannot read its design fails.
foreach name [concat $inputs SLOW_LIB_FILES FAST_LIB_FILES] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
}
foreach name $inputs {
  if {![file exists $::env($name)]} {
    error "flat: $::env($name) is missing"
  }
}

# Read the kit's cells, every macro and the top's netlist once a session, at each corner asked for. The
# top alone reads the lane's view of each corner too. A lane netlist read later takes the lanes from it,
# so the top alone must come first.
set corners $::env(FLAT_CORNERS)
if {![info exists ::flat_libraries]} {
  define_corners {*}$corners
  foreach corner $corners {
    set slow [expr {$corner eq "slow"}]
    foreach lib $::env([expr {$slow ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]) {
      read_liberty -corner $corner $lib
    }
    if {$level eq "top"} {
      read_liberty -corner $corner $::env([expr {$slow ? "LANE_SLOW_VIEW" : "LANE_FAST_VIEW"}])
    }
  }
  read_verilog $::env(TOP_NETLIST)
  set ::flat_libraries $level
} elseif {$level eq "top"} {
  error "flat: the top alone must be linked before the lane's netlist is read"
}

if {$level eq "top"} {
  link_design txd_top
} else {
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

  # The lane is read as its netlist, never as its timing view, so that its paths are timed with their
  # own wires.
  read_verilog $lane_netlist
  link_design txd_top
}

# Check that each lane is the view or the netlist that the level asks for.
set lane_cells [get_cells -filter "ref_name == txd_lane" *]
if {[llength $lane_cells] != 4} {
  error "flat: found [llength $lane_cells] lanes in the linked design, expected 4"
}
foreach lane $lane_cells {
  set inside [llength [get_cells -quiet [get_full_name $lane]/*]]
  if {($level eq "top") != ($inside == 0)} {
    error "flat: [get_full_name $lane] has $inside cells inside, which does not fit the $level level"
  }
}

# Read the top's parasitics, and in the flat design each lane's under its instance, at each corner. The
# kit has one set of extraction rules, so the top's one file serves both corners.
proc read_parasitics {level corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF)
    if {$level ne "top"} {
      set lane_spef [expr {$corner eq "slow" ? $::env(LANE_SLOW_SPEF) : $::env(LANE_FAST_SPEF)}]
      foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        read_spef -corner $corner -path $lane $lane_spef
      }
    }
  }
}
read_parasitics $level $corners

# Read the constraints of the mode between two reads of the parasitics, as sign-off does. The port budgets
# then count from the mean register arrival with the wires, which moved the reference by 33 ps against
# constraints read first, and the port loads that the constraints set reach the timer.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $level $corners

# Derate the lane's SRAMs and register files by 10% as the lane does, because their views are typical only.
if {$level ne "top"} {
  set lane_typical [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $lane_typical
  set_timing_derate -late 1.10 -cell_delay $lane_typical
}
puts "flat: linked txd_top at the $level level, [llength [get_cells -hierarchical *]] cells"
