# Shared top clock trunk and branches

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx4f_ASAP7_75t_SL
set trunk_step 100.0

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place one buffer at a point, driven from a net, and return its output net.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the latest rising arrival at a pin, in ps.
proc rise_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    error "cts: no clock arrival at $pin_name"
  }
  return $value
}

# Return the clock pins of the registers and macros at the ends of a net, through buffers and
# clock gates.
proc tree_sinks {net {through_gates 1} {gate_pins 0}} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          if {$gate_pins} {
            lappend found $iterm
          } elseif {$through_gates} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } else {
          lappend found $iterm
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Return a block view's shortest or longest clock tree path from its clk pin, in ps, for a rising
# clock of the given slew.
proc clock_tree_path {file kind slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {match name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name $index
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text clk_pin] ||
      ![regexp -start [lindex $clk_pin 1] -indices [format {timing_type\s*:\s*%s_clock_tree_path} $kind] $text arc] ||
      ![regexp -start [lindex $arc 1] {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> table values] ||
      ![dict exists $templates $table]} {
    error "cts: no $kind clock tree path for clk in $file"
  }
  set index [split [string map {" " ""} [dict get $templates $table]] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# find the band and the centre slot
set lanes [macros_of txd_lane]
set lane_top 0
set lane_boxes {}
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_top [expr {max($lane_top, [$box yMax])}]
  lappend lane_boxes [list [$box xMin] [$box xMax]]
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
set band_y [microns [expr {($lane_top + [[$block getDieArea] yMax]) / 2}]]
set centre_x [microns [expr {([lindex $lane_boxes 1 1] + [lindex $lane_boxes 2 0]) / 2}]]
puts [format "cts: band at y %.2f um, centre at x %.2f um" $band_y $centre_x]

# Take every load off the PLL net.
set pll [lindex [macros_of txd_pll] 0]
set pll_output [$pll findITerm CLK_OUT]
set root_net [$pll_output getNet]
set lane_pins {}
set sram_pins {}
set top_sinks {}
set forward_buffer ""
foreach iterm [$root_net getITerms] {
  if {$iterm eq $pll_output} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "txd_lane"} {
    lappend lane_pins $iterm
  } elseif {[string match fakeram* $master]} {
    lappend sram_pins $iterm
  } elseif {[regexp {^BUF} $master] && [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    set forward_buffer $inst
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
if {[llength $lane_pins] != 4 || $forward_buffer eq ""} {
  error "cts: expected 4 lane clock pins and the buffer of core_clk_out on the PLL net"
}
puts "cts: [llength $top_sinks] top sinks and [llength $sram_pins] SRAM clock pins taken off [$root_net getName]"

# Run the trunk from the PLL pin north to the band and along it to the centre, a strong buffer at about
# every 100 um. The first buffer stands just outside the keep-out.
lassign [pin_centre $pll_output] pll_x pll_y
set start_x [expr {[microns [[$pll getBBox] xMax]] + 5.0}]
set stages [expr {int(ceil(($centre_x - $start_x + $band_y - $pll_y) / $trunk_step))}]
set net [clock_buffer clk_trunk_0 $trunk_cell $start_x $pll_y $root_net]
set trunk_nets [list $root_net $net]
set step_x [expr {($centre_x - $start_x) / $stages}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set net [clock_buffer clk_trunk_$stage $trunk_cell [expr {$start_x + $stage * $step_x}] $band_y $net]
  lappend trunk_nets $net
}
set hub_net $net
puts "cts: trunk of [expr {$stages + 1}] buffers to the centre"

# Give the four branches the same number of stages, spaced evenly along the band from the centre to
# the point above each lane's clock pin.
set branch_length 0.0
foreach iterm $lane_pins {
  lassign [pin_centre $iterm] x y
  set branch_length [expr {max($branch_length, abs($x - $centre_x) + $band_y - $y)}]
}
set branch_stages [expr {max(1, round($branch_length / $trunk_step)) + 1}]
set branch_heads {}
set branch_nets {}
set branch_cells {}
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $lane_pins] {
  set lane [[$iterm getInst] getName]
  lassign [pin_centre $iterm] x y
  set net $hub_net
  set step [expr {($x - $centre_x) / ($branch_stages - 1)}]
  for {set stage 0} {$stage < $branch_stages} {incr stage} {
    set net [clock_buffer clk_${lane}_$stage $trunk_cell [expr {$centre_x + $stage * $step}] $band_y $net]
    lappend branch_nets $net
    dict lappend branch_cells $lane [net_driver_inst $net]
    if {$stage == 0} {
      lappend branch_heads [net_driver_inst $net]
    }
  }
  $iterm connect $net
}
puts "cts: four branches of $branch_stages buffers each"

# Give trunk and branches double spacing, so that their long runs along the band couple less. They keep
# the minimum width: the kit has no legal M4 to M7 width between the minimum and five times it, so the
# router drew a double-width rule at the minimum width anyway, while the estimates here priced the wires
# wide and put the lane pins 40 to 50 ps early against the routed layout (runs r21 and r22).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the trunk and branches, and keep them where they are.
detailed_placement
foreach net [concat $trunk_nets $branch_nets] {
  set inst [net_driver_inst $net]
  if {$inst ne "" && $inst ne $pll} {
    $inst setPlacementStatus FIRM
  }
}

# Estimate the wires from placement, or from global routes once the tree stage routes them. In the
# second case the router is in incremental mode between two estimates, so that every edit is routed.
set ::estimate_source placement
proc update_estimates {} {
  if {$::estimate_source eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc lane_pin_arrivals {lane_pins} {
  update_estimates
  set arrivals {}
  foreach iterm $lane_pins {
    dict set arrivals [[$iterm getInst] getName] [rise_arrival [$iterm getName]]
  }
  return $arrivals
}

# Put one more strong buffer at the head of a branch, at the centre.
set branch_head_count 0
proc add_branch_head {lane index} {
  global branch_cells branch_nets hub_net centre_x band_y trunk_cell branch_head_count
  set head [lindex [dict get $branch_cells $lane] 0]
  set net [clock_buffer clk_${lane}_head$branch_head_count $trunk_cell $centre_x $band_y $hub_net]
  incr branch_head_count
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  assign_ndr -ndr clock_trunk -net [$net getName]
  dict set branch_cells $lane [linsert [dict get $branch_cells $lane] 0 [net_driver_inst $net]]
  lappend branch_nets $net
}

proc remove_branch_head {lane} {
  global branch_cells branch_nets hub_net
  set cells [dict get $branch_cells $lane]
  set head [lindex $cells 0]
  set net [[$head findITerm Y] getNet]
  [[lindex $cells 1] findITerm A] disconnect
  [[lindex $cells 1] findITerm A] connect $hub_net
  odb::dbInst_destroy $head
  set branch_nets [lsearch -all -inline -not -exact $branch_nets $net]
  odb::dbNet_destroy $net
  dict set branch_cells $lane [lrange $cells 1 end]
}

# Delay the shorter branches until their lane pins are clocked with the longest branch's: strong buffers
# at the head while one more does not overshoot, then weaker buffers from the lane end. The lanes are the
# same block, so equal pins give equal registers.
set_propagated_clock [all_clocks]
proc balance_branches {lane_pins} {
  global branch_cells
  set weaker {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}
  set arrivals [lane_pin_arrivals $lane_pins]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {lane cells} $branch_cells {
    for {set index 0} {[dict get $arrivals $lane] < $latest - 2.0} {incr index} {
      set before [dict get $arrivals $lane]
      add_branch_head $lane $index
      detailed_placement
      set arrivals [lane_pin_arrivals $lane_pins]
      if {[dict get $arrivals $lane] > $latest + 2.0} {
        remove_branch_head $lane
        set arrivals [lane_pin_arrivals $lane_pins]
        break
      }
    }
    set cells [lreverse [dict get $branch_cells $lane]]
    set stage 0
    set tries 0
    while {[dict get $arrivals $lane] < $latest - 2.0 && $tries < 4 * [llength $cells]} {
      incr tries
      set cell [lindex $cells $stage]
      set stage [expr {($stage + 1) % [llength $cells]}]
      set size [lsearch $weaker [regsub {_ASAP7_75t_.*} [[$cell getMaster] getName] {}]]
      if {$size < 0 || $size + 1 >= [llength $weaker]} {
        continue
      }
      set before [dict get $arrivals $lane]
      set master [$cell getMaster]
      $cell swapMaster [[ord::get_db] findMaster [lindex $weaker [expr {$size + 1}]]_ASAP7_75t_SL]
      set arrivals [lane_pin_arrivals $lane_pins]
      if {[dict get $arrivals $lane] - $latest > $latest - $before} {
        $cell swapMaster $master
        set arrivals [lane_pin_arrivals $lane_pins]
        break
      }
    }
  }
}
balance_branches $lane_pins
detailed_placement
foreach cells [dict values $branch_cells] {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}
set arrivals [lane_pin_arrivals $lane_pins]
dict for {lane arrival} $arrivals {
  puts [format "cts: %s clock pin at %.1f ps through %d buffers" $lane $arrival [llength [dict get $branch_cells $lane]]]
}
set branch_heads [lmap cells [dict values $branch_cells] {lindex $cells 0}]
puts "cts: [llength [concat $trunk_nets $branch_nets]] trunk and branch nets with double spacing"
