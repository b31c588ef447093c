# BEAT_COUNT timing repair on extracted wires

source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/changes.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set spef $results/repair.spef

# Give each mode two scenes of its own. The first set_mode takes over the slow and fast scenes and drops
# the constraints read there.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(TOP_MACRO_LIB_FILES)]
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

# Extract the routed wires with the platform's rules, and read the constraints once the parasitics are
# in, as sign-off does.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}
extract_routed $spef
foreach {mode sdc} [list func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Set scan_en free in both modes, or hold it again at the mode's value.
proc scan_enable_free {free} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
  }
}

# Return the worst slack of one scene in ps, over the whole top or to some pins.
proc worst_slack {side scene {pins {}}} {
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -scenes [get_scenes $scene] {*}$to]
  if {![llength $paths]} {
    error "eco: no $side paths in scene $scene"
  }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

# The ECO's cells, and the pins of the start that the edit rewired or loaded: the data and scan inputs of
# its registers and of the start registers behind the changed logic.
set file [open $results/eco_cells.txt]
set eco_cells [lmap name [split [string trim [read $file]] "\n"] {$block findInst $name}]
close $file
proc eco_endpoints {} {
  global eco_cells
  set ends {}
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        lappend ends $load
      }
    }
  }
  set registers [get_cells -of_objects $ends -filter "is_sequential == true"]
  concat [get_pins -of_objects $registers -filter "lib_pin_name == D"] [get_pins -of_objects $registers -filter "lib_pin_name == SI"]
}

# Print the worst setup and hold of each mode and corner over the top and over the ECO's endpoints.
proc report_modes {label} {
  set ends [eco_endpoints]
  set slacks {}
  foreach scene {slow fast shift_slow shift_fast} {
    set mode [expr {[string match shift* $scene] ? "shift" : "func"}]
    set_mode $mode
    set setup [worst_slack max $scene]
    set hold [worst_slack min $scene]
    set eco_setup [worst_slack max $scene $ends]
    set eco_hold [worst_slack min $scene $ends]
    puts [format "eco: %-7s %-10s setup %8.2f ps  hold %8.2f ps, at the ECO's ends setup %8.2f ps  hold %8.2f ps" \
      $label $scene $setup $hold $eco_setup $eco_hold]
    dict set slacks $scene [list $setup $hold $eco_setup $eco_hold]
  }
  set_mode func
  return $slacks
}
set before [report_modes before]
report_checks -path_delay max -to [eco_endpoints] -format end -group_path_count 5
report_checks -path_delay max -to [eco_endpoints] -fields {fanout cap slew}
set markers_before [router_markers $block]

# Keep repair off every start cell, so that it sizes and buffers only the ECO's cells and nets.
proc open_eco_cells {} {
  global eco_cells
  set_dont_touch [get_cells *]
  foreach inst $eco_cells {
    unset_dont_touch [get_cells [$inst getName]]
  }
  puts "eco: [llength $eco_cells] cells of the ECO open to repair"
}

# Lock every start cell while repair runs, so that it moves none of them, and give each its status back.
proc lock_start_cells {} {
  global block eco_cells
  set status {}
  foreach inst [$block getInsts] {
    if {$inst in $eco_cells} {
      continue
    }
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $status
}
proc unlock_start_cells {status} {
  unset_dont_touch [get_cells *]
  foreach {inst was} $status {
    $inst setPlacementStatus $was
  }
}

# One round of repair: run the given commands with only the ECO's cells open and every start cell
# locked, then legalize and route what they added or resized, which joins the ECO's cells. Return the
# router's markers. The names of the removed fillers and of the rerouted nets go to the given files.
proc repair_round {label commands fillers nets} {
  global block results eco_cells
  open_eco_cells
  set snapshot [layout_snapshot $block]
  global_route -start_incremental
  set status [lock_start_cells]
  uplevel #0 $commands
  global_connect
  unlock_start_cells $status
  set changed [changed_cells $block $snapshot]
  puts "eco: $label added or resized [llength $changed] cells"
  if {[llength $changed]} {
    make_room $block $changed $fillers
    place_changed $block $snapshot
  }
  foreach inst $changed {
    if {$inst ni $eco_cells} {
      lappend eco_cells $inst
    }
  }
  route_changes $block $snapshot $results $nets
}

# Let repair use SLVT cells on the ECO's own cells. The new counter's carry chain is as deep as
# req_count's but stands in the gaps between start cells, and on LVT it missed setup by 90 ps. The ECO
# adds a few hundred cells to a top whose SLVT share is far below the specification's limit.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# the router's own settings for this repair
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
}

