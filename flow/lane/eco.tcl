# Decode lane timing ECO

set ::env(LANE_DB) [expr {$::env(ECO_STEP) eq "check" ? "$::env(LANE_BUILD)/eco.odb" : "$::env(LANE_BUILD)/route.odb"}]
set ::env(CLOCK_TREE_BUILT) 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set swap_list $results/eco_swaps.txt

# Choose the swaps on extracted wires, make them on the routed database as it was saved, and check both
# corners, each step in a session of its own.
switch -- $::env(ECO_STEP) {
  apply {
    set handle [open $swap_list]
    set count 0
    foreach {name master} [read $handle] {
      [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $master]
      incr count
    }
    close $handle
    puts "eco: $count swaps made"
    write_db $results/eco.odb
    write_def $results/eco.def
  }
  check {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    if {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0} {
      error "eco: timing fails after the swaps"
    }
  }
  choose {
    # Time on the extracted wires at the slow corner, as the finish stage does. Extraction drops the
    # router's patches from the database in memory, so the swaps are only chosen here.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

    # Swap the logic cells of the paths that miss the setup margin to their SLVT twins, a round at a time,
    # until none miss it. The twin has the same footprint and pins, so no wire changes. The router's own
    # repair left the lane with spare cells 5.7 ps short at SS on one cone into the output buffer's part
    # registers, behind 28 ps of skew from a clock gate (run r66), and repair that may pick SLVT freely
    # takes the lane far over the SLVT share. Up to 16 rounds are allowed, because the lane of 358fe80 was
    # still gaining in the eighth (worst -1.4 ps before it, 15 cells) and ended 0.8 ps short.
    set margin 10.0
    set swapped 0
    set swaps {}
    for {set round 1} {$round <= 16} {incr round} {
      set paths [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin]
      if {![llength $paths]} {
        break
      }
      set cells {}
      foreach path $paths {
        foreach point [get_property $path points] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if {$iterm ne "NULL" && $iterm ne ""} {
            lappend cells [$iterm getInst]
          }
        }
      }
      set count 0
      foreach inst [lsort -unique $cells] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem vt] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $stem]} {
          continue
        }
        set twin [$db findMaster ${stem}_ASAP7_75t_SL]
        if {$twin eq "NULL" || $twin eq ""} {
          continue
        }
        $inst swapMaster $twin
        lappend swaps [$inst getName] [$twin getName]
        incr count
      }
      puts [format "eco: round %d, %d paths under %.1f ps, worst %.2f ps, %d cells swapped to SLVT" $round \
        [llength $paths] $margin [get_property [lindex $paths 0] slack] $count]
      incr swapped $count
      if {$count == 0} {
        break
      }
    }
    puts "eco: $swapped cells swapped to SLVT"

    # Keep the swaps for the apply step.
    set handle [open $swap_list w]
    puts $handle $swaps
    close $handle
  }
  default {
    error "eco: unknown step $::env(ECO_STEP)"
  }
}
