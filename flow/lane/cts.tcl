# Decode lane clock tree

set ::env(LANE_DB) $::env(LANE_BUILD)/place.odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Build one tree from clk for the registers, the clock gates, the SRAMs and the register files. The skew
# bound keeps the builder from trading skew for slack, because the chip's skew limit spans both levels.
# SLVT buffers bring the insertion delay down to about 180 ps, from about 260 ps with RVT ones.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -max_skew 40 -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
  -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk

# Place the port budgets against the mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 8

# Repair the slews that hold buffers left on long nets, with a margin for extraction.
repair_design -slew_margin 20
detailed_placement
check_placement -verbose

# Join the supplies of the added cells.
global_connect

# timing after the tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
report_clock_skew -setup
report_clock_skew -hold

# save the tree
write_db $results/cts.odb
write_def $results/cts.def
