# Spare cell groups

set spare_tables [file normalize [file dirname [info script]]/../spares]

# Read a tab-separated table whose first line after the comments names the columns.
proc read_spare_table {path} {
  set file [open $path]
  set rows {}
  set columns {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$columns eq ""} {
      set columns $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      close $file
      error "spares: $path has a line of [llength $fields] fields for [llength $columns] columns: $line"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  close $file
  return $rows
}

proc net_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Return the centre of the ungated registers that match the patterns, and the clock net and scan enable
# net that most of them share. A register behind a clock gate is left out, so that a spare flop never
# depends on an enable. Once scan_en has its buffer tree, the enable net is a leaf of it near them.
proc spare_anchor {patterns} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  set clocks [dict create]
  set enables [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || $clock eq "" || [string match ICG* [net_driver_master $clock]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    dict incr clocks [$clock getName]
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && $enable ne ""} {
      dict incr enables [$enable getName]
    }
    incr count
  }
  if {$count == 0} {
    error "spares: no ungated register matches $patterns"
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  set enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $enables] 0]
  if {$enable eq ""} {
    error "spares: no register that matches $patterns is on scan_en"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $clock $count $enable]
}

# Lay out one group's cells in rows from a lower-left corner, one site apart, and return the boxes.
proc spare_group_layout {masters x0 y0 width row_height site} {
  set boxes {}
  set x $x0
  set y $y0
  foreach master $masters {
    set cell_width [$master getWidth]
    if {$x + $cell_width > $x0 + $width} {
      set x $x0
      incr y $row_height
    }
    lappend boxes [list $master $x $y [expr {$x + $cell_width}] [expr {$y + $row_height}]]
    set x [expr {$x + $cell_width + $site}]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return the row whose span holds the box, or an empty string.
proc spare_row {rows box} {
  lassign $box x0 y0 x1 y1
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$y0 == $ry0 && $x0 >= $rx0 && $x1 <= $rx1} {
      return $row
    }
  }
  return ""
}

# Return the row that spans x and lies nearest to y, or an empty string. The top's rows do not all lie
# on one grid, so a place is snapped to a row of its own region.
proc nearest_row {rows x y} {
  set best ""
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$x < $rx0 || $x >= $rx1} {
      continue
    }
    if {$best eq "" || abs($ry0 - $y) < abs([lindex $best 1] - $y)} {
      set best $row
    }
  }
  return $best
}

proc spare_group_fits {boxes rows obstacles} {
  set outline [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]]
  foreach obstacle $obstacles {
    if {[boxes_overlap $outline $obstacle]} {
      return 0
    }
  }
  foreach box $boxes {
    if {[spare_row $rows [lrange $box 1 4]] eq ""} {
      return 0
    }
  }
  return 1
}

