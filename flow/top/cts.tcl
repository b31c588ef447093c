# Shared top clock tree

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

source [file dirname [info script]]/clock_trunk.tcl

# Measure arrivals without derates, as the flat clock check does, and restore the constraints after.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set arrivals [lane_pin_arrivals $lane_pins]
set lane_pin [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] / 2 + [tcl::mathfunc::min {*}[dict values $arrivals]] / 2}]

# The top's registers aim at the middle of the lanes' own register arrivals, which the lane's slow view
# gives as its shortest and longest clock tree path.
set lane_view [lsearch -inline [split $::env(TOP_MACRO_LIB_FILES)] *txd_lane_ss.lib]
set lane_slew [get_property [get_pins [[lindex $lane_pins 0] getName]] slew_max_rise]
set lane_insertion [expr {([clock_tree_path $lane_view min $lane_slew] + [clock_tree_path $lane_view max $lane_slew]) / 2}]
set target [expr {$lane_pin + $lane_insertion}]
puts [format "cts: lane pins at %.1f ps, lane insertion %.1f ps, register target %.1f ps" $lane_pin $lane_insertion $target]

# Split the top's registers and clock gates into taps by location: west of lane 1, over lane 1, the
# centre slot and east of it. Each tap is fed from the trunk's buffer nearest its sinks, so that its
# tree stays short, and its delay comes from a chain of buffers of its own.
set lane_boxes [lsort -real -index 0 [lmap lane $lanes {
  set box [$lane getBBox]
  list [microns [$box xMin]] [microns [$box xMax]]
}]]
set bounds [list [lindex $lane_boxes 1 0] [lindex $lane_boxes 1 1] [lindex $lane_boxes 2 0]]
set tap_names {west lane1 centre east}
set tap_sinks [dict create]
foreach iterm $top_sinks {
  set x [lindex [inst_centre [$iterm getInst]] 0]
  set region 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr region
    }
  }
  dict lappend tap_sinks [lindex $tap_names $region] $iterm
}
set taps {}
set tap_sources {}
dict for {name sinks} $tap_sinks {
  set x 0.0
  foreach iterm $sinks {
    set x [expr {$x + [lindex [inst_centre [$iterm getInst]] 0]}]
  }
  set x [expr {$x / [llength $sinks]}]
  set source $hub_net
  set distance ""
  foreach net [lrange $trunk_nets 1 end] {
    set gap [expr {abs([lindex [inst_centre [net_driver_inst $net]] 0] - $x)}]
    if {$distance eq "" || $gap < $distance} {
      set source $net
      set distance $gap
    }
  }
  lassign [inst_centre [net_driver_inst $source]] source_x source_y
  set net [clock_buffer clk_tap_$name $delay_cell $source_x $source_y $source]
  foreach iterm $sinks {
    $iterm connect $net
  }
  dict set taps $name $net
  dict set tap_sources $name $source
  puts "cts: tap $name with [llength $sinks] sinks from [$source getName]"
}
detailed_placement

# Build the local trees of the taps and the gated trees behind them, and the APB and reference trees.
# Listing the nets keeps the builder off the trunk, and a gated net gets a tree only if listed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set tree_nets [lmap net [dict values $taps] {$net getName}]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach port {pclk ref_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
# Build with SLVT buffers, which keep the insertion short. LVT buffers here and in the delay chains, as
# the lanes' trees have, put the top's registers later against the lanes' at SS and earlier at FF, not
# nearer, and broke setup from tex_ready by 65 ps (run r28).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use [get_lib_cells $clock_buffers]
clock_tree_synthesis -clk_nets $tree_nets -max_skew 20 -sink_clustering_size 64 -sink_clustering_max_diameter 100 \
  -buf_list $clock_buffers -apply_ndr none
set_dont_use [get_lib_cells $clock_buffers]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
estimate_parasitics -placement

