# Core clock insertion and skew over both levels

set insertion_limit 595.0
set skew_limit 100.0
set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc clock_check {} {
  source [file dirname [info script]]/flat_design.tcl

  # Time the arrivals without derates, so that the spread is that of the tree alone.
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay

  # Every register and SRAM clock pin of both levels behind the PLL pin, at each corner.
  set sinks [all_registers -clock_pins -clock core_clk]
  puts "clock: [llength $sinks] register clock pins on core_clk"
  set names [lmap pin $sinks {get_full_name $pin}]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set count [llength [lsearch -all $names $lane/*]]
    puts "clock: $count of them in $lane"
    if {$count == 0} {
      error "no clock pin of $lane is reached from the PLL pin"
    }
  }

  foreach corner $corners {
    # Skew is the spread of one kind of arrival, late or early, at one corner. The late arrival at one
    # register against the early arrival at another is also given, but not judged: it adds the timer's
    # min and max slews and coupling, which setup and hold timing already cover.
    set spread {late {} early {}}
    set total 0.0
    foreach pin $sinks {
      set rise [get_property $pin arrival_max_rise]
      set rise_early [get_property $pin arrival_min_rise]
      foreach value [list $rise $rise_early] {
        if {$value eq "" || $value eq "INF"} {
          error "no arrival at [get_full_name $pin]"
        }
      }
      set total [expr {$total + ($rise + $rise_early) / 2}]
      foreach kind {late early} value [list $rise $rise_early] {
        set range [dict get $spread $kind]
        if {![llength $range]} {
          set range [list $value [get_full_name $pin] $value [get_full_name $pin]]
        }
        if {$value < [lindex $range 0]} {
          lset range 0 $value
          lset range 1 [get_full_name $pin]
        }
        if {$value > [lindex $range 2]} {
          lset range 2 $value
          lset range 3 [get_full_name $pin]
        }
        dict set spread $kind $range
      }
    }
    lassign [dict get $spread late] late_min late_min_pin latest latest_pin
    lassign [dict get $spread early] earliest earliest_pin early_max early_max_pin
    set skew_late [expr {$latest - $late_min}]
    set skew_early [expr {$early_max - $earliest}]
    set skew [expr {max($skew_late, $skew_early)}]
    puts [format "clock %s: late arrivals %.1f to %.1f ps (%s to %s)" $corner $late_min $latest $late_min_pin $latest_pin]
    puts [format "clock %s: early arrivals %.1f to %.1f ps (%s to %s)" $corner $earliest $early_max $earliest_pin \
      $early_max_pin]
    puts [format "clock %s: latest late against earliest early arrival %.1f ps, not judged" $corner \
      [expr {$latest - $earliest}]]
    verdict [expr {$latest <= $::insertion_limit}] [format "%s insertion %.1f ps, at most %.0f" $corner $latest $::insertion_limit]
    verdict [expr {$skew <= $::skew_limit}] [format "%s skew %.1f ps (late %.1f, early %.1f), at most %.0f" $corner $skew \
      $skew_late $skew_early $::skew_limit]
    # Compare the forwarded clock at its port with the mean register arrival. No limit applies, so the
    # figure is reported alone, but a port that the PLL pin does not reach fails the check. Such a port
    # reads an arrival of zero, because the port is the source of its own generated clock.
    set mean [expr {$total / [llength $sinks]}]
    set port [get_ports core_clk_out]
    set forwarded [get_property $port arrival_max_rise]
    if {![string is double -strict $forwarded] || $forwarded <= 0.0 || $forwarded > 1e6} {
      error "no arrival at core_clk_out"
    }
    puts [format "clock %s: core_clk_out at %.1f ps, mean register arrival %.1f ps, %+.1f ps from it" $corner \
      $forwarded $mean [expr {$forwarded - $mean}]]
  }
}

if {[catch clock_check message]} {
  puts "FAIL the check could not run: $message"
  incr failures
}
if {$failures} {
  puts "clock_check: FAIL ($failures)"
  exit 1
}
puts "clock_check: PASS"
exit 0
