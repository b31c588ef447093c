# Pin placement from a pin table

# Place every signal port of the block at the rectangle that its row in the table gives, and stop on a
# port without a row, a row without a port or a row that does not fit the die.
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

  # read the rows
  set columns {port direction layer edge position x0 y0 x1 y1}
  set rows [dict create]
  set header {}
  set number 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {![llength $header]} {
      if {$fields ne $columns} {
        error "pins: $path:$number: the column line is not {$columns}"
      }
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "pins: $path:$number: [llength $fields] fields, expected [llength $columns]"
    }
    set port [lindex $fields 0]
    if {[dict exists $rows $port]} {
      error "pins: $path:$number: a second row for $port"
    }
    dict set rows $port [concat $number [lrange $fields 1 end]]
  }
  close $handle
  puts "pins: [dict size $rows] rows in $path"

  # Match the rows to the ports both ways before any pin is placed.
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $rows [$bterm getName]]} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no row in $path, such as [lrange $unplaced 0 4]"
  }
  set strangers {}
  dict for {port row} $rows {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
      lappend strangers $port
    }
  }
  if {[llength $strangers]} {
    error "pins: [llength $strangers] rows of $path name no port, such as [lrange $strangers 0 4]"
  }

  # check each row and turn it into database units
  set boxes [dict create]
  dict for {port row} $rows {
    lassign $row number direction layer edge position x0 y0 x1 y1
    set where "$path:$number"
    set bterm [$block findBTerm $port]
    if {[string toupper $direction] ne [$bterm getIoType]} {
      error "pins: $where: $port is an [string tolower [$bterm getIoType]] port, the row says $direction"
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || $tech_layer eq "" || [$tech_layer getType] ne "ROUTING"} {
      error "pins: $where: $layer is no routing layer"
    }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      set units [expr {round($value * $dbu)}]
      if {abs($value * $dbu - $units) > 1e-6 || $units % $grid} {
        error "pins: $where: $value um is off the manufacturing grid"
      }
      lappend box $units
    }
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $bx1 || $by0 >= $by1} {
      error "pins: $where: the rectangle of $port is empty"
    }
    if {$bx0 < [$die xMin] || $by0 < [$die yMin] || $bx1 > [$die xMax] || $by1 > [$die yMax]} {
      error "pins: $where: $port reaches outside the die"
    }
    switch -- $edge {
      north {set on_edge [expr {$by1 == [$die yMax]}]; set centre [expr {$bx0 + $bx1}]}
      south {set on_edge [expr {$by0 == [$die yMin]}]; set centre [expr {$bx0 + $bx1}]}
      east {set on_edge [expr {$bx1 == [$die xMax]}]; set centre [expr {$by0 + $by1}]}
      west {set on_edge [expr {$bx0 == [$die xMin]}]; set centre [expr {$by0 + $by1}]}
      default {error "pins: $where: edge $edge is not north, south, east or west"}
    }
    if {!$on_edge} {
      error "pins: $where: $port does not touch the $edge edge"
    }
    if {$centre != 2 * round($position * $dbu)} {
      error "pins: $where: position $position is not the centre of $port along the $edge edge"
    }
    dict set boxes $port [list $tech_layer $box]
  }

  # Place each pin, then set its rectangle by hand where place_pin moved it. With -force_to_die_boundary
  # it snaps the centre to the nearest routing track, and it rounds an odd width up to even units.
  set reshaped {}
  dict for {port entry} $boxes {
    lassign $entry tech_layer box
    lassign $box bx0 by0 bx1 by1
    place_pin -pin_name $port -layer [$tech_layer getName] \
      -location [list [expr {($bx0 + $bx1) / 2.0 / $dbu}] [expr {($by0 + $by1) / 2.0 / $dbu}]] \
      -pin_size [list [expr {($bx1 - $bx0) / double($dbu)}] [expr {($by1 - $by0) / double($dbu)}]] \
      -force_to_die_boundary
    set bterm [$block findBTerm $port]
    set placed [$bterm getBBox]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 1 && [llength [[lindex $bpins 0] getBoxes]] == 1 &&
        [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] eq $box} {
      continue
    }
    lappend reshaped [format "%s from %.3f %.3f %.3f %.3f" $port [expr {[$placed xMin] / double($dbu)}] \
      [expr {[$placed yMin] / double($dbu)}] [expr {[$placed xMax] / double($dbu)}] [expr {[$placed yMax] / double($dbu)}]]
    foreach bpin $bpins {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer $bx0 $by0 $bx1 $by1
    $bpin setPlacementStatus FIRM
  }
  if {[llength $reshaped]} {
    puts "pins: set back to their rows after place_pin moved them: [llength $reshaped], such as [lrange $reshaped 0 2]"
  }

  # check every pin against its row
  set wrong {}
  dict for {port entry} $boxes {
    lassign $entry tech_layer box
    set bpins [[$block findBTerm $port] getBPins]
    set shapes [concat {*}[lmap bpin $bpins {$bpin getBoxes}]]
    if {[llength $shapes] != 1} {
      lappend wrong "$port has [llength $shapes] shapes"
      continue
    }
    set shape [lindex $shapes 0]
    if {[[$shape getTechLayer] getName] ne [$tech_layer getName] ||
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $box} {
      lappend wrong "$port is not at its row"
    }
  }
  if {[llength $wrong]} {
    error "pins: [llength $wrong] pins differ from $path, such as [lrange $wrong 0 2]"
  }
  puts "pins: [dict size $boxes] pins placed as $path gives them"
}

# Let the pins whose names match the patterns float in a first global placement with -skip_io, as the
# pin placer's pins did before the tables held them, and return their places for fix_pins.
proc float_pins {patterns} {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![llength [lsearch -all -inline [lmap pattern $patterns {string match $pattern $name}] 1]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend places $bpin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $bpin setPlacementStatus PLACED
    }
  }
  return $places
}

# Fix the pins again, and stop if one has left its place.
proc fix_pins {places} {
  foreach {bpin place} $places {
    set box [$bpin getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $place} {
      error "pins: [[$bpin getBTerm] getName] left its table place"
    }
    $bpin setPlacementStatus FIRM
  }
  puts "pins: [expr {[llength $places] / 2}] pins fixed again at their table places"
}