# Insert the spare groups of one level at their places, inputs tied low, flops on the anchor's clock and
# scan enable nets. The groups are held FIRM through the next global placement, and the gates and ties
# are dont_touch so that repair neither sizes nor removes them.
proc insert_spare_groups {level} {
  global spare_tables
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # group contents
  set masters {}
  foreach row [read_spare_table $spare_tables/mix.tsv] {
    set master [$db findMaster [dict get $row master]]
    if {$master eq "NULL" || $master eq ""} {
      error "spares: no cell [dict get $row master]"
    }
    for {set i 0} {$i < [dict get $row count]} {incr i} {
      lappend masters $master
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set masters [concat [list $tie_master] $masters]

  # rows and obstacles
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set site [[lindex [$block getRows] 0] getSpacing]
  set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  set keepout [expr {2 * $dbu}]
  set obstacles {}
  set die [$block getDieArea]
  set column [expr {6 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]

    # Keep the top's spares out of the band along the lanes' north edge, the strip along their south edge
    # and the channels beside them, which carry the links, the texel buffers and the repeaters, so that
    # they stand in the west and centre slots. Link spares in the band where it meets the centre slot
    # left the top's router over 100 markers there (run r64).
    if {[[$inst getMaster] getName] eq "txd_lane"} {
      lappend obstacles [list [expr {[$box xMin] - $column}] [$die yMin] [expr {[$box xMax] + $column}] [$die yMax]]
      lappend obstacles [list [$die xMin] [expr {[$box yMax] - $keepout}] [$die xMax] [$die yMax]]
      lappend obstacles [list [$die xMin] [$die yMin] [$die xMax] [expr {[$box yMin] + $keepout}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # group footprint: four rows, with a margin of one row and 0.5 um around it
  set group_width [expr {round(4.0 * $dbu)}]
  set pitch_x [expr {$group_width + round(0.5 * $dbu)}]
  set pitch_y [expr {5 * $row_height}]

  # grid of offsets from a group's own spot, nearest first
  set offsets {}
  for {set i -110} {$i <= 110} {incr i} {
    for {set j -80} {$j <= 80} {incr j} {
      set dx [expr {$i * $pitch_x}]
      set dy [expr {$j * $pitch_y}]
      lappend offsets [list $dx $dy [expr {hypot($dx, $dy)}]]
    }
  }
  set offsets [lsort -real -index 2 $offsets]

  set total 0
  foreach place [read_spare_table $spare_tables/places.tsv] {
    if {[dict get $place level] ne $level} {
      continue
    }
    set name [dict get $place place]
    lassign [spare_anchor [dict get $place registers]] centre_x centre_y clock_name registers enable_name
    set clock [$block findNet $clock_name]
    set enable [$block findNet $enable_name]
    set groups [dict get $place groups]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set placed {}

    # Try each group's own spot first, then the other spots of a grid around it in order of distance, up
    # to about 500 um away, clear of macros, blockages and the groups already laid.
    for {set group 0} {$group < $groups} {incr group} {
      set column [expr {$group % $columns}]
      set line [expr {$group / $columns}]
      foreach offset $offsets {
        lassign $offset dx dy
        set x [expr {$centre_x + ($column - ($columns - 1) / 2.0) * $pitch_x + $dx - $group_width / 2}]
        set y [expr {$centre_y + $line * $pitch_y + $dy}]
        set row [nearest_row $rows $x $y]
        if {$row eq ""} {
          continue
        }
        set x [expr {[lindex $row 0] + round(($x - [lindex $row 0]) / double($site)) * $site}]
        set y [lindex $row 1]
        set boxes [spare_group_layout $masters $x $y $group_width $row_height $site]
        if {[spare_group_fits $boxes $rows [concat $obstacles $placed]]} {
          set layouts($group) $boxes
          foreach box $boxes {
            lappend placed [lrange $box 1 4]
          }
          break
        }
      }
      if {![info exists layouts($group)]} {
        error [format "spares: no room for group %d of %s near (%.1f, %.1f) um" $group $name \
          [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
      }
    }

    # Create each group's cells and tie their inputs.
    for {set group 0} {$group < $groups} {incr group} {
      set prefix spare_${name}_$group
      set low [odb::dbNet_create $block ${prefix}_low]
      set index 0
      foreach box $layouts($group) {
        lassign $box master x y
        if {$master eq $tie_master} {
          set inst [odb::dbInst_create $block $master ${prefix}_tie]
        } else {
          set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
          incr index
        }
        set row [spare_row $rows [lrange $box 1 4]]
        $inst setOrient [lindex $row 4]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {$master eq $tie_master} {
            $iterm connect $low
          } elseif {$pin eq "CLK"} {
            $iterm connect $clock
          } elseif {$pin eq "SE"} {
            $iterm connect $enable
          } elseif {$pin eq "SI" || [$iterm isOutputSignal]} {
            continue
          } else {
            $iterm connect $low
          }
        }
        if {![string match SDFH* [$master getName]]} {
          $inst setDoNotTouch 1
        }
        incr total
      }
      $low setDoNotTouch 1
    }
    puts [format "spares: %s, %d groups at (%.1f, %.1f) um, clock %s, scan enable %s, anchored on %d registers" \
      $name $groups [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $clock_name $enable_name $registers]
    array unset layouts
  }
  puts "spares: $total cells inserted, ties included"
}

# Let detailed placement legalize the spares where they were held.
proc release_spare_groups {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "spares: $count cells released to detailed placement"
}
