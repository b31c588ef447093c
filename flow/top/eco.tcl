# Shared top ECO on the routed database

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set spef $results/eco.spef

# Return the worst slack of one scene in ps.
proc worst_slack {side scene} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -scenes [get_scenes $scene]]
  if {![llength $paths]} {
    error "eco: no $side paths in scene $scene"
  }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

# Print the worst setup and hold slack of each mode and corner, and return them by scene.
proc report_modes {label} {
  set slacks {}
  foreach scene {slow fast shift_slow shift_fast} {
    set setup [worst_slack max $scene]
    set hold [worst_slack min $scene]
    puts [format "eco: %-6s %-10s setup %8.2f ps  hold %8.2f ps" $label $scene $setup $hold]
    dict set slacks $scene [list $setup $hold]
  }
  return $slacks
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

# Count the pins over their slew limit, scan_en's tree included, as sign-off counts them.
proc slew_violations {label} {
  scan_enable_free 1
  set count [sta::max_slew_violation_count]
  puts "eco: $label $count pins over their slew limit"
  if {$count > 0} {
    report_check_types -max_slew -violators -digits 1
  }
  scan_enable_free 0
  return $count
}

# Keep hold slack in hand in the shift mode on paths from the inputs, and more from scan_in. The
# later setting wins on scan_in's paths.
proc shift_hold_margins {inputs scan_inputs} {
  set_mode shift
  set_path_margin -hold -from [all_inputs -no_clocks] $inputs
  set_path_margin -hold -from [get_ports scan_in*] $scan_inputs
  puts "eco: shift-mode hold keeps $inputs ps in hand from the inputs and $scan_inputs ps from scan_in"
}

# Count the router's markers in the database, none if it has never stored any.
proc router_markers {block} {
  set category [$block findMarkerCategory DRC]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

# Extract the routed wires with the platform's rules. Faults at the router's markers are kept, so that
# the rest can be timed.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}

# Give each mode two scenes of its own. The first set_mode takes over the slow and fast scenes of setup
# and drops the constraints read there.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(TOP_MACRO_LIB_FILES)]
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
extract_routed $spef

# Read the constraints once the parasitics are in. The port budgets then count from the same registers'
# mean arrival as sign-off's, which reads its parasitics first too.
foreach {mode sdc} [list func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Time the routed database
set before [report_modes before]
set slews_before [slew_violations before]
set markers_before [router_markers $block]
puts "eco: before, $markers_before router markers"

# Note each cell's master and place and each net's pins, to find what the edits change.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
proc layout_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  list $cells $pins
}

# Legalize the new and resized cells of an edit, route every net whose pins changed or moved, and return
# the router's markers. The edit runs between global_route -start_incremental and this.
proc route_edits {block snapshot markers_before} {
  lassign $snapshot cells pins

  # Sort the cells into new, resized and untouched.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells"

  # Legalize only the new and resized cells.
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Destroy the wires of every net whose pins changed or moved.
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [lrange [dict get $cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]] ||
        [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets changed, wires of $destroyed destroyed"

  global_route -end_incremental -congestion_report_file $::results/eco_congestion.rpt

  # Route the changed nets in detail. The router can stop on a pin that it finds no way into
  # (DRT-1231), also on a net that the edits did not touch: destroy that net's wires too and route again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::results/eco_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message$route_log] || ![llength $blocked] || $attempt > 3} {
      error "eco: detailed routing failed: $message"
    }
    foreach {line pin_name} $blocked {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        puts "eco: no access to $pin_name, routing [[$iterm getNet] getName] anew"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  set markers_after [router_markers $block]
  puts "eco: after, $markers_after router markers"

  # Route again from the wires that stand while the router leaves more markers than it found, because a
  # further call goes on from the last.
  for {set round 1} {$markers_after > $markers_before && $round <= 6} {incr round} {
    detailed_route -output_drc $::results/eco_drc.rpt -verbose 1
    set markers_after [router_markers $block]
    puts "eco: after round $round more, $markers_after router markers"
  }
  return $markers_after
}

set snapshot [layout_snapshot $block]
global_route -start_incremental

# Balance the lanes' clock pins on the extracted wires. The tree stage balances them on estimates,
# which left lane 3's pin 12 ps before lane 0's once routed and broke setup from tex_ready[3] by 11.5 ps
# (run r32). The branch buffers of an early lane are swapped from SLVT to LVT one at a time while its pin
# stays more than 2 ps before the latest; the cells keep their size and pins.
proc lane_pin_arrival {lane} {
  get_property [get_pins $lane/clk] arrival_max_rise
}
set_mode func
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "txd_lane" ? [$inst getName] : [continue]}}]
set latest [tcl::mathfunc::max {*}[lmap lane $lanes {lane_pin_arrival $lane}]]
foreach lane $lanes {
  set branch_names [lsort -decreasing -dictionary [lmap inst [$block getInsts] {
    expr {[string match clk_${lane}_* [$inst getName]] && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]]
  foreach name $branch_names {
    set before_swap [lane_pin_arrival $lane]
    if {$before_swap >= $latest - 2.0} {
      break
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] {_L}]]
    if {[lane_pin_arrival $lane] - $latest > $latest - $before_swap} {
      $inst swapMaster $master
      break
    }
  }
  puts [format "eco: %s clock pin at %.1f ps, the latest at %.1f ps" $lane [lane_pin_arrival $lane] $latest]
}

