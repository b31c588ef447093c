# Decode lane timing report

set ::env(LANE_DB) $::env(LANE_BUILD)/final.odb
set ::env(CLOCK_TREE_BUILT) 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# report one mode at one corner
set tag "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
puts "report: $tag"
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -clock clk
