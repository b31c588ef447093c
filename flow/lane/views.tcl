# Decode lane views

set ::env(LANE_DB) $::env(LANE_BUILD)/final.odb
set ::env(CLOCK_TREE_BUILT) 1
set ::env(SDC_FILE) $::env(VIEW_SDC)
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set views $results/views
set corner $::env(VIEW_CORNER)

# parasitics of the routed lane
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/txd_lane_$corner.spef

# Time the lane on the file just written, which is the one that flat timing reads. The extraction alone
# hands the timer no wires, and the model's clock tree and clock-to-output then came out 50 to 300 ps
# short of flat timing.
read_spef $views/txd_lane_$corner.spef

# Stop unless every driver with a load has its wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "views: port $name drives its net without parasitics"
    }
    set net [get_property $pin net]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
      error "views: $name drives [get_full_name $net] without parasitics"
    }
  }
}

# Write this corner's timing model. One corner is loaded, so that its clock-to-output is its own.
write_timing_model -library_name txd_lane_$corner -cell_name txd_lane $views/txd_lane_$corner.lib
report_clock_latency -clock clk

# Write the mean register arrival behind clk, from which the port budgets count, for the top's budget views.
source [file dirname [info script]]/../common/register_arrival.tcl
write_register_arrival clk $views/txd_lane_$corner.arrival

# Write the abstract, the netlist and the constraints once, from the slow session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/txd_lane.lef
  write_verilog $views/txd_lane.v
  write_sdc -no_timestamp $views/txd_lane.sdc
}
