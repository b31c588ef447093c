# Hand-off views of a level

set level $::env(VIEW_LEVEL)
set views $::env(VIEW_DIR)
set ::env(CLOCK_TREE_BUILT) 1
if {$level eq "lane"} {
  set ::env(LANE_DB) $::env(LANE_BUILD)/final.odb
  set ::env(SDC_FILE) $::env(VIEW_SDC)
  source [file dirname [info script]]/../lane/setup.tcl
} else {
  set ::env(TOP_DB) $::env(TOP_BUILD)/final.odb
  set ::env(TOP_SDC) $::env(VIEW_SDC)
  source [file dirname [info script]]/setup.tcl
}
set_propagated_clock [all_clocks]

# A mode session writes that mode's constraints as the timer holds them, with the budgets' reference pins
# resolved, so that they load without the sign-off command's SDC procedures.
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -no_timestamp $views/txd_$level.$::env(VIEW_MODE).sdc
  puts "views: wrote $views/txd_$level.$::env(VIEW_MODE).sdc"
  exit 0
}
set corner $::env(VIEW_CORNER)

# Extract the routed top and read the result back, because the timer sees no wires until it reads them.
# The router's markers at the lanes' link pins would stop the extraction, so faults are only reported.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $views/txd_top_$corner.spef
read_spef $views/txd_top_$corner.spef
report_parasitic_annotation

# Write this corner's timing model with one corner loaded, so that its clock-to-output is its own.
set model $views/txd_top_$corner.lib
write_timing_model -library_name txd_top_$corner -cell_name txd_top $model
report_clock_latency -clock core_clk
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# The model writer knows only clocks that enter at a port, so the ports of the core clock get no arc.
# Launch each of them, and capture each output, at the clock's arrival on core_clk_out, where the
# neighbours' registers are clocked. The slack of each port's worst path then gives its figure against
# that pin. Uncertainty is left to the reader of the model.
set clock_out [get_ports core_clk_out]
set out_late [get_property $clock_out arrival_max_rise]
set out_early [get_property $clock_out arrival_min_rise]
puts [format "views: core_clk reaches core_clk_out at %.1f to %.1f ps" $out_early $out_late]
set_clock_uncertainty 0 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]

# Find the ports whose paths start and end on the core clock.
proc on_core_clock {path} {
  if {$path eq ""} {
    return 0
  }
  set clocks [lmap end {startpoint_clock endpoint_clock} {get_property $path $end}]
  expr {"" ni $clocks && [lmap clock $clocks {get_name $clock}] eq {core_clk core_clk}}
}
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[on_core_clock [lindex [find_timing_paths -from $port -path_delay max] 0]]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[on_core_clock [lindex [find_timing_paths -to $port -path_delay max] 0]]} {
    lappend core_outputs $port
  }
}
puts "views: [llength $core_inputs] inputs and [llength $core_outputs] outputs on core_clk"
if {![llength $core_inputs] || ![llength $core_outputs]} {
  error "views: no port of the core clock found"
}
set_input_delay $out_late -clock core_clk -max $core_inputs
set_input_delay $out_early -clock core_clk -min $core_inputs
set_output_delay [expr {-$out_early}] -clock core_clk -max $core_outputs
set_output_delay [expr {-$out_late}] -clock core_clk -min $core_outputs

# Return a scalar timing group of the core clock at one port.
proc arc {type values {early 0}} {
  set text "      timing() {\n        related_pin : \"core_clk_out\";\n        timing_type : $type;\n"
  if {$early} {
    append text "        sdf_cond : \"1'b1\";\n"
  }
  foreach {table value} $values {
    append text [format "        %s(scalar) {\n          values(\"%.2f\");\n        }\n" $table $value]
  }
  append text "      }\n"
}

set arcs [dict create]
foreach port $core_inputs {
  set setup [expr {$period - [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]}]
  set hold [expr {-[get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]}]
  dict set arcs [get_name $port] [arc setup_rising [list rise_constraint $setup fall_constraint $setup]][arc hold_rising \
    [list rise_constraint $hold fall_constraint $hold]]
}
foreach port $core_outputs {
  set late [expr {$period - [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]}]
  set early [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  dict set arcs [get_name $port] [arc rising_edge [list cell_rise $late cell_fall $late rise_transition $rise \
    fall_transition $fall]][arc rising_edge [list cell_rise $early cell_fall $early rise_transition $rise \
    fall_transition $fall] 1]
}

# Put the arcs into each port's pin group, and map VDD_PLL to the PLL's own 0.7 V.
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set text ""
set depth 0
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_depth $depth
  }
  set opened [regexp -all {\{} $line]
  set closed [regexp -all {\}} $line]
  if {$pin ne "" && $closed && $depth + $opened - $closed == $pin_depth} {
    if {[dict exists $arcs $pin]} {
      append text [dict get $arcs $pin]
      dict unset arcs $pin
    }
    set pin ""
  }
  set depth [expr {$depth + $opened - $closed}]
  regsub {voltage_map\("VDD_PLL", [0-9.]+\)} $line {voltage_map("VDD_PLL", 0.70)} line
  append text $line "\n"
}
if {[dict size $arcs]} {
  error "views: no pin group in the model for [dict keys $arcs]"
}
set copy [open $model w]
puts $copy [string trimright $text "\n"]
close $copy
puts "views: wrote $model, [expr {[llength $core_inputs] + [llength $core_outputs]}] ports timed against core_clk_out"

# Write the abstract once, from the slow session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/txd_top.lef
  puts "views: wrote $views/txd_top.lef"
}
