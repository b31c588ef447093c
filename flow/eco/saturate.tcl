# Counter saturation as a metal-only ECO on the released routed top
#
# For each counter of the map (scripts/saturate_map.py), spare cells of the counters' groups are taken
# off their tie to form "all ones" as a tree: NOR2 gates on pairs of QN nets of the bits that have no Q
# net, AND4 gates on the Q nets and those NOR2 outputs, AND4 gates again until two nets are left, and a
# NAND2 of those. An AND2 gates the increment enable with that "not all ones", and the enable's loads
# move to its output. The tree runs beside the counter's own carry chain: gating the enable with the
# chain's carry into bit 31 (run of 2026-12-25 on release 1.4) put the chain twice on one path and
# missed setup by 313 ps at SS. No cell is added, moved, resized or removed; only the changed nets are
# routed again.

source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/changes.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_place $::env(SATURATE_SPARE_PLACE)

# Read the map: one row a counter, with a header line.
proc read_map {path} {
  set file [open $path]
  set rows {}
  set columns {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {![llength $columns]} {
      set columns $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "eco: map line of [llength $fields] fields: $line"
    }
    set row [dict create]
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  close $file
  if {![llength $rows]} {
    error "eco: $path maps no counter"
  }
  return $rows
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  return $net
}

# Centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of a list of instances
proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A spare gate is free when every input is on its group's tie net.
proc spare_free {inst} {
  set group [string range [$inst getName] 0 [string last _ [$inst getName]]-1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
      return 0
    }
  }
  return 1
}

# Return the free spare of a master in the place's groups nearest to a point.
proc nearest_spare {master place x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${place}_* [$inst getName]] || [[$inst getMaster] getName] ne $master ||
        ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance ||
        ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $master left in the $place spare groups"
  }
  return $best
}

# Take a spare off its tie: connect its inputs as given and its output to a new net, and return that net.
# The spare and its tie net are dont_touch, which keeps repair away from them; the spare now does logic
# and stays so, and the tie net is set so again once its pins are moved.
proc use_spare {inst inputs output_name} {
  set block [ord::get_db_block]
  set group [string range [$inst getName] 0 [string last _ [$inst getName]]-1]
  set low [$block findNet ${group}_low]
  $low setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create $block $output_name]
  if {$output eq "NULL"} {
    error "eco: cannot make net $output_name"
  }
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  $low setDoNotTouch 1
  return $output
}

set rows [read_map $::env(SATURATE_MAP)]
set snapshot [layout_snapshot $block]
set markers_before [router_markers $block]
puts "eco: start database has [dict size [lindex $snapshot 0]] cells and $markers_before router markers"
global_route -start_incremental

# Return the driver cell of a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# Take the free spare of a master nearest to the drivers of its input nets, connect the inputs in order to
# the master's input pins, and return the new output net. A gate with fewer nets than inputs takes the
# first net again on the rest, which leaves an AND or NOR unchanged.
set used {}
proc tree_gate {master role counter label nets} {
  global spare_place used dbu
  set inst [nearest_spare $master $spare_place {*}[mean_place [lmap net $nets {net_driver $net}]]]
  set pins [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
  }]
  if {[llength $nets] > [llength $pins]} {
    error "eco: $master has [llength $pins] inputs for [llength $nets] nets"
  }
  set inputs {}
  set index 0
  foreach pin [lsort $pins] {
    lappend inputs $pin [lindex $nets [expr {$index < [llength $nets] ? $index : 0}]]
    incr index
  }
  set output [use_spare $inst $inputs eco_saturate_${label}]
  lassign [centre $inst] x y
  lappend used [list $counter $role [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [join [lmap net $nets {$net getName}] ,]]
  return $output
}

# Sort nets by the place of their drivers, row by row, so that each gate of the tree takes neighbours.
proc by_place {nets} {
  set keyed [lmap net $nets {
    lassign [centre [net_driver $net]] x y
    list [expr {$y / 2000}] $x $net
  }]
  lmap item [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {lindex $item 2}
}

set nor_master NOR2x1_ASAP7_75t_R
set and4_master AND4x1_ASAP7_75t_R
set nand_master NAND2x1_ASAP7_75t_R
set and_master AND2x2_ASAP7_75t_R
foreach row $rows {
  set counter [dict get $row counter]
  set label [string tolower $counter]
  set enable [find_net [dict get $row enable]]
  set qn_nets [lmap name [split [dict get $row qn] ,] {find_net $name}]
  set q_names [split [dict get $row q] ,]
  if {[llength $qn_nets] != 32 || [llength $q_names] != 32} {
    error "eco: $counter: the map gives [llength $qn_nets] QN and [llength $q_names] Q nets, 32 expected"
  }

  # the enable's loads, as the map lists them, which must be all of them
  set loads {}
  foreach item [split [dict get $row loads] ,] {
    set slash [string last / $item]
    set inst [$block findInst [string range $item 0 $slash-1]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $item $slash+1 end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $enable} {
      error "eco: $item is not a load of [$enable getName]"
    }
    lappend loads $iterm
  }
  set inputs [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != [llength $loads]} {
    error "eco: [$enable getName] has [llength $inputs] loads, the map lists [llength $loads]"
  }

  # The bits as "ones" nets: the Q nets, and a NOR2 for each pair of QN nets of bits without one.
  set ones {}
  set missing {}
  foreach qn $qn_nets name $q_names {
    if {$name eq "-"} {
      lappend missing $qn
    } else {
      lappend ones [find_net $name]
    }
  }
  set pairs 0
  foreach {a b} [by_place $missing] {
    set nets [expr {$b eq "" ? [list $a] : [list $a $b]}]
    lappend ones [tree_gate $nor_master pair $counter ${label}_pair_$pairs $nets]
    incr pairs
  }

  # AND4 levels until two nets or fewer are left, then NAND2: "not all ones".
  set level 1
  while {[llength $ones] > 2} {
    set next {}
    set sorted [by_place $ones]
    for {set index 0} {$index < [llength $sorted]} {incr index 4} {
      lappend next [tree_gate $and4_master and_$level $counter ${label}_and_${level}_[expr {$index / 4}] \
        [lrange $sorted $index [expr {$index + 3}]]]
    }
    set ones $next
    incr level
  }
  set not_all_ones [tree_gate $nand_master not_all_ones $counter ${label}_not_all_ones $ones]
  set gated [tree_gate $and_master enable $counter ${label}_enable [list $enable $not_all_ones]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  puts [format "eco: %s: %d Q nets and %d NOR2 pairs into %d AND4 levels; %s gates %s for its %d loads" \
    $counter [expr {32 - [llength $missing]}] $pairs [expr {$level - 1}] [lindex [lindex $used end] 2] \
    [$enable getName] [llength $loads]]
}

check_cells_unchanged $block $snapshot
set markers [route_changes $block $snapshot $results $results/edit_nets.txt]
check_cells_unchanged $block $snapshot

set file [open $results/spares_used.tsv w]
puts $file "# Written by flow/eco/saturate.tcl: the spare cells that the saturation ECO connects"
puts $file "counter\trole\tspare\tmaster\tx_um\ty_um\tinputs"
foreach item $used {
  puts $file [join $item "\t"]
}
close $file
puts "eco: [llength $used] spare cells used, listed in $results/spares_used.tsv"
write_db $results/edit.odb
if {$markers > 0} {
  error "eco: $markers router markers after the edit"
}
