# Router's own repairs on the routed lane

set ::env(LANE_DB) $::env(LANE_BUILD)/route.odb
set ::env(CLOCK_TREE_BUILT) 1
source flow/lane/setup.tcl
set_propagated_clock [all_clocks]

# Repair setup, hold and slews on extracted parasitics, with margins for the sign-off's own extraction.
# Routes and estimates alone left 0.2 ps of setup slack at SS and one slew 1.7% over its limit. Lift
# scan_en's case analysis for the repair, because the constant hides its tree from the slew repair: the
# leaf at the east output-word clock gate read 0.384 ns against 0.32 ns in sign-off (run r48). Two
# rounds left the lane with spare cells 13 ps short at SS; more rounds, which also take gains too small to
# close timing alone, are allowed (run r64).
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 10 -hold_margin 4 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -design_args {-slew_margin 20}
set_case_analysis 0 [get_ports scan_en]

# Mend what detailed routing left, and stop on any marker that stays.
set markers [finish_route -verbose]
puts "mend: $markers markers remain"
write_db $::env(LANE_BUILD)/route.odb
write_def $::env(LANE_BUILD)/route.def
if {$markers > 0} {
  error "mend: $markers markers remain after mending"
}
