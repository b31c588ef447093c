# Power of the sustained workload

# The PLL draws the datasheet's 3 mW from VDD_PLL, which its timing model does not carry.
set pll_power_w 0.003
set failures 0

proc power {} {
  foreach name {POWER_CORNER POWER_LIB_FILES POWER_SAIF POWER_SCOPE POWER_LANE_NETLIST TOP_NETLIST TOP_SPEF POWER_LANE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "power: $name is not set"
    }
  }
  foreach file [list $::env(POWER_SAIF) $::env(POWER_LANE_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
      $::env(POWER_LANE_SPEF)] {
    if {![file exists $file]} {
      error "power: $file is missing"
    }
  }
  set corner $::env(POWER_CORNER)

  # Link both levels flat at one corner, the lanes as their routed netlists without fill.
  define_corners $corner
  foreach lib $::env(POWER_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_verilog $::env(POWER_LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design txd_top
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(TOP_SPEF)
  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(POWER_LANE_SPEF)
  }

  # Annotate every pin from the workload's window, and stop if any is left without activity.
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
  set annotation_file $::env(POWER_BUILD)/annotation_$corner.txt
  sta::redirect_file_begin $annotation_file
  report_activity_annotation
  sta::redirect_file_end
  set file [open $annotation_file]
  set annotation [read $file]
  close $file
  puts $annotation
  if {![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    error "power: no annotation count in the report"
  }
  if {$unannotated > 0} {
    error "power: $unannotated pins have no activity from the workload"
  }
  report_power -corner $corner

  # Note each cell's master, and mark the clock network's cells, whose outputs carry a clock.
  set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
  set masters [dict create]
  foreach cell $leaves {
    dict set masters [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
  }
  set clock_cells [dict create]
  foreach pin [get_pins -of_objects $leaves -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      dict set clock_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }

  # Sum every cell's power into the lanes, the top, the SRAMs and the PLL, with the clock tree apart.
  set report_file $::env(POWER_BUILD)/instances_$corner.json
  sta::redirect_file_begin $report_file
  report_power -corner $corner -digits 6 -format json -instances $leaves
  sta::redirect_file_end
  set file [open $report_file]
  set report [read $file]
  close $file
  set parts {lanes 0.0 top 0.0 srams 0.0 pll 0.0 lane_clock 0.0 top_clock 0.0 lane_srams 0.0 top_srams 0.0}
  set srams 0
  set cells 0
  foreach {- name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-0-9.e+]+)} $report] {
    incr cells
    # Compare names without their escapes, which the report and the design write differently.
    set name [string map {\\ {}} $name]
    if {![dict exists $masters $name]} {
      error "power: the report names $name, which is no cell of the design"
    }
    set in_lane [regexp {^u_lane[0-3]/} $name]
    set master [dict get $masters $name]
    if {$name eq "u_pll"} {
      dict set parts pll [expr {[dict get $parts pll] + $total}]
    } elseif {[string match fake* $master]} {
      incr srams
      set part [expr {$in_lane ? "lane_srams" : "top_srams"}]
      dict set parts srams [expr {[dict get $parts srams] + $total}]
      dict set parts $part [expr {[dict get $parts $part] + $total}]
    } else {
      set part [expr {$in_lane ? "lanes" : "top"}]
      dict set parts $part [expr {[dict get $parts $part] + $total}]
      if {[dict exists $clock_cells $name]} {
        set clock_part [expr {$in_lane ? "lane_clock" : "top_clock"}]
        dict set parts $clock_part [expr {[dict get $parts $clock_part] + $total}]
      }
    }
  }
  if {$cells < 100000 || $srams != 28} {
    error "power: read $cells cells and $srams SRAMs from the report, expected about 130,000 and 28"
  }
  dict set parts pll [expr {[dict get $parts pll] + $::pll_power_w}]
  set sum [expr {[dict get $parts lanes] + [dict get $parts top] + [dict get $parts srams] + [dict get $parts pll]}]
  set clock [expr {[dict get $parts lane_clock] + [dict get $parts top_clock]}]
  foreach {label part} {"lanes, logic of all four" lanes "top, logic" top "SRAMs, 24 in the lanes and 4 at the top" srams \
      "PLL, datasheet 3 mW and its pins" pll} {
    puts [format "power %s: %-40s %8.2f mW  %5.1f%%" $corner $label [expr {[dict get $parts $part] * 1e3}] \
      [expr {100.0 * [dict get $parts $part] / $sum}]]
  }
  puts [format "power %s: %-40s %8.2f mW" $corner "total" [expr {$sum * 1e3}]]
  puts [format "power %s: %-40s %8.2f mW  %5.1f%%" $corner "clock tree, both levels" [expr {$clock * 1e3}] \
    [expr {100.0 * $clock / $sum}]]
  puts [format "power %s: %-40s %8.2f mW, top %.2f mW" $corner "clock tree in the lanes" \
    [expr {[dict get $parts lane_clock] * 1e3}] [expr {[dict get $parts top_clock] * 1e3}]]
  puts [format "power %s: %-40s %8.2f mW, top %.2f mW" $corner "SRAMs in the lanes" \
    [expr {[dict get $parts lane_srams] * 1e3}] [expr {[dict get $parts top_srams] * 1e3}]]
}

if {[catch power message]} {
  puts "FAIL the power could not be measured: $message"
  incr failures
}
if {$failures} {
  puts "power: FAIL"
  exit 1
}
puts "power: PASS"
exit 0
