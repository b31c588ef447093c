# Port budgets of the lanes and the top ports, against the routed design of both levels

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# Lane port groups: ports, direction, the lane's budget max and min, and the mode that times them, from
# the budget table that the lane's constraints are written from.
set lane_groups [exec python3 [file dirname [info script]]/lane_budgets.py tcl]

# The top keeps at least 15 ps beyond its measured arrival at the max side and 10 ps at the min side in
# every build, as the specification's "Lane port budgets" sets them. The max budgets are set 20 ps out,
# so that 5 ps absorb the change of the top's figures from one build to the next.
set top_margin_max 15.0
set top_margin_min 10.0
# Top port groups: name, ports, direction, clock, budget max and min.
set top_groups {
  north   {req_valid req_hdr* req_pair* l2_req_ready l2_rsp_valid l2_rsp_data*} input  core_clk 420  0
  north   {req_ready l2_req_valid l2_req_data* l2_rsp_credit l2_rst_n}           output core_clk 420  0
  south   {tex_ready*}                                                       input  core_clk 380  0
  south   {tex_valid* tex_data*}                                             output core_clk 380  0
  APB     {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}           input  pclk     5000 0
  APB     {apb_prdata* apb_pready apb_pslverr}                               output pclk     5000 0
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Return a pin's arrival of the rising clock edge, early or late.
proc clock_arrival {pin delay} {
  set value [get_property $pin arrival_${delay}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Return the worst of a pin's rise and fall values of one property, or "" where it has none.
proc pin_value {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Read the times at the lane pins of one mode at one corner, in the top timed against the lane's views.
# There each lane pin is a pin of its own with its own times. In the flat design a lane pin lies inside a
# net, and the timer gives it the times of the net's driver, which for a lane output is the lane's last
# cell: the lane's wire from that cell to its pin would be counted as the top's, and for a lane input the
# top's wire up to the pin would be left out. Inputs give the late and early arrival, outputs the late and
# early required time. Uncertainty is left out, because the lane's own constraints add it. Returns a dict
# of group ports to a list of {pin late early}, and the number of pins without timing by group.
proc lane_pin_times {mode corner} {
  set_clock_uncertainty 0 [all_clocks]
  set times {}
  foreach {ports direction budget_max budget_min group_mode} $::lane_groups {
    if {$group_mode ne $mode} {
      continue
    }
    set found {}
    set missing 0
    foreach lane $::lanes {
      foreach pattern $ports {
        foreach pin [get_pins -quiet $lane/$pattern] {
          if {$direction eq "input"} {
            set late [pin_value $pin arrival_max max]
            set early [pin_value $pin arrival_min min]
          } else {
            set late [pin_value $pin required_max min]
            set early [pin_value $pin required_min max]
          }
          if {$late eq "" || $early eq ""} {
            incr missing
            continue
          }
          lappend found [list [get_full_name $pin] $late $early]
        }
      }
    }
    dict set times $ports [list $found $missing]
  }
  return $times
}

# Find each lane's mean register arrival in the flat design, midway between early and late, where its
# budgets count from.
proc lane_means {mode corner} {
  set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
  set means {}
  foreach lane $::lanes {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      set name [get_full_name $pin]
      if {![string match $lane/* $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set late [clock_arrival $pin max]
      set early [clock_arrival $pin min]
      if {$late eq "" || $early eq ""} {
        continue
      }
      set sum [expr {$sum + ($late + $early) / 2.0}]
      incr count
    }
    if {$count == 0} {
      error "no register clock pin of $lane on $clock"
    }
    dict set means $lane [expr {$sum / $count}]
    puts [format "budgets: %s %s %s mean register arrival %.1f ps over %d registers" $mode $corner $lane \
      [dict get $means $lane] $count]
  }
  return $means
}

# Measure the lane's ports at one corner from the pin times and the mean register arrivals. Inputs are the
# arrival at the lane pin after the lane's mean register arrival. Outputs are the time outside the lane,
# from the pin's required time, as the lane's output delay counts it.
proc measure_lanes {mode corner times means period results} {
  foreach {ports direction budget_max budget_min group_mode} $::lane_groups {
    if {$group_mode ne $mode} {
      continue
    }
    if {![dict exists $times $ports]} {
      error "the lane group $ports has no pin times at $corner"
    }
    lassign [dict get $times $ports] found missing
    set worst ""
    set best ""
    set measured 0
    foreach entry $found {
      lassign $entry name late early
      set mean [dict get $means [lindex [split $name /] 0]]
      if {$direction eq "input"} {
        set late [expr {$late - $mean}]
        set early [expr {$early - $mean}]
      } else {
        set late [expr {$period + $mean - $late}]
        set early [expr {$mean - $early}]
      }
      incr measured
      if {$worst eq "" || $late > [lindex $worst 0]} {
        set worst [list $late $name]
      }
      if {$best eq "" || $early < [lindex $best 0]} {
        set best [list $early $name]
      }
    }
    if {$measured == 0} {
      error "no pin of the lane group $ports has a $mode timing at $corner"
    }
    puts [format "budgets: lane %s %s: max %.1f ps at %s, min %.1f ps at %s, %d pins, %d without timing" \
      $ports $corner [lindex $worst 0] [lindex $worst 1] [lindex $best 0] [lindex $best 1] $measured $missing]
    puts $results [list lane $ports $direction $corner $budget_max $budget_min [lindex $worst 0] [lindex $best 0] \
      [lindex $worst 1] [lindex $best 1] $measured $missing]
  }
}

# Measure the top's ports at one corner. The core's budgets count from the arrival on core_clk_out at
# its pin, which is where the neighbours' registers are clocked, and APB from pclk as the constraints set
# it. Each budget is applied, and the worst slack of the group is its margin.
proc measure_top {corner results} {
  set clock_out [get_ports core_clk_out]
  set out_late [clock_arrival $clock_out max]
  set out_early [clock_arrival $clock_out min]
  if {$out_late eq "" || $out_early eq ""} {
    error "no arrival of core_clk at core_clk_out"
  }
  puts [format "budgets: core_clk reaches core_clk_out at %.1f to %.1f ps at %s" $out_early $out_late $corner]
  puts $results [list clock_out $corner $out_early $out_late]
  foreach {name patterns direction clock budget_max budget_min} $::top_groups {
    set ports [get_ports $patterns]
    if {$clock eq "core_clk"} {
      if {$direction eq "input"} {
        set_input_delay [expr {$out_late + $budget_max}] -clock core_clk -max $ports
        set_input_delay [expr {$out_early + $budget_min}] -clock core_clk -min $ports
      } else {
        set_output_delay [expr {$budget_max - $out_early}] -clock core_clk -max $ports
        set_output_delay [expr {$budget_min - $out_late}] -clock core_clk -min $ports
      }
    }
  }
  foreach {name patterns direction clock budget_max budget_min} $::top_groups {
    set setup ""
    set hold ""
    foreach port [get_ports $patterns] {
      set from [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        set path [lindex [find_timing_paths $from $port -path_delay $delay] 0]
        if {$path eq ""} {
          continue
        }
        set slack [get_property $path slack]
        set point [get_full_name [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]]
        set variable [expr {$delay eq "max" ? "setup" : "hold"}]
        if {[set $variable] eq "" || $slack < [lindex [set $variable] 0]} {
          set $variable [list $slack [get_full_name $port] $point]
        }
      }
    }
    if {$setup eq "" || $hold eq ""} {
      error "no timed path at the $name ${direction}s at $corner"
    }
    puts [format "budgets: top %s %ss %s: setup margin %.1f ps at %s, hold margin %.1f ps at %s" $name $direction \
      $corner [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
    puts $results [list top $name $direction $corner $budget_max $budget_min [lindex $setup 0] [lindex $hold 0] \
      [lindex $setup 1] [lindex $hold 1]]
  }
}

# Time the lane alone with its own constraints of one mode, as its sign-off does, and record the worst
# setup and hold slack of each port group measured in that mode. This is the lane's share of the path.
proc measure_lane_alone {mode corner results} {
  set slow [expr {$corner eq "slow"}]
  foreach lib $::env([expr {$slow ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]) {
    read_liberty $lib
  }

  # Drop the lane's fill and tap cells, which have no timing view.
  set source [open $::env(LANE_NETLIST)]
  set text [read $source]
  close $source
  regsub -all {\n\s*(FILLER|TAPCELL|DECAP)\w*\s+[^;]*;} $text "" text
  set netlist $::env(FLAT_BUILD)/txd_lane_alone.v
  set copy [open $netlist w]
  puts $copy $text
  close $copy
  read_verilog $netlist
  link_design txd_lane

  # Read the constraints between two reads of the parasitics, as sign-off does.
  set spef $::env([expr {$slow ? "LANE_SLOW_SPEF" : "LANE_FAST_SPEF"}])
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(LANE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef

  foreach {ports direction budget_max budget_min group_mode} $::lane_groups {
    if {$group_mode ne $mode} {
      continue
    }
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths $from [get_ports $ports] -path_delay $delay] 0]
      if {$path eq ""} {
        error "the lane alone has no $delay path at $ports in the $mode mode at $corner"
      }
      lappend slacks [get_property $path slack]
    }
    puts [format "budgets: lane alone %s %s %s: setup slack %.1f ps, hold slack %.1f ps" $ports $mode $corner {*}$slacks]
    puts $results [list alone $ports $direction $corner {*}$slacks]
  }
}

proc port_budgets {} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNERS)
  if {[info exists ::env(LANE_SDC)]} {
    set results [open $::env(FLAT_BUILD)/port_budgets_alone_${mode}_$corner.txt w]
    measure_lane_alone $mode $corner $results
    close $results
    return
  }
  # the lane pins in the top against the lane's views, then the mean register arrivals and the top's
  # ports in both levels flat
  set level top
  source [file dirname [info script]]/flat_design.tcl
  set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
  set period [get_property [get_clocks $clock] period]
  set times [lane_pin_times $mode $corner]
  set level flat
  source [file dirname [info script]]/flat_design.tcl
  set means [lane_means $mode $corner]
  set results [open $::env(FLAT_BUILD)/port_budgets_${mode}_$corner.txt w]
  if {$mode eq "func"} {
    measure_top $corner $results
  }
  measure_lanes $mode $corner $times $means $period $results
  close $results
}

# Write the measurements of every mode and corner as tables. A group missing at a corner fails.
proc budget_table {} {
  set folder $::env(FLAT_BUILD)
  set rows {}
  foreach kind {{} alone_} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set file [open $folder/port_budgets_${kind}${mode}_$corner.txt]
        foreach line [split [string trim [read $file]] "\n"] {
          lappend rows $line
        }
        close $file
      }
    }
  }

  # Judge each lane group at both ends: the top's margin beyond its measured figures, and the lane's own
  # slack against the budget.
  set lane_rows {}
  set broken_groups 0
  foreach {ports direction budget_max budget_min mode} $::lane_groups {
    set cells [list "``$ports``" [expr {$direction eq "input" ? "input delay" : "output delay"}] $mode \
      "$budget_max / $budget_min"]
    set margins {}
    set setups {}
    set holds {}
    foreach corner {slow fast} {
      set found [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 3 \
        [lsearch -all -inline -exact -index 0 $rows lane] $corner] $ports]
      if {$found eq ""} {
        error "lane group $ports was not measured at the $corner corner"
      }
      lassign $found - - - - - - late early
      lappend cells [format "%.1f / %.1f" $late $early]
      lappend margins [expr {$budget_max - $late}] [expr {$early - $budget_min}]
      set alone [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 3 \
        [lsearch -all -inline -exact -index 0 $rows alone] $corner] $ports]
      if {$alone eq ""} {
        error "lane group $ports was not timed in the lane alone at the $corner corner"
      }
      lappend setups [lindex $alone 4]
      lappend holds [lindex $alone 5]
    }
    # The top's margin is judged at the max side at SS and at the min side at FF, where each binds. The
    # other corner must still keep the budget.
    set max_margin [lindex $margins 0]
    set min_margin [lindex $margins 3]
    set lane_setup [tcl::mathfunc::min {*}$setups]
    set lane_hold [tcl::mathfunc::min {*}$holds]
    lappend cells [format "%.1f / %.1f" $max_margin $min_margin] [format "%.1f / %.1f" $lane_setup $lane_hold]
    set broken {}
    if {$max_margin < $::top_margin_max} {
      lappend broken [format "top keeps %.1f ps at max" $max_margin]
    }
    if {$min_margin < $::top_margin_min} {
      lappend broken [format "top keeps %.1f ps at min" $min_margin]
    }
    if {[lindex $margins 2] < 0} {
      lappend broken [format "top breaks max by %.1f ps at FF" [expr {-[lindex $margins 2]}]]
    }
    if {[lindex $margins 1] < 0} {
      lappend broken [format "top breaks min by %.1f ps at SS" [expr {-[lindex $margins 1]}]]
    }
    if {$lane_setup < 0} {
      lappend broken [format "lane setup %.1f ps" $lane_setup]
    }
    if {$lane_hold < 0} {
      lappend broken [format "lane hold %.1f ps" $lane_hold]
    }
    if {[llength $broken]} {
      incr broken_groups
    }
    lappend cells [expr {[llength $broken] ? [join $broken ", "] : "met"}]
    lappend lane_rows $cells
  }

  set top_rows {}
  foreach {name patterns direction clock budget_max budget_min} $::top_groups {
    set cells [list "$name ${direction}s" [expr {$clock eq "core_clk" ? "``core_clk_out`` at its pin" : "``pclk``"}] \
      "$budget_max / $budget_min"]
    set worst_setup ""
    set worst_hold ""
    foreach corner {slow fast} {
      set found [lsearch -inline -exact -index 2 [lsearch -all -inline -exact -index 3 \
        [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows top] $name] $corner] $direction]
      if {$found eq ""} {
        error "top $name ${direction}s were not measured at the $corner corner"
      }
      lassign $found - - - - - - setup hold
      lappend cells [format "%.1f / %.1f" $setup $hold]
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
      }
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
    set broken {}
    if {$worst_setup < 0} {
      lappend broken [format "max broken by %.1f ps" [expr {-$worst_setup}]]
    }
    if {$worst_hold < 0} {
      lappend broken [format "min broken by %.1f ps" [expr {-$worst_hold}]]
    }
    lappend cells [expr {[llength $broken] ? [join $broken ", "] : "met"}]
    lappend top_rows $cells
  }

  set clock_cells {}
  foreach corner {slow fast} {
    set found [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows clock_out] $corner]
    if {$found eq ""} {
      error "no arrival on core_clk_out at the $corner corner"
    }
    lappend clock_cells [format "%.0f to %.0f ps at %s" [lindex $found 2] [lindex $found 3] \
      [expr {$corner eq "slow" ? "SS" : "FF"}]]
  }

  set text ""
  append text ".. list-table:: Lane ports, measured from the mean register arrival of each lane (ps)\n"
  append text "   :header-rows: 1\n\n"
  append text [table_rows [concat [list [list "lane ports" "kind" "mode" "budget max / min" "SS max / min" \
    "FF max / min" "top margin SS max / FF min" "lane slack setup / hold" "state"]] $lane_rows]]
  append text "\n.. list-table:: Top ports, margin of each budget (ps)\n"
  append text "   :header-rows: 1\n\n"
  append text [table_rows [concat [list [list "top ports" "counted from" "budget max / min" \
    "SS margin max / min" "FF margin max / min" "state"]] $top_rows]]
  append text "\nThe core clock reaches ``core_clk_out`` [join $clock_cells { and }].\n"
  set file [open $::env(BUDGET_TABLE) w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
  puts "port_budgets: wrote $::env(BUDGET_TABLE)"
  return $broken_groups
}

proc table_rows {rows} {
  set text ""
  foreach row $rows {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  return $text
}

if {[info exists ::env(BUDGET_TABLE)]} {
  if {[catch budget_table broken]} {
    puts "FAIL the budget table could not be written: $broken"
    exit 1
  }
  if {$broken} {
    puts "port_budgets: FAIL, $broken lane port groups miss a budget at one end"
    exit 1
  }
  puts "port_budgets: PASS, every lane port group keeps its budget at both ends"
  exit 0
}

if {[catch port_budgets message]} {
  puts "FAIL the budgets could not be measured: $message"
  incr failures
}
if {$failures} {
  puts "port_budgets: FAIL ($failures)"
  exit 1
}
puts "port_budgets: PASS"
exit 0