# Repair slew, capacitance and fanout of the new nets, scan_en's tree included as the start's ECO stage
# does, with 20% in hand for the wires of the new buffers. Then repair shift-mode hold on the new scan
# links, with the margins of the start's ECO stage, then functional hold and setup with a few ps in hand
# for the new wires.
set repair_slews {
  scan_enable_free 1
  repair_design -slew_margin 20 -cap_margin 20
  scan_enable_free 0
}
set repair_paths {
  set_mode shift
  set_path_margin -hold -from [all_inputs -no_clocks] 8
  set_path_margin -hold -from [get_ports scan_in*] 28
  repair_timing -hold -hold_margin 4 -hold_missed_only
  set_mode func
  repair_timing -hold -hold_margin 4 -hold_missed_only
  repair_timing -setup -setup_margin 8
}
set markers [repair_round repair "$repair_slews\n$repair_paths" $results/repair_fillers.txt $results/repair_nets.txt]

# Time the repaired ECO on fresh parasitics.
extract_routed $spef

# Return the pins of the nets that join an ECO cell whose slew is over the given share of the cells'
# Liberty limit, 320 ps, which sign-off's electrical check applies too. Stop on a pin without a slew.
proc eco_slews_over {share} {
  global eco_cells
  set limit [expr {$share * 320.0}]
  set nets {}
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set over {}
  foreach name [dict keys $nets] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "eco: no slew at [get_full_name $pin]"
      }
      if {$slew > $limit} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
  return $over
}

# Hold the pins of the ECO's nets to 90% of the slew limit. Sign-off's extraction read one of them 10%
# above this stage's (0.3228 against 0.2924 ns at load_slew15425/A, on release 1.2's start): the first
# round had sized that net's driver for the edit's estimated wire and left its 250 um wire to the start
# cell. Where a pin is over, repair slews again on the extracted wires, with the first round's new cells
# open too, and route what that changes.
set slew_share 0.9
scan_enable_free 1
set over [eco_slews_over $slew_share]
scan_enable_free 0
if {[llength $over]} {
  puts "eco: [llength $over] pins of the ECO's nets over 90% of their slew limit: [join $over {, }]"
  set markers [repair_round "the second slew repair" $repair_slews $results/repair_slew_fillers.txt \
    $results/repair_slew_nets.txt]
  extract_routed $spef
  scan_enable_free 1
  set over [eco_slews_over $slew_share]
  scan_enable_free 0
}
set after [report_modes after]
scan_enable_free 1
set slews [sta::max_slew_violation_count]
scan_enable_free 0
puts "eco: $slews pins over their slew limit"
report_checks -path_delay max -to [eco_endpoints] -format end -group_path_count 5
report_checks -path_delay min -to [eco_endpoints] -format end -group_path_count 5
write_db $results/repair.odb

# Stop on markers, a slew over its limit or a missed slack at the ECO's ends.
set failures {}
if {$markers > $markers_before} {
  lappend failures "$markers router markers"
}
if {$slews > 0} {
  lappend failures "$slews pins over their slew limit"
}
if {[llength $over]} {
  lappend failures "[llength $over] pins of the ECO's nets over 90% of their slew limit: [join $over {, }]"
}
dict for {scene slacks} $after {
  lassign $slacks setup hold eco_setup eco_hold
  if {$eco_setup < 0 || $eco_hold < 0} {
    lappend failures "ECO ends in $scene: setup $eco_setup ps, hold $eco_hold ps"
  }
}
if {[llength $failures]} {
  error "eco: [join $failures {; }]"
}
puts "eco: repair passed"
