# PLL keep-out and supply drop

set keepout_um 4.0
set pll_power_w 0.003
set pll_volts 0.7
# the top's share of the specification's 2% drop limit
set drop_limit_pct 1.5
set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc layer_number {layer} {
  if {[regexp {^M([0-9])$} [$layer getName] -> number]} {
    return $number
  }
  return 0
}

proc pll_check {} {
  foreach lef $::env(TOP_LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $::env(PLL_LIB)
  read_def $::env(TOP_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pll [$block findInst u_pll]
  if {$pll eq "NULL"} {
    error "u_pll is not in [file tail $::env(TOP_DEF)]"
  }
  set box [$pll getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set margin [expr {round($::keepout_um * $dbu)}]
  puts [format "pll: u_pll at %.3f %.3f to %.3f %.3f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

  # no cell within the keep-out
  set near {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [$inst getBBox] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]} {
      lappend near [$inst getName]
    }
  }
  verdict [expr {[llength $near] == 0}] "no cell within $::keepout_um um of the PLL ([llength $near] found[expr {[llength $near] ? ", such as [lindex $near 0]" : ""}])"

  # No supply shape on M1 to M7 over the PLL. Cuts from M8 onto its own M7 pins are its feed.
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps $wire $x0 $y0 $x1 $y1]} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          set bottom [expr {$via eq "NULL" ? [[$wire getBlockVia] getBottomLayer] : [$via getBottomLayer]}]
          set ok [expr {[layer_number $bottom] >= 7 && [$net getName] in {VDD_PLL VSS}}]
        } else {
          set ok [expr {[layer_number [$wire getTechLayer]] >= 8}]
        }
        if {!$ok} {
          incr straps
        }
      }
    }
  }
  verdict [expr {$straps == 0}] "no supply strap or via on M1 to M7 over the PLL ($straps found)"

  # No signal wire on M1 to M7 over the PLL. The part of a wire that lies on the PLL's own pin, where it
  # joins that pin, is its connection and not counted.
  set wires 0
  set routed 0
  set tolerance [expr {round(0.05 * $dbu)}]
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
    incr routed
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $pll} {
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {[$pin_box xMin] - $tolerance}] [expr {[$pin_box yMin] - $tolerance}] \
          [expr {[$pin_box xMax] + $tolerance}] [expr {[$pin_box yMax] + $tolerance}]]
      }
    }
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set layer [$shape cget -layer]
        set box [[$shape cget -shape] getBox]
        if {[layer_number $layer] > 7 || ![overlaps $box $x0 $y0 $x1 $y1]} {
          continue
        }
        set inside_x0 [expr {max([$box xMin], $x0)}]
        set inside_y0 [expr {max([$box yMin], $y0)}]
        set inside_x1 [expr {min([$box xMax], $x1)}]
        set inside_y1 [expr {min([$box yMax], $y1)}]
        set on_pin 0
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          if {$inside_x0 >= $px0 && $inside_y0 >= $py0 && $inside_x1 <= $px1 && $inside_y1 <= $py1} {
            set on_pin 1
          }
        }
        if {!$on_pin} {
          incr wires
        }
      }
    }
  }
  if {$routed == 0} {
    error "[file tail $::env(TOP_DEF)] has no routed signal net"
  }
  verdict [expr {$wires == 0}] "no signal wire on M1 to M7 over the PLL ($wires shapes found on $routed routed nets)"

  # Feed VDD_PLL at its two bumps, with the PLL's specified power as the only load.
  set bterm [$block findBTerm VDD_PLL]
  if {$bterm eq "NULL"} {
    error "VDD_PLL has no bumps"
  }
  set sources $::env(FLAT_BUILD)/pll_sources.csv
  set file [open $sources w]
  set bumps 0
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set size [expr {max([$pin_box xMax] - [$pin_box xMin], [$pin_box yMax] - [$pin_box yMin]) / double($dbu)}]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $::pll_volts]
      puts [format "pll: bump at %.3f %.3f um on [[$pin_box getTechLayer] getName]" $x $y]
      incr bumps
    }
  }
  close $file
  verdict [expr {$bumps == 2}] "VDD_PLL is fed from two bumps ($bumps found)"

  # The kit's LEF gives M8 and M9 no resistance. Take the extraction rules' values for them.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_pdnsim_net_voltage -net VDD_PLL -voltage $::pll_volts
  set_pdnsim_inst_power -inst u_pll -power $::pll_power_w
  set report $::env(FLAT_BUILD)/pll_rail.txt
  sta::redirect_file_begin $report
  analyze_power_grid -net VDD_PLL -vsrc $sources -voltage_file $::env(FLAT_BUILD)/pll_rail_voltage.csv
  sta::redirect_file_end
  set file [open $report]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s*(m?V)} $text -> drop unit]} {
    error "no worst-case drop in the analysis of VDD_PLL"
  }
  set drop_mv [expr {$unit eq "mV" ? $drop : $drop * 1000.0}]
  set drop_pct [expr {100.0 * $drop_mv / 1000.0 / $::pll_volts}]
  puts [format "pll: VDD_PLL static drop %.3f mV (%.3f%%) at %.1f mW, from analyze_power_grid" $drop_mv $drop_pct \
    [expr {$::pll_power_w * 1000}]]
  verdict [expr {$drop_pct <= $::drop_limit_pct}] [format "VDD_PLL drop %.3f%%, at most %.1f%%" $drop_pct $::drop_limit_pct]
}

if {[catch pll_check message]} {
  puts "FAIL the check could not run: $message"
  incr failures
}
if {$failures} {
  puts "pll_check: FAIL ($failures)"
  exit 1
}
puts "pll_check: PASS"
exit 0