# Hang each SRAM on the nearest leaf of the centre tap that clocks registers alone, and give that leaf a
# BUFx12f driver. The SRAM's clock pin takes 25 fF, several times a leaf's registers together. With the
# tag SRAMs one row apart, the builder gave all four SRAMs' leaves BUFx4 drivers, and the registers on
# them read 68 to 73 ps of clock slew at TT, against the limit of 60 ps (run r39).
set sram_leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaves {}
foreach iterm [tree_sinks [dict get $taps centre] 0] {
  set net [$iterm getNet]
  set driver [net_driver_inst $net]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] $net
  }
}
foreach iterm $sram_pins {
  lassign [pin_centre $iterm] x y
  set nearest ""
  dict for {name net} $leaves {
    lassign [inst_centre [net_driver_inst $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm connect $nearest
  set driver [net_driver_inst $nearest]
  set was [[$driver getMaster] getName]
  if {[$driver getMaster] ne $sram_leaf_buffer && $was ne "BUFx16f_ASAP7_75t_SL"} {
    $driver swapMaster $sram_leaf_buffer
  }
  puts [format "cts: %s hung on %s, %.1f um away, driver %s from %s" [$iterm getName] [$nearest getName] $best \
    [[$driver getMaster] getName] $was]
}

# Group the sinks by the pin where their delay is set: a tap's driver for the registers of its tree,
# and the buffer of core_clk_out for that port, fed from the trunk's end.
[$forward_buffer findITerm A] connect $hub_net
set groups {}
dict for {name net} $taps {
  dict set groups tap_$name [list [[net_driver_inst $net] findITerm A] [tree_sinks $net 0] [dict get $tap_sources $name]]
}
dict set groups core_clk_out [list [$forward_buffer findITerm A] core_clk_out $hub_net]

proc group_arrival {sinks {side max}} {
  if {$sinks eq "core_clk_out"} {
    return [get_property [get_ports core_clk_out] arrival_${side}_rise]
  }
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_${side}_rise]}]
  }
  expr {$total / [llength $sinks]}
}

# The builder does not balance the trees behind the clock gates against the rest of a tap. A gate whose
# registers land more than 15 ps off the tap's ungated registers is taken off the tap and fed from the
# tap's trunk buffer through a chain of its own. Gates of 8 registers or fewer share a driver with up to
# seven neighbours, because their trees are alike.
set small_cluster 8
estimate_parasitics -placement
set gates_off 0
dict for {name net} $taps {
  set ungated [group_arrival [lindex [dict get $groups tap_$name] 1]]
  set small_pins {}
  foreach iterm [tree_sinks $net 0 1] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {abs([group_arrival $sinks] - $ungated) <= 15.0} {
      continue
    }
    $iterm disconnect
    incr gates_off
    if {[llength $sinks] <= 8} {
      lappend small_pins $iterm
    } else {
      dict set groups [$gate getName] [list $iterm $sinks [dict get $tap_sources $name]]
    }
  }
  # Feed the small gates in clusters of neighbours, each cluster from a driver and a group of its own. On
  # one driver for the whole tap, the west tap's 60 small gates spread their registers over 50 ps after
  # routing (run r22), because the gates far from the driver were clocked late.
  set small_pins [lsort -command {apply {{a b} {
    expr {[lindex [inst_centre [$a getInst]] 0] < [lindex [inst_centre [$b getInst]] 0] ? -1 : 1}
  }}} $small_pins]
  set clusters [expr {int(ceil([llength $small_pins] / double($small_cluster)))}]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set size [expr {int(ceil([llength $small_pins] / double($clusters)))}]
    set pins [lrange $small_pins [expr {$cluster * $size}] [expr {($cluster + 1) * $size - 1}]]
    if {![llength $pins]} {
      continue
    }
    set x 0.0
    set y 0.0
    set sinks {}
    foreach iterm $pins {
      lassign [inst_centre [$iterm getInst]] gate_x gate_y
      set x [expr {$x + $gate_x / [llength $pins]}]
      set y [expr {$y + $gate_y / [llength $pins]}]
      lappend sinks {*}[tree_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
    }
    set source [dict get $tap_sources $name]
    set gate_net [clock_buffer clk_gates_${name}_$cluster BUFx8_ASAP7_75t_SL $x $y $source]
    foreach iterm $pins {
      $iterm connect $gate_net
    }
    dict set groups gates_${name}_$cluster [list [[net_driver_inst $gate_net] findITerm A] $sinks $source]
  }
  if {[llength $small_pins]} {
    puts "cts: [llength $small_pins] small clock gates of tap $name on $clusters drivers"
  }
}
puts "cts: $gates_off clock gates fed apart from their taps"
detailed_placement

