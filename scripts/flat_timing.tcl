# Flat timing across the top and the lanes

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# Time the worst path through each lane pin but clk, at each corner, late and early. Give each as
# {slack port other clocked output}. port is what the port budgets add to the slack (for setup the required
# time at an output port, less the arrival at an input port), which counts from the mean register arrival of
# the level. other is the path's end outside the lane, clocked tells whether a clock times that end, and
# output whether the lane pin is an output.
proc boundary_paths {corners} {
  set found {}
  foreach pin [get_pins u_lane*/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name]} {
      continue
    }
    set output [expr {[get_property $pin direction] eq "output"}]
    foreach corner $corners {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pin] 0]
        if {$path eq ""} {
          continue
        }
        set sign [expr {$delay eq "max" ? 1.0 : -1.0}]
        set port 0.0
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start is_port]} {
          set port [expr {$port - $sign * [get_property [lindex [get_property $path points] 0] arrival]}]
        }
        if {[get_property $end is_port]} {
          set port [expr {$port + $sign * [get_property $path required]}]
        }
        set other [get_full_name [expr {$output ? $end : $start}]]
        set clocked [expr {[get_property $path [expr {$output ? "endpoint_clock" : "startpoint_clock"}]] ne ""}]
        dict set found $corner $delay $name [list [get_property $path slack] $port $other $clocked $output]
      }
    }
  }
  if {![dict size $found]} {
    error "no path crosses a lane boundary"
  }
  return $found
}

# Give the least and the most clock insertion that a lane view carries inside its arcs, with the 5% early
# and late derates of the constraints.
proc view_insertion {file} {
  set source [open $file]
  set times {min {} max {}}
  set kind ""
  while {[gets $source line] >= 0} {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {values\("([^"]*)"\)} $line -> numbers]} {
      dict lappend times $kind {*}[split $numbers ,]
    } elseif {[regexp {^\s*timing\s*\(} $line] || [regexp {^\s*pin\s*\(} $line]} {
      set kind ""
    }
  }
  close $source
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
    error "$file gives no clock tree path of the lane"
  }
  list [expr {0.95 * [tcl::mathfunc::min {*}[dict get $times min]]}] \
    [expr {1.05 * [tcl::mathfunc::max {*}[dict get $times max]]}]
}

