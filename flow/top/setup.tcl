# Shared top setup

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_BUILD)

# Load the fast corner beside the slow one where the stage asks for both, so that hold is repaired at
# both. The SRAMs have one typical view, read at each corner.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(TOP_MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(TOP_MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# design, from the netlist or from an earlier stage
if {[info exists ::env(TOP_DB)]} {
  read_db $::env(TOP_DB)
} else {
  foreach lef $::env(TOP_LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(TOP_NETLIST)
  link_design txd_top
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)

# wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Keep repair off SLVT cells. Synthesis already places its SLVT share, and repair alone raised the lane's
# past the specification's 28%.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the router's own settings
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# Return the instances of one master, sorted by name.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
