# Shared top placement

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffer every switching port, so that the texel buffers land in the south strip under their lanes.
buffer_ports

# Place again with the chains, the scan enable tree and the port buffers.
global_placement -density 0.6 -timing_driven -incremental

# Insert the spare groups where the timing-driven placement put their units. The first placement, which
# has no timing, spreads the top's logic over the band, so it gives no place for them. The clock tree
# stage stitches the chains again by leaf, and the spare flops join them there.
source [file dirname [info script]]/../common/spares.tcl
insert_spare_groups txd_top
release_spare_groups
estimate_parasitics -placement
repair_design

# Repair setup by sizing and buffering only.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

# Stop on an unconnected supply pin.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "")} {
      incr floating
    }
  }
}
if {$floating} {
  error "place: $floating supply pins are unconnected"
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format end
check_setup -verbose

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
