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
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 20.0 -offset 5.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50.0 -offset 12.5 -nets {VDD VSS}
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
add_pdn_stripe -grid pll -layer M8 -width 1.6 -pitch 7.0 -offset 2.0 -nets {VDD_PLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -pitch 11.0 -offset 3.0 -nets {VDD_PLL}
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# Clear the M5 straps and their via stacks from the band over each lane's link pins. The pins stand about
# 0.12 um apart along the lane's north edge, and the stacks beside them left the router no way in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set clear_margin [expr {round(1.0 * $dbu)}]
set removed 0
foreach lane [macros_of txd_lane] {
  set lane_top [[$lane getBBox] yMax]
  set pin_xs {}
  foreach iterm [$lane getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] yMax] == $lane_top} {
      lappend pin_xs [[$iterm getBBox] xMin]
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  set spans {}
  foreach x $pin_xs {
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

    # Keep M2 to M4 out of a thin strip along the pins, so that each wire leaves its pin on M5 and turns
    # at a height of its own. Turning right at the edge put the pins' M4 pads end to end. Blocking M6 too
    # raised the router's violations from 171 to 268, so M6 stays open.
    foreach layer_name {M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        $x0 $lane_top $x1 [expr {$lane_top + round(0.35 * $dbu)}]
    }
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMin] < $lane_top || [$wire yMax] > $die_top} {
            continue
          }
          if {[$wire isVia]} {
            set via [$wire getTechVia]
            set top_layer [expr {$via eq "NULL" ? [[$wire getBlockVia] getTopLayer] : [$via getTopLayer]}]
            set drop [expr {[$top_layer getName] in {M3 M4 M5}}]
          } else {
            set drop [expr {[[$wire getTechLayer] getName] eq "M5"}]
          }
          if {$drop} {
            odb::dbSBox_destroy $wire
            incr removed
          }
        }
      }
    }
  }
}
puts "pdn: $removed strap and via shapes cleared over the lanes' link pins"

# Model the bumps as M9 pins on the straps, 16 um long. VDD and VSS bumps stand in rows 50 um apart, one on
# every M9 strap, so each rail's bumps are 50 um apart both ways. VDD_PLL has exactly two, one on each of
# its straps over the PLL.
set bump_length 16.0
set bump_rows {25.3 75.9}
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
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

foreach net_name {VDD VSS} {
  set count 0
  foreach strap [m9_straps $net_name] {
    lassign $strap x0 y0 x1 y1
    foreach row $bump_rows {
      set centre_y [expr {round($row * $dbu)}]
      if {$centre_y - $bump_length * $dbu / 2 >= $y0 && $centre_y + $bump_length * $dbu / 2 <= $y1} {
        add_bump $net_name $strap $centre_y
        incr count
      }
    }
  }
  puts "pdn: $count bumps on $net_name"
}
set pll_straps [m9_straps VDD_PLL]
if {[llength $pll_straps] != 2} {
  error "pdn: VDD_PLL has [llength $pll_straps] M9 straps, expected 2 for its two bumps"
}
foreach strap $pll_straps {
  lassign $strap x0 y0 x1 y1
  add_bump VDD_PLL $strap [expr {($y0 + $y1) / 2}]
}
puts "pdn: 2 bumps on VDD_PLL"
