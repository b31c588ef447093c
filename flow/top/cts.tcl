# Shared top clock tree

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Build one tree from the PLL pin for the top's registers, clock gates and SRAMs and the four lanes' clk
# pins. The lane views carry each lane's own insertion delay, so the builder delays the top's registers to
# the lanes' register arrival, and every register of both levels is clocked at one target. The skew bound
# keeps it from trading skew for slack, because the chip's skew limit spans both levels. Clusters of up
# to 64 sinks and the strong buffers keep the tree to fewer levels, which took about 30 ps off the
# insertion delay against clusters of 24.
clock_tree_synthesis -max_skew 40 -sink_clustering_size 64 -sink_clustering_max_diameter 100 \
  -buf_list {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -apply_ndr none

# Stitch the chains again in the order of the tree's leaves, before hold repair.
source [file dirname [info script]]/scan_chains.tcl
restitch_by_leaf core_clk {16 17 18 19}
restitch_by_leaf pclk {20}
restitch_by_leaf ref_clk {21}

# Give the first four levels from the PLL pin double width and spacing, so that their long runs along the
# band keep their slew and couple less.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set frontier [list [[[[ord::get_db_block] findInst u_pll] findITerm CLK_OUT] getNet]]
set trunk_nets {}
for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets with double width and spacing"

report_clock_skew -setup
report_clock_latency -clock core_clk

# Place the port budgets against the mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners. The scan chains need most of the hold buffers, because each SI pin is driven
# straight from the neighbouring flop, so the buffer allowance is raised.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 2 -max_buffer_percent 60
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
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -setup
report_clock_skew -hold

write_db $results/cts.odb
write_def $results/cts.def
