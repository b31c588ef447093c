# Shared top power grid

# supplies
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND VDD_PLL POWER} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {.*} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# Draw rails under the top's rows and M5 and M6 straps in its own regions. The lanes' and the PLL's
# obstructions cut them, so none runs over either. M7 straps cross the lanes to reach their M6 pins, and
# M8 and M9 form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# Offset the M7 straps so that none comes near the pair on a lane's centre column below.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 8.0 -nets {VDD VSS}

# Add a VDD and VSS pair of M7 straps astride each lane's centre column. The drop analysis feeds a whole
# lane (58.6 mW) at the centre of its M6 supply pins, on each of them. Without a strap there the M6 pins
# between that column and the nearest M7 strap carried the lane's current, and the drop reached 8.2% (run
# r14). The straps are 0.6 um wide, under the deck's 0.64 um limit for M7 (0.8 um broke it in run r17).
set pair_width 0.6
set pair_spacing 0.1
foreach lane [macros_of txd_lane] {
  set pins [[$lane findITerm VDD] getBBox]
  set column [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
  add_pdn_stripe -grid top -layer M7 -width $pair_width -spacing $pair_spacing -pitch 20.0 -number_of_straps 1 \
    -offset [expr {$column - ($pair_width + $pair_spacing) / 2.0}] -nets {VDD VSS}
}

# Draw M8 and M9 as dense as the deck allows (2 um at most, 1 um apart), because the top metals here are
# as resistive as M7. With 1.6 um straps every 20 um on M8 and 50 um on M9 the drop was 8.2% (run r14).
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the cuts above M6 apart, because pdngen's default via arrays break the kit's cut spacing there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 supply pins to the M7 straps that cross them.
define_pdn_grid -name lanes -macro -cells txd_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply rails to the M5 straps that cross them.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x34} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

# Feed the PLL's M7 pins from its own M8 and M9 straps over it.
define_pdn_grid -name pll -macro -cells txd_pll -voltage_domains CORE
# Put the PLL's M8 straps on the core's M8 tracks, so that its VSS straps line up with the core's and can be
# joined to them across the halo.
set pll_y0 [expr {[[[lindex [macros_of txd_pll] 0] getBBox] yMin] / double($dbu)}]
set pll_vdd_centre [expr {ceil(($pll_y0 + 1.0 - 1.0) / 6.0) * 6.0 + 1.0}]
add_pdn_stripe -grid pll -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset [expr {$pll_vdd_centre - $pll_y0}] \
  -nets {VDD_PLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -pitch 11.0 -offset 3.0 -nets {VDD_PLL}
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# Keep M2 to M4 out of a thin strip along each lane's link pins, so that each wire leaves its pin on M5 and
# turns at a height of its own. Turning right at the edge put the pins' M4 pads end to end. Blocking M6 too
# raised the router's violations from 171 to 268, so M6 stays open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear_margin [expr {round(1.0 * $dbu)}]
set strap_gap [expr {round(0.1 * $dbu)}]
set crowded 0
foreach lane [macros_of txd_lane] {
  set lane_top [[$lane getBBox] yMax]
  set pin_boxes {}
  foreach iterm [$lane getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] yMax] == $lane_top} {
      lappend pin_boxes [list [[$iterm getBBox] xMin] [[$iterm getBBox] xMax] [[$iterm getMTerm] getName]]
    }
  }
  set pin_boxes [lsort -integer -index 0 $pin_boxes]
  set spans {}
  foreach box $pin_boxes {
    set x [lindex $box 0]
    if {[llength $spans] && $x - [lindex $spans end 1] < 3 * $dbu} {
      lset spans end 1 $x
    } else {
      lappend spans [list $x $x]
    }
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 - $x0 < 5 * $dbu} {
      continue
    }
    set x0 [expr {$x0 - $clear_margin}]
    set x1 [expr {$x1 + $clear_margin}]

    # End the strip at the first row above the lane, because the pins of cells in that row must stay
    # reachable on M2 and M3.
    set strip_top [expr {$lane_top + round(0.35 * $dbu)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $lane_top && [$box yMin] < $strip_top} {
        set strip_top [$box yMin]
      }
    }
    foreach layer_name {M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x0 $lane_top $x1 $strip_top
    }
  }

  # Stop on an M5 strap of the band within 0.1 um of a link, reset or scan pin. The lane sets those pins
  # between the straps at every lane position, and a strap there would leave the pin's wire no way up.
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire yMin] < $lane_top} {
          continue
        }
        foreach box $pin_boxes {
          lassign $box pin_x0 pin_x1 pin_name
          if {[regexp {^(link_|rst_n|scan_)} $pin_name] && [$wire xMin] < $pin_x1 + $strap_gap && [$wire xMax] > $pin_x0 - $strap_gap} {
            puts "pdn: $net_name M5 strap at [expr {[$wire xMin] / double($dbu)}] um is within 0.1 um of [$lane getName]/$pin_name"
            incr crowded
          }
        }
      }
    }
  }
}
if {$crowded} {
  error "pdn: $crowded M5 straps stand within 0.1 um of the lanes' link, reset or scan pins"
}

