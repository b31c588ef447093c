# Counter saturation ECO: finish
#
# The edit places no cell, so the start's fillers stand and none is placed again.

source [file dirname [info script]]/../top/setup.tcl
set_propagated_clock [all_clocks]
check_placement

# Write the layout before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def

# Leave the physical cells out of the netlist, because they have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# Extract once, as the top's finish does; flow/eco/timing.tcl times each corner on it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/final.spef
report_design_area
