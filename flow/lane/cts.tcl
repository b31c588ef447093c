# Decode lane clock tree

set ::env(LANE_DB) $::env(LANE_BUILD)/place.odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Build one tree from clk for the registers, the clock gates, the SRAMs and the register files. The skew
# bound keeps the builder from trading skew for slack, because the chip's skew limit spans both levels.
# Build the tree from LVT buffers, which keeps it out of the SLVT share. Its insertion delay is about
# 207 ps, against about 180 ps with SLVT buffers and about 260 ps with RVT ones. With SLVT buffers the
# static drop on VSS reached 0.53% at a leaf buffer between the register files, over the lane's 0.5%.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 40 -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
  -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L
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