# Model the bumps as M9 pins on the straps, 16 um long. Four rows stand 18.5 um apart, within the reach of
# the M9 straps, and VDD and VSS alternate every 25 um along each row, shifted by one bump from row to row,
# so each rail's bumps are 50 um apart along a row. With two rows 50 um apart the drop was a third higher,
# and a fifth row gained nothing.
# VDD_PLL has exactly two, one on each of its straps over the PLL.
set bump_length 16.0
set bump_rows {19.0 37.5 56.0 74.5}
proc m9_straps {net_name} {
  set pieces {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend pieces [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # Join the pieces that the grid's vias split a strap into.
  set straps {}
  foreach piece [lsort -integer -index 1 [lsort -integer -index 0 $pieces]] {
    lassign $piece x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $straps]} {incr index} {
      lassign [lindex $straps $index] sx0 sy0 sx1 sy1
      if {$sx0 == $x0 && $sx1 == $x1 && $y0 <= $sy1 && $y1 >= $sy0} {
        lset straps $index [list $sx0 [expr {min($sy0, $y0)}] $sx1 [expr {max($sy1, $y1)}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend straps $piece
    }
  }
  return $straps
}
proc add_bump {net_name strap centre_y} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set half [expr {round($::bump_length * [$block getDbUnitsPerMicron] / 2.0)}]
  lassign $strap x0 y0 x1 y1
  set bump_y0 [expr {max($y0, $centre_y - $half)}]
  set bump_y1 [expr {min($y1, $centre_y + $half)}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] $x0 $bump_y0 $x1 $bump_y1
  $pin setPlacementStatus FIRM
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Drop the edge pins that pdngen gives a grid without pins, so that the bumps alone feed it.
foreach net_name {VDD VSS VDD_PLL} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Put a column of bumps on each lane's centre column, where the lane draws its current, and every 25 um
# from there across the lane. Fill the slots and channels between with columns at least 25 um apart.
# Along each column the rails alternate from row to row, and from column to column.
set bump_pitch 25.0
set die_x1 [expr {[[[ord::get_db_block] getDieArea] xMax] / double($dbu)}]
set columns {}
foreach lane [macros_of txd_lane] {
  set pins [[$lane findITerm VDD] getBBox]
  set centre [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
  for {set step -3} {$step <= 3} {incr step} {
    lappend columns [expr {$centre + $step * $bump_pitch}]
  }
}
set columns [lsort -real $columns]
set filled {}
set previous [expr {-$bump_pitch / 2.0}]
foreach column [concat $columns [expr {$die_x1 + $bump_pitch / 2.0}]] {
  set gap [expr {$column - $previous}]
  set extra [expr {int(floor($gap / $bump_pitch)) - 1}]
  for {set index 1} {$index <= $extra} {incr index} {
    lappend filled [expr {$previous + $index * $gap / ($extra + 1)}]
  }
  if {$column < $die_x1} {
    lappend filled $column
  }
  set previous $column
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set counts [dict create VDD 0 VSS 0]
foreach column $filled column_index [lsearch -all $filled *] {
  foreach row $bump_rows row_index [lsearch -all $bump_rows *] {
    set net_name [expr {($column_index + $row_index) % 2 ? "VSS" : "VDD"}]
    set centre_y [expr {round($row * $dbu)}]
    set best {}
    set best_distance 1e9
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$centre_y - $bump_length * $dbu / 2 < $y0 || $centre_y + $bump_length * $dbu / 2 > $y1} {
        continue
      }
      set distance [expr {abs(($x0 + $x1) / 2.0 / $dbu - $column)}]
      if {$distance < $best_distance} {
        set best $strap
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance < 6.0} {
      add_bump $net_name $best $centre_y
      dict incr counts $net_name
    }
  }
}
puts "pdn: bumps $counts in [llength $filled] columns"
set pll_straps [m9_straps VDD_PLL]
if {[llength $pll_straps] != 2} {
  error "pdn: VDD_PLL has [llength $pll_straps] M9 straps, expected 2 for its two bumps"
}
foreach strap $pll_straps {
  lassign $strap x0 y0 x1 y1
  add_bump VDD_PLL $strap [expr {($y0 + $y1) / 2}]
}
puts "pdn: 2 bumps on VDD_PLL"

# Bridge the halo between the PLL's VSS straps on M8 and the core's on the same track, because the grid cuts
# the core's straps round the PLL and leaves its ground an island.
set pll_box [[lindex [macros_of txd_pll] 0] getBBox]
set island {}
set core_pieces {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
      continue
    }
    if {[$wire xMin] >= [$pll_box xMin] && [$wire xMax] <= [$pll_box xMax]} {
      lappend island [list $swire [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    } else {
      lappend core_pieces [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set bridges 0
foreach strap $island {
  lassign $strap swire x0 y0 x1 y1
  set west_end -1
  set east_end -1
  foreach piece $core_pieces {
    lassign $piece px0 py0 px1 py1
    if {$py0 != $y0 || $py1 != $y1} {
      continue
    }
    if {$px1 <= $x0 && $px1 > $west_end} {
      set west_end $px1
    }
    if {$px0 >= $x1 && ($east_end < 0 || $px0 < $east_end)} {
      set east_end $px0
    }
  }
  if {$west_end >= 0} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $west_end $y0 $x0 $y1 STRIPE
    incr bridges
  }
  if {$east_end >= 0} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $x1 $y0 $east_end $y1 STRIPE
    incr bridges
  }
}
if {!$bridges} {
  error "pdn: no core VSS strap on M8 lines up with the PLL's [llength $island] VSS straps"
}
puts "pdn: $bridges bridges from the PLL's VSS straps to the core's"