# Repair the slews of scan_en's tree with its case analysis lifted. The constant that both modes put on
# scan_en makes the timer skip the whole tree, so repair_design never sees it, while sign-off's
# electrical check still reads its slews. The margin of 20% covers the wires of the buffers that this
# repair adds, which are routed only after it: one that drove 75 um along the band read 333 ps against
# the 320 ps limit once extracted at a margin of 5%.
scan_enable_free 1
repair_design -slew_margin 20
scan_enable_free 0

# Repair hold in the shift mode, and only at the ends under their margin. The functional mode drops
# hold from scan_in, so buffers on those paths cost it nothing.
shift_hold_margins 8 28
repair_timing -hold -hold_margin 0 -hold_missed_only

# Repair functional hold at the ends that miss it on the extracted wires, with a margin for the new
# ones. The routing stage repairs hold on global routes, and a register of the link slots read -0.2 ps
# at FF once extracted (run r31).
set_mode func
repair_timing -hold -hold_margin 3 -hold_missed_only

# Win back functional setup that the slew and hold buffers took, with a margin for the new wires.
repair_timing -setup -skip_pin_swap -setup_margin 8
global_connect

set markers_after [route_edits $block $snapshot $markers_before]

# Extract the routed ECO.
extract_routed $spef
set slews_after [slew_violations after]

# Repair the slews that the routed wires of new buffers still break, on the extracted wires, and route
# again. The margin of 20% left one wire of the slew repair at 339 ps against the 320 ps limit in the
# band (run r40): a BUFx2 that drove 56 um there.
for {set round 1} {$slews_after > 0 && $round <= 2} {incr round} {
  set snapshot [layout_snapshot $block]
  global_route -start_incremental
  scan_enable_free 1
  repair_design -slew_margin 20
  scan_enable_free 0
  global_connect
  set markers_after [route_edits $block $snapshot $markers_before]
  extract_routed $spef
  set slews_after [slew_violations "after slew round $round,"]
}

# Time the routed ECO on fresh parasitics. On run r14's routed database this session read hold from
# the north inputs about 2 ps and from scan_in 8 to 18 ps more optimistic than sign-off did, so the
# check keeps that much in hand. The repair aims 6 to 8 ps further, because the new wires took up to 6 ps
# (run r16).
shift_hold_margins 2 20
set after [report_modes after]
set_mode shift
report_checks -path_delay min -from [all_inputs -no_clocks] -scenes [get_scenes shift_*] -group_path_count 8 \
  -endpoint_path_count 1 -format end
set_mode func

write_db $results/eco.odb

# Stop on more markers than before, a slew over its limit or shift-mode hold missed. A functional
# slack that met may not fail, and one that failed may not get worse. Hold buffers on paths that share
# their start with a setup path cost setup, so a met slack may shrink.
set failures {}
if {$markers_after > $markers_before} {
  lappend failures "$markers_after router markers against $markers_before before"
}
if {$slews_after > 0} {
  lappend failures "$slews_after pins over their slew limit"
}
foreach scene {shift_slow shift_fast} {
  if {[lindex [dict get $after $scene] 1] < 0} {
    lappend failures "shift-mode hold [lindex [dict get $after $scene] 1] ps in $scene"
  }
}
foreach scene {slow fast} {
  foreach side {0 1} check {setup hold} {
    set was [lindex [dict get $before $scene] $side]
    set now [lindex [dict get $after $scene] $side]
    set floor [expr {$was < 0 ? $was : 0.0}]
    if {$now < $floor} {
      lappend failures "functional $check $now ps in $scene against $was ps before"
    }
  }
}
if {[llength $failures]} {
  error "eco: [join $failures {; }]"
}
puts "eco: passed"
