# BEAT_COUNT ECO layout picture: the west part of the top, where the ECO's cells stand

foreach lef $::env(TOP_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set resolution 0.25

# the cells that the ECO added, from the comparison of its DEF with the start's
set file [open $::env(ECO_ADDED)]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
  error "picture: no added cell is listed in $::env(ECO_ADDED)"
}

# Draw the full height of the strip from its west edge to 10 um past the easternmost added cell, with
# cells and macros but without fill, wires or grid, so that the logic shows.
set die [$block getDieArea]
set east [$die xMin]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: $name is not in $::env(ECO_DEF)"
  }
  set east [expr {max($east, [[$inst getBBox] xMax])}]
}
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {min([$die xMax], $east + 10 * $dbu) / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -resolution $resolution \
  -display_option [list "Nets/Signal" false] -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] -display_option [list "Nets/Clock" false] \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(ECO_PICTURE_BASE)

# Write a box in pixels round each added cell, at least 5 pixels wide, for the picture's overlay.
lassign $area x0 y0 x1 y1
set out [open $::env(ECO_PICTURE_BOXES) w]
foreach name $names {
  set box [[$block findInst $name] getBBox]
  set cx [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) / $resolution}]
  set cy [expr {($y1 - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution}]
  set hw [expr {max(2.5, [$box getDX] / 2.0 / $dbu / $resolution)}]
  set hh [expr {max(2.5, [$box getDY] / 2.0 / $dbu / $resolution)}]
  puts $out [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$cx - $hw}] [expr {$cy - $hh}] [expr {$cx + $hw}] [expr {$cy + $hh}]]
}
close $out
puts [format "picture: %d added cells, area %.1f to %.1f um by %.1f to %.1f um, %s" [llength $names] $x0 $x1 $y0 $y1 \
  $::env(ECO_PICTURE_BASE)]