# Compare the worst boundary paths of the top alone and of the flat design, print the rows and write them
# to a file. A row agrees when the two slacks are within the limit once the port reference is taken off.
# A path whose outside end has no clock is bounded by a maximum delay that ignores clock latency. Flat
# timing then starts or ends it at a lane register, but the view can only start or end it at the lane's
# clk pin, so such a row is explained when it lies apart by the lane's own insertion, within the limit.
proc boundary_table {mode corners top flat} {
  set limit 10.0
  set shown 5
  set file $::env(FLAT_BUILD)/boundary_${mode}_[join $corners _].txt
  set lines [list [format "%-5s %-6s %-5s %-26s %-34s %9s %9s %9s %9s %9s  %s" mode corner check "lane pin" \
    "outside end" "top" "flat" "apart" "reference" "rest" verdict]]
  set summary {}
  foreach corner $corners {
    set view $::env([expr {$corner eq "slow" ? "LANE_SLOW_VIEW" : "LANE_FAST_VIEW"}])
    lassign [view_insertion $view] least most
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach level {top flat} {
        if {![dict exists [set $level] $corner $delay]} {
          error "the $level level has no $check path through a lane pin at the $corner corner"
        }
      }
      set top_paths [dict get $top $corner $delay]
      set flat_paths [dict get $flat $corner $delay]

      # Judge every lane pin that either level times.
      set judged {}
      set counts {agrees 0 explained 0 OVER 0 missing 0}
      set largest 0.0
      foreach pin [lsort -unique [concat [dict keys $top_paths] [dict keys $flat_paths]]] {
        if {![dict exists $top_paths $pin] || ![dict exists $flat_paths $pin]} {
          dict set judged $pin [list missing 1e9]
          dict incr counts missing
          continue
        }
        lassign [dict get $top_paths $pin] top_slack top_port top_other top_clocked output
        lassign [dict get $flat_paths $pin] flat_slack flat_port flat_other flat_clocked
        set rest [expr {($flat_slack - $top_slack) - ($flat_port - $top_port)}]
        set insertion [expr {$output ? $rest : -$rest}]
        if {abs($rest) <= $limit} {
          set state agrees
          set largest [expr {max($largest, abs($rest))}]
        } elseif {!$top_clocked && !$flat_clocked && $insertion >= $least - $limit && $insertion <= $most + $limit} {
          set state explained
        } else {
          set state OVER
        }
        dict set judged $pin [list $state [expr {abs($rest)}]]
        dict incr counts $state
      }

      # Show the worst pins of either level, then the ten that lie furthest apart unexplained.
      set chosen {}
      foreach paths [list $top_paths $flat_paths] {
        set ranked [lsort -real -index 1 [lmap {pin value} $paths {list $pin [lindex $value 0]}]]
        foreach item [lrange $ranked 0 [expr {$shown - 1}]] {
          lappend chosen [lindex $item 0]
        }
      }
      set failing [lmap {pin judgement} $judged {
        if {[lindex $judgement 0] in {OVER missing}} {list $pin [lindex $judgement 1]} else continue
      }]
      foreach item [lrange [lsort -real -decreasing -index 1 $failing] 0 9] {
        lappend chosen [lindex $item 0]
      }

      set seen {}
      foreach pin $chosen {
        if {$pin in $seen} {
          continue
        }
        lappend seen $pin
        set state [lindex [dict get $judged $pin] 0]
        if {$state eq "missing"} {
          set missing [expr {[dict exists $top_paths $pin] ? "flat design" : "top alone"}]
          lappend lines [format "%-5s %-6s %-5s %-26s %-34s no path in the %s" $mode $corner $check $pin "" $missing]
          continue
        }
        lassign [dict get $top_paths $pin] top_slack top_port top_other
        lassign [dict get $flat_paths $pin] flat_slack flat_port flat_other
        set apart [expr {$flat_slack - $top_slack}]
        set reference [expr {$flat_port - $top_port}]
        set other [expr {$top_other eq $flat_other ? $top_other : "$top_other / $flat_other"}]
        lappend lines [format "%-5s %-6s %-5s %-26s %-34s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $mode $corner $check \
          $pin $other $top_slack $flat_slack $apart $reference [expr {$apart - $reference}] $state]
      }

      set bad [expr {[dict get $counts OVER] + [dict get $counts missing]}]
      lappend summary [list [expr {$bad == 0}] [format \
        "boundary %s %s %s: %d lane pins, %d agree within %.0f ps (at most %.1f ps apart), %d explained by the lane's insertion of %.0f to %.0f ps, %d over, %d timed in one level only" \
        $mode $corner $check [dict size $judged] [dict get $counts agrees] $limit $largest \
        [dict get $counts explained] $least $most [dict get $counts OVER] [dict get $counts missing]]]
    }
  }

  foreach line $lines {
    puts "  boundary $line"
  }
  set table [open $file w]
  puts $table [join $lines "\n"]
  foreach item $summary {
    lassign $item ok text
    verdict $ok $text
    puts $table $text
  }
  close $table
  puts "boundary $mode: a row fails only when the two levels lie more than $limit ps apart beyond the port reference and the lane's insertion; table in $file"
}

proc flat_timing {} {
  set mode $::env(FLAT_MODE)

  # top alone against the lane's views, as its own flow and sign-off time it
  set level top
  source [file dirname [info script]]/flat_design.tcl
  report_parasitic_annotation
  set top [boundary_paths $corners]

  # both levels flat
  set level flat
  source [file dirname [info script]]/flat_design.tcl

  # Count drivers without parasitics. Only port nets may lack them, because the top's SPEF starts at the
  # port pins.
  report_parasitic_annotation

  foreach corner $corners {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $worst] == 0} {
        error "no $check path at the $corner corner"
      }
      set wns [get_property [lindex $worst 0] slack]
      set tns 0.0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $wns $tns]
      verdict [expr {$wns >= 0}] "flat $mode $corner $check slack [format %.1f $wns] ps"
    }
  }

  # The lane's clk pin is the clock's way in, so paths through it are clock paths and are left out.
  set boundary {}
  foreach pin [get_pins u_lane*/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
  foreach corner $corners {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -through $boundary -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
  }

  # Compare the boundary paths of the two levels.
  boundary_table $mode $corners $top [boundary_paths $corners]
}

if {[catch flat_timing message]} {
  puts "FAIL the check could not run: $message"
  incr failures
}
if {$failures} {
  puts "flat_timing: FAIL ($failures)"
  exit 1
}
puts "flat_timing: PASS"
exit 0
