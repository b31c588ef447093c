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

proc flat_timing {} {
  set mode $::env(FLAT_MODE)
  source [file dirname [info script]]/flat_design.tcl

  # Count drivers without parasitics. Only port nets may lack them, because the top's SPEF starts at the
  # port pins.
  report_parasitic_annotation

  # The lane's clk pin is the clock's way in, so paths through it are clock paths and are left out.
  set boundary {}
  foreach pin [get_pins u_lane*/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }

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

      # worst paths that cross a lane boundary
      set crossing [find_timing_paths -path_delay $delay -corner $corner -through $boundary \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
      foreach path $crossing {
        puts [format "  boundary %s %s %s: %.1f ps from %s to %s" $mode $corner $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      if {[llength $crossing]} {
        report_checks -path_delay $delay -corner $corner -through $boundary -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1
      }
    }
  }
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
