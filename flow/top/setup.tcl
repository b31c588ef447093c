# Shared top setup

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_BUILD)

# timing views at the slow corner
foreach lib [concat $::env(LIB_FILES) $::env(TOP_MACRO_LIB_FILES)] {
  read_liberty $lib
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
read_sdc $::env(TOP_SDC)

# wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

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
