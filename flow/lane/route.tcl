# Decode lane routing

set ::env(LANE_DB) $::env(LANE_BUILD)/cts.odb
set ::env(CLOCK_TREE_BUILT) 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# Route globally, with a quarter of each layer held back for the detailed router. The router stops
# here on any overflow, since congestion is not allowed.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# Repair setup and hold on the global routes, then route the changed nets again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 8

# Repair the slews that hold buffers left on long nets. The margin covers extraction, which read a slew
# 27% over the estimate on one such net (run lane-route).
# Free scan_en for this repair, because the case analysis that holds it hides its tree. After the SRAM
# pairs were split between the channels, a leaf of the tree reached a clock gate 110 um away at 0.358 ns.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 35
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $results/route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# route in detail
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# ASAP7 has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $results/route_antenna.rpt

# Save the routes. The router's own step then repairs timing on extracted parasitics and mends any
# markers that are left.
write_db $results/route.odb
write_def $results/route.def
