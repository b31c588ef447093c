# Decode lane placement

set ::env(LANE_DB) $::env(LANE_BUILD)/floorplan.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/buffer_tree.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../pins/place_pins.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Let placement and its repair use SLVT cells, and have them give back for leakage the slack beyond the
# target. Without SLVT cells here the lane reached 55.5% utilization and still missed setup by 1 ps at
# placement. The later stages keep the bar, and their repairs move cells with slack to other thresholds.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_opt_config -spend_slack 1 -area_per_power 1

# Hold cells to half density in the lowest 13.5 um of both SRAM channels, inside the rows' end caps. There each SRAM brings out its
# 256 read data pins on M4 at every track, so the channel's M4 is taken by pin escapes from both sides,
# and wires that cross the lane over the SRAMs on M6 come down to the read logic through it.
set srams [lsort -real -index 1 [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  list $inst [[$inst getBBox] xMin]
}]]
foreach {west east} {0 1 2 3} {
  set box_west [[lindex $srams $west 0] getBBox]
  set box_east [[lindex $srams $east 0] getBBox]
  set x0 [ord::dbu_to_microns [$box_west xMax]]
  set x1 [ord::dbu_to_microns [$box_east xMin]]
  set y0 [ord::dbu_to_microns [$box_west yMin]]
  create_blockage -region [list [expr {$x0 + 2.5}] $y0 [expr {$x1 - 2.5}] [expr {$y0 + 13.5}]] -max_density 50
}

# Place once without the chains, so that they can be stitched by location. The texel, reset and scan
# pins float in this first placement, as they did when the pin placer set them, and only clk and the link
# pins hold. With every pin held, the east texel pins pulled the east half's read logic to the south
# edge, and the router stalled at the east channel's mouth (run r59).
set pin_places [float_pins {tex_* rst_n scan_*}]
global_placement -density 0.62 -skip_io
fix_pins $pin_places

# Insert the spare groups before the chains, so that their flops join them.
insert_spare_groups txd_lane
stitch_scan_chains $scan_chains

# Buffer scan_en as a tree of at most 32 loads a buffer.
buffer_tree scan_en BUFx4_ASAP7_75t_R 32

# Place with the chains and the tree. The routability passes are skipped, because here they crowded the
# SRAM channels further and global routing then overflowed (run lane-route).
global_placement -density 0.62 -timing_driven -incremental -skip_routability
release_spare_groups

# Put a buffer on every signal port, so that the top meets a buffer and no logic at each pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup by sizing and buffering only. Swapping pins would rebuild logic for little gain.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Join the supplies of the added cells, and stop on any supply pin left unconnected.
global_connect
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
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format summary

# Stop on an unconstrained endpoint, a port without a delay or an unclocked register.
check_setup -verbose > $results/place_constraints.rpt
set report [open $results/place_constraints.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  error "place: the constraints leave gaps, see $results/place_constraints.rpt"
}

# save the placement
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
