# Lane floorplan check

# Hold utilization to 53% within 1.5 points, which the change of a few hundred cells moves.
set utilization_target 53.0
set utilization_tolerance 1.5
set halo 2.0
set channel_least 18.0
set channel_most 24.0
set edge_tolerance 0.27
set top_layer 6
set scan_chains 4

# count the failures
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "pass $text"
}

# read the placed lane
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LANE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  expr {$value / $dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
puts "check: die $die_x1 x $die_y1 um, core $core_box"

# Sum the area of a union of boxes by cutting the plane at every box edge.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# sort the instances
set srams {}
set regfiles {}
set cell_area 0.0
set cells 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    fakeram7_64x256 { lappend srams $inst }
    fakeregfile_64x64 { lappend regfiles $inst }
    default {
      if {[$master isBlock]} {
        fail "unexpected macro [$inst getName] of [$master getName]"
      } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
        if {[string match spare_* [$inst getName]]} {
          set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
          incr spares
        }
        if {![$inst isPlaced]} {
          fail "cell [$inst getName] is not placed"
        }
      }
    }
  }
}
if {[llength $srams] != 4 || [llength $regfiles] != 2} {
  fail "found [llength $srams] fakeram7_64x256 and [llength $regfiles] fakeregfile_64x64, expected 4 and 2"
}

# Measure utilization as standard-cell area, taps, buffers and spare groups included, over the core less
# the macros and their halos.
set keepouts {}
foreach inst [concat $srams $regfiles] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max([um [$box xMin]] - $halo, $core_x0)}] [expr {max([um [$box yMin]] - $halo, $core_y0)}] \
    [expr {min([um [$box xMax]] + $halo, $core_x1)}] [expr {min([um [$box yMax]] + $halo, $core_y1)}]]
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $keepouts]}]
set utilization [expr {100.0 * $cell_area / $free}]
set text [format "utilization %.1f%% (%d cells, %.0f um2 over %.0f um2), target %.1f%% +- %.1f" \
  $utilization $cells $cell_area $free $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail $text
} else {
  pass $text
}
puts [format "check: spare groups %d cells, %.1f um2, %.2f points of utilization" $spares $spare_area \
  [expr {100.0 * $spare_area / $free}]]

# Hold every macro inside the core, on the manufacturing grid, unrotated, fixed and apart from the others.
set before $failures
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros [concat $srams $regfiles]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % int($grid) || [$box yMin] % int($grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Hold the SRAMs to one row on the south edge, as two pairs whose pin edges face a channel.
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set orients [lmap inst $srams {$inst getOrient}]
if {$orients ne {MY R0 MY R0}} {
  fail "SRAM orientations from west to east are $orients, expected MY R0 MY R0"
}
foreach inst $srams {
  if {abs([um [[$inst getBBox] yMin]] - $core_y0) > $edge_tolerance} {
    fail "SRAM [$inst getName] is not on the south edge of the core"
  }
}
set channels {}
foreach {west east} $srams {
  set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend channels [list [um [[$west getBBox] xMax]] [um [[$east getBBox] xMin]]]
  if {$width < $channel_least || $width > $channel_most} {
    fail [format "channel between %s and %s is %.2f um, expected %.0f to %.0f" [$west getName] [$east getName] $width $channel_least $channel_most]
  } else {
    pass [format "SRAM channel %.2f um wide" $width]
  }
}

# Hold the register files to the north edge, in the east half.
foreach inst $regfiles {
  set box [$inst getBBox]
  if {abs([um [$box yMax]] - $core_y1) > $edge_tolerance} {
    fail "register file [$inst getName] is not on the north edge of the core"
  }
  if {[um [$box xMin]] < $die_x1 / 2.0} {
    fail "register file [$inst getName] is not in the east half"
  }
}
if {$failures == $before} {
  pass "macro positions and orientations"
}

# Hold each port to its edge, on M4 to M6.
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [pin_box $bterm]
  if {![llength $boxes]} {
    fail "port $name has no pin"
    incr pin_faults
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side other
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  if {$layer ni {M4 M5 M6}} {
    fail "port $name is on $layer"
    incr pin_faults
  }
  if {[string match tex_* $name]} {
    set inside 0
    foreach span $channels {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {$side ne "south" || !$inside} {
      fail "port $name is not on the south edge within an SRAM channel (x $x, $side)"
      incr pin_faults
    }
  } elseif {$side ne "north"} {
    fail "port $name is on the $side edge, expected north"
    incr pin_faults
  } elseif {$name eq "clk" && abs($x - $die_x1 / 2.0) > 1.0} {
    fail "clk is at x $x, not at the middle of the north edge"
    incr pin_faults
  } elseif {[string match link_* $name] && $x < $die_x1 / 2.0} {
    fail "link port $name is in the west half"
    incr pin_faults
  }
}
if {!$pin_faults} {
  pass "every port on its edge and layer"
}

# Keep every shape of the lane on M1 to M6.
proc layer_number {layer} {
  if {[regexp {^M(\d+)$} [$layer getName] -> number]} {
    return $number
  }
  return 0
}
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number $layer] > $top_layer} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    foreach shape [odb::dbWire_getShapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [layer_number $layer] > $top_layer} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach box [pin_box $bterm] {
    if {[layer_number [$box getTechLayer]] > $top_layer} {
      lappend high "[$bterm getName] [[$box getTechLayer] getName]"
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] shapes above M$top_layer, such as [lindex $high 0]"
} else {
  pass "all shapes on M1 to M$top_layer"
}

# Hold the flow's routing layers to M6 too, since the database has no routes yet.
set settings 0
foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow lane *.tcl]] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      incr settings
      foreach range [regexp -all -inline {M\d+-M\d+} $line] {
        regexp {M(\d+)-M(\d+)} $range -> low high_layer
        if {$high_layer > $top_layer} {
          fail "[file tail $script] routes up to M$high_layer"
        }
      }
    }
  }
  close $file
}
if {!$settings} {
  fail "no set_routing_layers found in the lane flow"
} else {
  pass "the lane flow routes on M$top_layer at most ($settings settings)"
}

# Put the supply pins on M6, where the top's M7 straps land.
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL" && $bterm ne ""} {
    set layers [lsort -unique [lmap box [pin_box $bterm] {[$box getTechLayer] getName}]]
  }
  if {$layers ne "M$top_layer"} {
    fail "supply pins of $supply are on {$layers}, expected M$top_layer"
  } else {
    pass "supply pins of $supply on M$top_layer"
  }
}

# Follow each chain from scan_in to scan_out through SI and QN, passing the buffers and inverter pairs that
# repair puts on the way.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "register [$inst getName] ($master) is not a rising-edge scan flop"
  }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $net ne ""} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        set inst [$load getInst]
        if {![dict exists $flops [$inst getName]]} {
          continue
        }
        if {[dict get $flops [$inst getName]]} {
          fail "flop [$inst getName] is on a chain twice"
          set next "NULL"
          break
        }
        dict set flops [$inst getName] 1
        incr length
        set next [[$inst findITerm QN] getNet]
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] (after $length flops)"
  }
  lappend lengths $length
}
set missing [lsearch -all -inline -exact [dict values $flops] 0]
if {[llength $missing]} {
  fail "[llength $missing] of [dict size $flops] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: $lengths"
}
if {![llength $missing] && [llength $lengths] == $scan_chains} {
  pass "$scan_chains chains of $lengths flops hold all [dict size $flops] scan flops"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
