# Mean register arrival of a clock, midway between each register's early and late arrival and averaged
# over the registers that it clocks, macros left out. The lane's port budgets count from this time.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin with an arrival of $clock"
  }
  return [list [expr {$sum / $count}] $count]
}

# Write the mean register arrival of a clock to a file, for the top's budget views of the lane.
proc write_register_arrival {clock file} {
  lassign [mean_register_arrival $clock] mean count
  set out [open $file w]
  puts $out [format "mean_register_arrival %.2f %d" $mean $count]
  close $out
  puts [format "views: mean register arrival of %s %.2f ps over %d registers, in %s" $clock $mean $count $file]
}
