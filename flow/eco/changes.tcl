# Metal-only ECO: snapshot of the start and incremental routing of what an edit changed

# Each net's pins, sorted
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}

# Note each cell's master, place, orientation and status, and each net's pins.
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

# Stop where any cell was added, removed, moved, turned or given another master since the snapshot: a
# metal-only change keeps every cell, fillers and taps included.
proc check_cells_unchanged {block snapshot} {
  set cells [lindex $snapshot 0]
  set seen 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      error "eco: cell $name was added"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $cells $name]} {
      error "eco: cell $name changed from {[dict get $cells $name]} to {$now}"
    }
    incr seen
  }
  if {$seen != [dict size $cells]} {
    error "eco: [expr {[dict size $cells] - $seen}] cells were removed"
  }
  puts "eco: all $seen cells of the start kept with their masters, places and orientations"
}

# Count the router's markers in the database, none if it has never stored any.
proc router_markers {block} {
  set category [$block findMarkerCategory DRC]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

# Destroy the wires of every net whose pins changed, route them again, and return the router's markers.
# The edits run between global_route -start_incremental and this. The names of the changed nets go to a
# file for the record.
proc route_changes {block snapshot results record} {
  set pins [lindex $snapshot 1]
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
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets changed, wires of $destroyed destroyed"
  set file [open $record w]
  puts $file [join [lsort [dict keys $touched]] "\n"]
  close $file

  global_route -end_incremental -congestion_report_file $results/edit_congestion.rpt

  # Route the changed nets in detail. The router can stop on a pin that it finds no way into (DRT-1231),
  # also on a net that the edits did not touch: destroy that net's wires too and route again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $results/edit_drc.rpt -verbose 1} message]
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
    detailed_route -output_drc $results/edit_drc.rpt -verbose 1
    set markers [router_markers $block]
  }
  puts "eco: $markers router markers"
  return $markers
}