# Return the end of a group's chain of delay buffers from its source net. Each group has its own, so
# that moving one group leaves the others' delays alone. The chain stands at the trunk buffer that feeds
# it and its last buffer drives the wire to the group, so that the trunk carries short stubs only. With
# the chains at their groups, the trunk's long wires to them delayed the lane pins by 45 ps (run r23).
#
# Each delay buffer keeps 8 free sites on either side, its own width, so that the chains spread over
# three times the area. Packed, the 373 buffers at the trunk buffer over lane 1 filled about 12 x 7 um,
# and VSS dropped 1.55% there at sign-off, over the 1.5% of the top (run r42). Spread, the worst drop is
# 1.33%, at lane 1's feed (run r45).
set_placement_padding -masters $delay_cell -left 8 -right 8
set chains {}
set chain_count 0
proc chain_net {name source count near} {
  global chains delay_cell chain_count
  set key "$name $count"
  if {$count == 0} {
    return $source
  }
  if {![dict exists $chains $key]} {
    lassign $near x y
    set net $source
    for {set index 0} {$index < $count} {incr index} {
      set net [clock_buffer clk_delay_${chain_count}_$index $delay_cell $x $y $net]
    }
    incr chain_count
    dict set chains $key $net
  }
  dict get $chains $key
}

# Remove the delay buffers that no group uses any more.
proc remove_unused_chains {} {
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clk_delay_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set again 1
      }
    }
  }
}

# Set each group's chain to the count that brings its mean arrival nearest the target, and correct the
# count by measurement, because a group's pin loads the chain that it joins. A group moves only when it
# is more than 0.6 of a step off, so that groups on shared chains settle.
proc align_groups {} {
  global groups chain_lengths target step_delay chains lane_pins lane_insertion
  for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    set standing {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clk_delay_* [$inst getName]]} {
        dict set standing [$inst getName] 1
      }
    }
    dict for {name group} $groups {
      lassign $group entry sinks source
      if {![dict exists $chain_lengths $name]} {
        dict set chain_lengths $name 0
      }
      set count [dict get $chain_lengths $name]
      if {[$entry getNet] eq "NULL"} {
        $entry connect $source
        dict set chain_lengths $name 0
        incr changed
        continue
      }
      set error [expr {[group_arrival $sinks] - $target}]
      set new [expr {max(0, $count - round($error / $step_delay))}]
      if {$new != $count && abs($error) > 0.6 * $step_delay} {
        $entry disconnect
        $entry connect [chain_net $name $source $new [inst_centre [net_driver_inst $source]]]
        dict set chain_lengths $name $new
        incr changed
      }
    }
    set chains {}
    remove_unused_chains
    # Hold the delay buffers that stand from the round before, so that only new ones are placed. With
    # their padding, the new ones otherwise pushed the standing ones about, and the groups' arrivals
    # moved from round to round without settling (run r43).
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    set arrivals [lane_pin_arrivals $lane_pins]
    set target [expr {([tcl::mathfunc::max {*}[dict values $arrivals]] + [tcl::mathfunc::min {*}[dict values $arrivals]]) / 2 + $lane_insertion}]
    puts [format "cts: round %d changed %d delay chains, register target %.1f ps" $round $changed $target]
    if {!$changed} {
      break
    }
  }
}
set chain_lengths {}
set step_delay 15.0
align_groups

# Where a group is late even without delays, delay the four branches together and align again.
set late 0.0
dict for {name group} $groups {
  lassign $group entry sinks source
  if {[dict get $chain_lengths $name] == 0} {
    set late [expr {max($late, [group_arrival $sinks] - $target)}]
  }
}
if {$late > $step_delay / 2} {
  set count [expr {int(ceil($late / $step_delay))}]
  set net $hub_net
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer clk_delay_branches_$index $delay_cell $centre_x $band_y $net]
  }
  foreach head $branch_heads {
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
  }
  detailed_placement
  set before $lane_pin
  set arrivals [lane_pin_arrivals $lane_pins]
  set lane_pin [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] / 2 + [tcl::mathfunc::min {*}[dict values $arrivals]] / 2}]
  set target [expr {$target + $lane_pin - $before}]
  puts [format "cts: %d delays before the branches, lane pins at %.1f ps, register target %.1f ps" $count $lane_pin $target]
  align_groups
}

