# Counter saturation ECO: setup and hold of the counters' paths and of the whole top at one corner, on
# extracted wires, in the functional mode. Each corner runs in a session of its own, so that no arrival
# mixes the two. The lines that start with "timing" are the stage's record.

source [file dirname [info script]]/../top/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set label "$::env(TIMING_LABEL) $::env(TIMING_CORNER)"

# Return the worst slack in ps of the paths to some pins, or of all paths where none are given.
proc worst {side pins} {
  if {[llength $pins]} {
    set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    error "timing: no [expr {$side eq {max} ? {setup} : {hold}}] path found"
  }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

proc line {what pins} {
  global label
  puts [format "timing %-9s %-28s setup %8.1f ps  hold %8.1f ps" $label $what [worst max $pins] [worst min $pins]]
}

line "whole top" {}
foreach counter {req miss beat} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells u_ctl.u_csr.${counter}_count*] -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 32} {
    error "timing: [llength $pins] D pins of ${counter}_count, 32 expected"
  }
  line "[string toupper $counter]_COUNT D pins" $pins
  report_checks -path_delay max -to $pins -digits 1
}

# The paths through the nets that the ECO made, where they exist
set eco_nets [get_nets -quiet eco_saturate_*]
if {[llength $eco_nets]} {
  report_checks -path_delay max -through $eco_nets -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
  report_checks -path_delay min -through $eco_nets -digits 1
}
