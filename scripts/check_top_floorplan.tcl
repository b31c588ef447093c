# Top floorplan check

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc microns {dbu value} {
  expr {$value / double($dbu)}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc layer_number {name} {
  if {[regexp {^M([0-9])$} $name -> number]} {
    return $number
  }
  return 0
}

proc check_floorplan {} {
  foreach lef $::env(TOP_LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(TOP_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [microns $dbu [$die dx]]
  set die_height [microns $dbu [$die dy]]
  puts "checking [file tail $::env(TOP_DEF)]: die $die_width x $die_height um"

  # outline about 8:1, within 10%
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {$ratio >= 7.2 && $ratio <= 8.8}] [format "outline ratio %.2f:1 within 7.2 to 8.8" $ratio]

  # lanes west to east, R0 R0 MY MY
  set lanes {}
  foreach index {0 1 2 3} orient {R0 R0 MY MY} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} {
      verdict 0 "lane u_lane$index present"
      return
    }
    lappend lanes $lane
    verdict [expr {[$lane getOrient] eq $orient}] "u_lane$index orientation [$lane getOrient], planned $orient"
  }
  set west_to_east [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  verdict [expr {$west_to_east eq $lanes}] "lanes ordered west to east"

  # channels between lanes 0 and 1, and 2 and 3
  foreach {west east} {0 1 2 3} {
    set gap [microns $dbu [expr {[[[lindex $lanes $east] getBBox] xMin] - [[[lindex $lanes $west] getBBox] xMax]}]]
    verdict [expr {$gap > 0 && $gap <= 12.0}] [format "channel between lanes %d and %d is %.3f um, at most 12" $west $east $gap]
  }

  # PLL keep-out: no instance within 4 um
  set pll [$block findInst u_pll]
  if {$pll eq "NULL"} {
    verdict 0 "PLL u_pll present"
    return
  }
  set pll_box [$pll getBBox]
  set keepout [expr {round(4.0 * $dbu)}]
  set near {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [$inst getBBox] [expr {[$pll_box xMin] - $keepout}] [expr {[$pll_box yMin] - $keepout}] \
        [expr {[$pll_box xMax] + $keepout}] [expr {[$pll_box yMax] + $keepout}]]} {
      lappend near [$inst getName]
    }
  }
  verdict [expr {[llength $near] == 0}] "no instance within 4 um of the PLL ([llength $near] found[expr {[llength $near] ? ", such as [lindex $near 0]" : ""}])"

  # PLL pins face east
  set west_pins {}
  foreach iterm [$pll getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMax] != [$pll_box xMax]} {
      lappend west_pins [[$iterm getMTerm] getName]
    }
  }
  verdict [expr {[llength $west_pins] == 0}] "PLL signal pins on its east edge ([llength $west_pins] elsewhere)"

  # No supply strap or via reaches M1 to M7 over the PLL. Cuts from M8 onto the PLL's own M7 pins are its feed.
  set straps_over {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps $wire [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [[$wire getBlockVia] getBottomLayer]
            set bottom [$via getName]
          } else {
            set bottom [[$via getBottomLayer] getName]
          }
          set low [layer_number $bottom]
          set ok [expr {$low >= 7 && [$net getName] in {VDD_PLL VSS}}]
        } else {
          set ok [expr {[layer_number [[$wire getTechLayer] getName]] >= 8}]
        }
        if {!$ok} {
          lappend straps_over "[$net getName]"
        }
      }
    }
  }
  verdict [expr {[llength $straps_over] == 0}] "no supply shape on M1 to M7 over the PLL ([llength $straps_over] found[expr {[llength $straps_over] ? " on [lsort -unique $straps_over]" : ""}])"

  # signal wires: none over the PLL on M1 to M7, none above M7 anywhere
  set wires_over 0
  set wires_high 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set layer [layer_number [[$shape cget -layer] getName]]
        set box [[$shape cget -shape] getBox]
        if {$layer > 7} {
          incr wires_high
        }
        if {$layer <= 7 && [overlaps $box [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]} {
          incr wires_over
        }
      }
    }
  }
  verdict [expr {$wires_over == 0}] "no signal wire over the PLL on M1 to M7 ($wires_over found)"
  verdict [expr {$wires_high == 0}] "no signal wire above M7 ($wires_high found)"

  # pin sides
  set west_patterns {pclk presetn apb_* ref_clk ref_rst_n rst_n scan_*}
  set north_patterns {req_* l2_* core_clk_out}
  set misplaced {}
  set high_pins {}
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set lane_spans [lmap lane $lanes {list [[$lane getBBox] xMin] [[$lane getBBox] xMax]}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set side none
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box yMax] == $die_y1} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMax] == $die_x1} {
      set side east
    }
    set planned none
    foreach pattern $west_patterns {
      if {[string match $pattern $name]} {
        set planned west
      }
    }
    foreach pattern $north_patterns {
      if {[string match $pattern $name]} {
        set planned north
      }
    }
    if {[regexp {^tex_(valid|ready)\[([0-3])\]$} $name -> kind lane_index] ||
        ([regexp {^tex_data\[([0-9]+)\]$} $name -> bit] && [set lane_index [expr {$bit / 256}]] >= 0)} {
      set planned south
      lassign [lindex $lane_spans $lane_index] span_x0 span_x1
      if {$side eq "south" && ([$box xMin] < $span_x0 || [$box xMax] > $span_x1)} {
        set side "south outside lane $lane_index"
      }
    }
    if {$side ne $planned} {
      lappend misplaced "$name ($side, planned $planned)"
    }
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[layer_number [[$pin_box getTechLayer] getName]] > 7} {
          lappend high_pins $name
        }
      }
    }
  }
  verdict [expr {[llength $misplaced] == 0}] "signal pins on their planned sides ([llength $misplaced] not[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
  verdict [expr {[llength $high_pins] == 0}] "signal pins on M7 or below ([llength $high_pins] above)"

  # scan: every top flop is a scan flop on a chain, and each top chain reaches its scan output
  # The spare flops go in after the chains are stitched, and join them when the clock tree stage
  # stitches them again, so at placement they are only counted.
  set plain 0
  set open_inputs 0
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain
    }
    if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
      incr spare_flops
    } elseif {[string match SDFH* $master]} {
      incr scan_flops
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || $net eq ""} {
        incr open_inputs
      }
    }
  }
  verdict [expr {$plain == 0 && $scan_flops > 0}] "every top flop is a scan flop ($scan_flops scan flops, $plain others)"
  verdict [expr {$open_inputs == 0}] "every scan flop is on a chain ($open_inputs scan inputs open)"
  puts "spare flops, chained at the clock tree stage: $spare_flops"
  set tied {}
  for {set chain 16} {$chain < 22} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    if {$net ne "NULL" && $net ne ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$driver eq "" || [string match TIE* $driver]} {
      lappend tied "scan_out\[$chain\]"
    }
  }
  verdict [expr {[llength $tied] == 0}] "top scan outputs 16 to 21 driven by their chains ([llength $tied] tied or open)"

  # bumps: M9 only, and exactly two for VDD_PLL
  foreach net_name {VDD VSS VDD_PLL} {
    set bterm [$block findBTerm $net_name]
    set count 0
    set layers {}
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
          incr count
          lappend layers [[$pin_box getTechLayer] getName]
        }
      }
    }
    set only_m9 [expr {[lsort -unique $layers] eq "M9"}]
    if {$net_name eq "VDD_PLL"} {
      verdict [expr {$count == 2 && $only_m9}] "VDD_PLL has exactly two bumps on M9 ($count on [lsort -unique $layers])"
    } else {
      verdict [expr {$count > 0 && $only_m9}] "$net_name bumps on M9 ($count on [lsort -unique $layers])"
    }
  }
}

if {[catch check_floorplan message]} {
  puts "FAIL the check could not run: $message"
  incr failures
}
if {$failures} {
  puts "check_top_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_top_floorplan: PASS"
exit 0
