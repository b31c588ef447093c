# ECO placement and routing of changes

# Note each cell's master, place and status and each net's pins, to find what the edits change.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}

proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  list $cells $pins
}

# Return the cells that the snapshot does not hold with the same master.
proc changed_cells {block snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Remove the fillers within a window round each changed cell, so that legalization finds rows for them
# close to where they stand. The window grows until the room freed is the given multiple of the cells' area. The names
# of the removed fillers go to a file for the record.
proc make_room {block changed record {factor 2}} {
  set dbu [$block getDbUnitsPerMicron]
  set need 0
  foreach inst $changed {
    set master [$inst getMaster]
    incr need [expr {$factor * [$master getWidth] * [$master getHeight]}]
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fillers $inst
    }
  }
  set removed {}
  foreach half {3 6 12 24} {
    set freed 0
    set kept {}
    set size [expr {2 * $half * $dbu}]
    set buckets [dict create]
    foreach inst $changed {
      lassign [$inst getLocation] x y
      set window [list [expr {$x - $half * $dbu}] [expr {$y - $half * $dbu / 3}] [expr {$x + $half * $dbu}] \
        [expr {$y + $half * $dbu / 3}]]
      for {set column [expr {[lindex $window 0] / $size}]} {$column <= [lindex $window 2] / $size} {incr column} {
        for {set row [expr {[lindex $window 1] / $size}]} {$row <= [lindex $window 3] / $size} {incr row} {
          dict lappend buckets $column,$row $window
        }
      }
    }
    foreach filler $fillers {
      set box [$filler getBBox]
      set key [expr {[$box xMin] / $size}],[expr {[$box yMin] / $size}]
      set inside 0
      if {[dict exists $buckets $key]} {
        foreach window [dict get $buckets $key] {
          lassign $window x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        lappend removed [$filler getName]
        incr freed [expr {[$box dx] * [$box dy]}]
        odb::dbInst_destroy $filler
      } else {
        lappend kept $filler
      }
    }
    set fillers $kept
    set need [expr {$need - $freed}]
    puts [format "eco: %d fillers removed within %d um of the changed cells" [llength $removed] $half]
    if {$need <= 0} {
      break
    }
  }
  set file [open $record w]
  puts $file [join $removed "\n"]
  close $file
  return [llength $removed]
}

# Legalize the changed cells alone: every other cell is locked for the call and gets its status back.
# With spread set, the changed cells are first placed among themselves for short wires.
proc place_changed {block snapshot {spread 0}} {
  set cells [lindex $snapshot 0]
  set restore {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      lappend restore $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  if {$spread} {
    global_placement -incremental -skip_io
  }
  detailed_placement
  foreach {inst status} $restore {
    $inst setPlacementStatus $status
  }
}

# Destroy the wires of every net whose pins changed or whose cells moved, route them again, and return
# the router's markers. The edits run between global_route -start_incremental and this. The names of
# the rerouted nets go to a file for the record.
proc route_changes {block snapshot results record} {
  lassign $snapshot cells pins
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
        [lrange [dict get $cells $name] 0 3] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets changed, wires of $destroyed destroyed"
  set file [open $record w]
  puts $file [join [dict keys $touched] "\n"]
  close $file

  global_route -end_incremental -congestion_report_file $results/congestion.rpt

  # Route the changed nets in detail. The router can stop on a pin that it finds no way into (DRT-1231),
  # also on a net that the edits did not touch: destroy that net's wires too and route again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $results/route_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message$route_log] || ![llength $blocked] || $attempt > 3} {
      error "eco: detailed routing failed: $message"
    }
    foreach {line pin_name} $blocked {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        puts "eco: no access to $pin_name, routing [[$iterm getNet] getName] anew"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }

  # Route again from the wires that stand while markers are left, because a further call goes on from
  # the last.
  set markers [router_markers $block]
  for {set round 1} {$markers > 0 && $round <= 4} {incr round} {
    puts "eco: $markers router markers, routing again"
    detailed_route -output_drc $results/route_drc.rpt -verbose 1
    set markers [router_markers $block]
  }
  puts "eco: $markers router markers"
  return $markers
}

# Count the router's markers in the database, none if it has never stored any.
proc router_markers {block} {
  set category [$block findMarkerCategory DRC]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}
