# Port groups of the routed top

foreach lef $::env(TOP_LEF_FILES) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "ports: die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Group the signal ports by name, with the texel ports apart for each lane.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group [regsub {\[[0-9]+\]$} $name {}]
  if {[regexp {^tex_data\[([0-9]+)\]$} $name -> bit]} {
    set group "tex_data\[[expr {$bit / 256 * 256 + 255}]:[expr {$bit / 256 * 256}]\]"
  } elseif {[regexp {^(tex_valid|tex_ready)\[([0-9]+)\]$} $name -> stem bit]} {
    set group "$stem\[$bit\]"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        error "ports: $name lies inside the die at $x $y"
      }
      dict lappend groups $group [list $side $x $y [[$box getTechLayer] getName]]
    }
  }
}

# Write each group's side, count, layer and span as a table.
set table [open $::env(PORT_TABLE) w]
puts $table ".. list-table::\n   :header-rows: 1\n"
puts $table "   * - ports\n     - edge\n     - pins\n     - layer\n     - x (um)\n     - y (um)"
foreach group [lsort -dictionary [dict keys $groups]] {
  set pins [dict get $groups $group]
  set sides [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set span {}
  foreach values [list $xs $ys] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend span [expr {$high - $low < 0.001 ? [format "%.3f" $low] : [format "%.3f to %.3f" $low $high]}]
  }
  puts [format "ports: %-20s %-6s %4d pins on %s, x %s, y %s" $group [join $sides /] [llength $pins] \
    [join $layers /] {*}$span]
  puts $table "   * - ``$group``\n     - [join $sides {, }]\n     - [llength $pins]\n     - [join $layers {, }]\n     - [lindex $span 0]\n     - [lindex $span 1]"
}
close $table
puts "ports: wrote $::env(PORT_TABLE)"
