# Shared top routing

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# Route globally, and stop on any overflow, because the band and the channels must route clean before
# detailed routing.
global_route -congestion_iterations 50 -congestion_report_file $results/route_congestion.rpt -verbose

# Repair timing on the global routes at both corners, and route the changes again. The hold margin covers
# extraction after detailed routing, which read functional hold 9 ps worse at FF than these estimates (run r16).
# The setup margin covers the ECO's reroute, which took 2 ps from the north inputs' paths (run r18).
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
# Global routes read the hold of paths into the lanes' functional inputs far worse than extraction does:
# tex_ready[3] read -4 ps at FF on global routes, and about +30 ps once extracted without the buffer
# that repair then gave it (run r34), because they read the lanes' clock pins later against the top's
# registers than the routed layout has them. At the 12 ps
# margin, hold repair put up to three buffers on tex_ready, which took 20 to 55 ps from its setup at SS
# (runs r27 and r34). Those paths are repaired here only where they read 18 ps short, and tex_ready's only
# where it reads 48 ps short; the ECO stage repairs any that miss on the extracted wires.
set lane_inputs {}
foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"] {
  if {![regexp {^(clk|scan_)} [get_property $pin lib_pin_name]]} {
    lappend lane_inputs $pin
  }
}
set_path_margin -hold -to $lane_inputs -30
set_path_margin -hold -to [get_pins u_lane*/tex_ready] -60
repair_timing -hold -hold_margin 12 -max_buffer_percent 60

# Repair shift-mode hold on the same estimates, keeping in hand what the ECO stage keeps (8 ps from the
# inputs, 28 ps from scan_in), so that the ECO only mends what detailed routing changes. The top's groups
# of registers part at the trunk, so a chain that crosses from one group to another has little common
# clock path. The first set_mode drops the constraints read so far, so both modes read theirs again.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(TOP_MACRO_LIB_FILES)]
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
foreach {mode sdc} [list func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set_mode shift
estimate_parasitics -global_routing
# tex_ready keeps no margin here: its paths end in the lanes, whose inputs global routes read about 20 ps
# worse than extraction does, and the ECO stage keeps its margin on extracted wires.
set shift_inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] tex_ready*]
set_path_margin -hold -from [get_ports $shift_inputs] 8
set_path_margin -hold -from [get_ports scan_in*] 28
set_path_margin -hold -to $lane_inputs -30
set_path_margin -hold -to [get_pins u_lane*/tex_ready] -60
repair_timing -hold -hold_margin 0 -hold_missed_only -max_buffer_percent 60
set_mode func
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Route in detail. Where violations are left, route once more from the wires that stand, because a
# further call goes on from the last. More calls cleared nothing more here.
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set markers [drc_markers $results/route_drc.rpt]
for {set round 1} {$markers > 0 && $round <= 1} {incr round} {
  puts "route: $markers router violations, routing again"
  detailed_route -output_drc $results/route_drc.rpt -verbose 1
  set markers [drc_markers $results/route_drc.rpt]
}
puts "route: $markers router violations"

write_db $results/route.odb