# Align the groups again, and balance the branches again, on global routes. Against the routed layout,
# placement estimates read the tap and gate trees up to 40 ps early and the delay chains and branches up
# to 30 ps late, so that the groups' routed means spread over 70 ps (run r24), and they put the four lane
# pins within 2 ps of each other where lane 3's was 12 ps early once routed (run r25).
#
# The kit's layer values read the clock wires slower than extraction does, the long wires of the
# branches most: on run r31's tree, global routes read the lane pins 52 to 63 ps late and the groups
# 36 ps late (12 to 53), so that the top's registers came out 20 ps after the lanes' (run r25). With the
# resistance of M2 to M7 at 0.7 and their capacitance at 0.9 of those values, the two read alike, and the
# outer lanes' pins, whose branches are long wires, about as late against the inner ones' as extraction
# reads them. The kit's values are restored after. Aligned on the kit's values with 20 ps taken off the
# target instead, the top's registers met the lanes' but tex_ready took hold buffers in the routing stage
# that broke its setup by 39 ps (run r26).
proc scale_layer_rc {resistance capacitance} {
  set handle [open $::platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set found 0
  foreach {match layer r c} [regexp -all -inline {set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$r * $resistance}] -capacitance [expr {$c * $capacitance}]
    incr found
  }
  if {$found != 6} {
    error "cts: found the values of $found of the layers M2 to M7 in the kit's RC settings"
  }
}
scale_layer_rc 0.7 0.9
global_route -congestion_iterations 50
set ::estimate_source global_routing
global_route -start_incremental
balance_branches $lane_pins
set arrivals [lane_pin_arrivals $lane_pins]
dict for {lane arrival} $arrivals {
  puts [format "cts: %s clock pin at %.1f ps on global routes" $lane $arrival]
}
set target [expr {([tcl::mathfunc::max {*}[dict values $arrivals]] + [tcl::mathfunc::min {*}[dict values $arrivals]]) / 2 + $lane_insertion}]
puts [format "cts: on global routes, register target %.1f ps" $target]
align_groups

set used 0
foreach inst [$block getInsts] {
  if {[string match clk_delay_* [$inst getName]]} {
    incr used
  }
}
puts "cts: $used delay buffers"

# Report each group's arrival at both corners, against the lanes' registers.
set lane_view_fast [lsearch -inline [split $::env(FAST_LIB_FILES)] *txd_lane_ff.lib]
set lane_slew_fast [get_property [get_pins [[lindex $lane_pins 0] getName]] slew_min_rise]
set lane_pin_fast [tcl::mathfunc::max {*}[lmap iterm $lane_pins {get_property [get_pins [$iterm getName]] arrival_min_rise}]]
set target_fast [expr {$lane_pin_fast + ([clock_tree_path $lane_view_fast min $lane_slew_fast] + \
  [clock_tree_path $lane_view_fast max $lane_slew_fast]) / 2}]
puts [format "cts: register target %.1f ps at the slow corner, %.1f ps at the fast corner" $target $target_fast]
dict for {name group} $groups {
  lassign $group entry sinks
  set slow [group_arrival $sinks max]
  set fast [group_arrival $sinks min]
  set chain [expr {[dict exists $chain_lengths $name] ? [dict get $chain_lengths $name] : "-"}]
  puts [format "cts: %-40s %2s delays, slow %6.1f ps (%+5.1f), fast %6.1f ps (%+5.1f)" $name $chain \
    $slow [expr {$slow - $target}] $fast [expr {$fast - $target_fast}]]
}

global_route -end_incremental
scale_layer_rc 1.0 1.0
set ::estimate_source placement
estimate_parasitics -placement

# Stitch the chains again in the order of the tree's leaves, before hold repair.
source [file dirname [info script]]/scan_chains.tcl
restitch_by_leaf core_clk {16 17 18 19}
restitch_by_leaf pclk {20}
restitch_by_leaf ref_clk {21}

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
# Placement estimates read the lanes' clock pins 15 to 30 ps later than extraction does (run r24), so they
# read the hold of paths into the lanes' functional inputs that much worse: at the 2 ps margin, hold repair
# put a buffer on tex_ready[0] and [3] that took 20 ps from their setup at SS (run r32). Those paths are
# repaired to 15 ps less here, and again on global routes in the routing stage.
set lane_inputs {}
foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"] {
  if {![regexp {^(clk|scan_)} [get_property $pin lib_pin_name]]} {
    lappend lane_inputs $pin
  }
}
set_path_margin -hold -to $lane_inputs -15

# Leave tex_ready's hold to the ECO stage, which repairs it on extracted wires. Its setup is the tightest
# of any lane input, and with the spare groups the hold buffers that these estimates called for took the
# flat margin at its max side to -3.3 ps against the 15 ps asked, while its min side kept 27.2 ps against
# the 10 ps asked (run r67).
set_path_margin -hold -to [get_pins u_lane*/tex_ready] -60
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
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
dict for {lane arrival} [lane_pin_arrivals $lane_pins] {
  puts [format "cts: %s clock pin at %.1f ps after repair" $lane $arrival]
}

write_db $results/cts.odb
write_def $results/cts.def
