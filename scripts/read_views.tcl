# Hand-off views read back

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# Return a view's path, and stop if it is missing or empty.
proc view {name} {
  set path $::env(VIEW_DIR)/$name
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(READ_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

proc report_corners {corners} {
  foreach corner $corners {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "no [expr {$delay eq "max" ? "setup" : "hold"}] path at $corner"
      }
      set path [lindex $paths 0]
      puts [format "readback: %s %s worst slack %.1f ps at %s" $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Time the netlist of a level with its parasitics and one mode's constraints, at every corner.
proc read_netlist {level mode} {
  set corners {ss tt ff}
  foreach lef $::env(READ_LEF_FILES) {
    read_lef $lef
  }
  if {$level eq "top"} {
    read_lef [view ../txd_lane/txd_lane.lef]
  }
  read_libraries $corners
  read_verilog [view txd_$level.v]
  link_design txd_$level
  puts "readback: linked txd_$level, [llength [get_cells *]] instances"
  read_sdc [view txd_$level.$mode.sdc]
  foreach corner $corners {
    read_spef -corner $corner [view txd_${level}_$corner.spef]
  }
  report_parasitic_annotation
  report_corners $corners
  verdict 1 "txd_$level netlist, parasitics and $mode constraints load and time at [join $corners {, }]"
}

# Place the top's abstract and timing model in a wrapper, and time its ports against core_clk_out.
proc read_abstract {} {
  set corners {ss tt ff}
  foreach lef $::env(READ_LEF_FILES) {
    read_lef $lef
  }
  read_lef [view txd_top.lef]
  set master [[ord::get_db] findMaster txd_top]
  if {$master eq "NULL"} {
    error "txd_top.lef has no macro txd_top"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "readback: txd_top abstract %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]

  # Collect the signal pins as buses and the supply pins.
  set buses [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  verdict [expr {[lsort $supplies] eq {VDD VDD_PLL VSS}}] "txd_top abstract has the supply pins VDD, VDD_PLL and VSS ([lsort $supplies])"

  # Write the wrapper.
  set wrapper $::env(READ_BUILD)/txd_top_wrapper.v
  set file [open $wrapper w]
  puts $file "module txd_top_wrapper ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {bus bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $file "  [dict get $directions $bus] $range$bus;"
    lappend connections ".$bus\($bus\)"
  }
  puts $file "  txd_top u_top ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  read_libraries $corners
  foreach corner $corners {
    read_liberty -corner $corner [view txd_top_$corner.lib]
  }
  read_verilog $wrapper
  link_design txd_top_wrapper

  # Clock the core from the forwarded clock pin, as a neighbour does, and apply the specification's port
  # delays: 420 ps north, 380 ps south and 5 ns on APB.
  create_clock -name core_clk -period 943 [get_pins u_top/core_clk_out]
  create_clock -name pclk -period 10000 [get_ports pclk]
  create_clock -name ref_clk -period 26042 [get_ports ref_clk]
  set north_inputs [get_ports {req_valid req_hdr* req_pair* l2_req_ready l2_rsp_valid l2_rsp_data*}]
  set north_outputs [get_ports {req_ready l2_req_valid l2_req_data* l2_rsp_credit l2_rst_n}]
  set_input_delay 420 -clock core_clk $north_inputs
  set_output_delay 420 -clock core_clk $north_outputs
  set_input_delay 380 -clock core_clk [get_ports tex_ready*]
  set_output_delay 380 -clock core_clk [get_ports {tex_valid* tex_data*}]
  set_input_delay 5000 -clock pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set_output_delay 5000 -clock pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_load 5 [all_outputs]

  # Every core port must be timed against core_clk_out. Outputs without any arc in the model are constant.
  set ports [concat $north_inputs $north_outputs [get_ports {tex_ready* tex_valid* tex_data*}]]
  set untimed {}
  set constant {}
  foreach port $ports {
    set direction [get_property $port direction]
    set paths [expr {$direction eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port]}]
    if {[llength $paths]} {
      continue
    }
    if {$direction eq "output" && ![llength [get_timing_edges -to [get_pins u_top/[get_name $port]]]]} {
      lappend constant [get_name $port]
    } else {
      lappend untimed [get_name $port]
    }
  }
  if {[llength $constant]} {
    puts "readback: outputs without an arc in the model, so constant: [join $constant {, }]"
  }
  verdict [expr {[llength $untimed] == 0}] "every core port of the timing model is timed against core_clk_out\
    ([llength $ports] ports, [llength $untimed] untimed[expr {[llength $untimed] ? ", such as [lindex $untimed 0]" : ""}])"
  report_corners $corners
  verdict 1 "txd_top abstract and timing model load in a wrapper and time at [join $corners {, }]"
}

set task $::env(READ_TASK)
if {[catch {
  if {$task eq "abstract"} {
    read_abstract
  } else {
    read_netlist $::env(VIEW_LEVEL) $task
  }
} message]} {
  puts "FAIL the readback could not run: $message"
  incr failures
}
if {$failures} {
  puts "read_views: FAIL ($failures)"
  exit 1
}
puts "read_views: PASS"
exit 0
