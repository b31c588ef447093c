# Buffer tree by location

# Drive the loads of a net through levels of buffers, each driving at most fanout pins of one cluster and
# placed at its centre. Clusters are cut by alternate halving in x and y, so they stay compact.
proc buffer_tree {net_name master fanout} {
  set level 0
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  while {[llength $loads] > $fanout} {
    set clusters [split_by_location $loads $fanout 0]
    set inputs {}
    set index 0
    foreach cluster $clusters {
      set x 0.0
      set y 0.0
      foreach pin $cluster {
        lassign [pin_location $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set count [llength $cluster]
      set buffer [insert_buffer -buffer_cell $master -load_pins $cluster \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name ${net_name}_tree_${level}_$index -net_name ${net_name}_tree_${level}_$index]
      lappend inputs [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
      incr index
    }
    puts "buffer tree $net_name: level $level has $index buffers"
    set loads [concat {*}$inputs]
    incr level
  }
}

# Return the centre of a pin's cell in microns.
proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Halve the pins by location until no part holds more than fanout.
proc split_by_location {pins fanout axis} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set keyed [lmap pin $pins {list $pin {*}[pin_location $pin]}]
  set sorted [lmap entry [lsort -real -index [expr {$axis + 1}] $keyed] {lindex $entry 0}]
  set middle [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $fanout [expr {1 - $axis}]] \
    [split_by_location [lrange $sorted $middle end] $fanout [expr {1 - $axis}]]
}
