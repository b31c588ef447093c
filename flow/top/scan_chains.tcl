# Shared top scan chain procedures

# The kit's repeaters, which buffering and repair put on a chain's way: buffers, hold buffers, inverters
# and clock inverters. Repair took a CKINVDCx20 for a data path's repeater on the way to scan_out[19] in
# run r77, where a walk that knew only BUF and INV lost the chain.
set ::repeater_masters {^(BUF|HB|INV|CKINV)}

# Return the clock domain of a register: the port or PLL pin that its clock net leads back to, through
# clock gates and buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell getName] eq "u_pll"} {
      return core_clk
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp $::repeater_masters $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# First stages of the synchronizers, which no chain may end on
proc first_stage {inst} {
  regexp {u_(rst_)?sync[^.]*\.meta} [$inst getName]
}

# Order flops by location: a serpentine over columns of 10 um, west to east.
proc serpentine {flops} {
  set column_width [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $column_width}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $inst $column $y]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}
}

# Stitch one chain from a scan input to a scan output. A chain that would end on a synchronizer's first
# stage ends on the nearest other flop instead, because the scan output would be a second load of that
# stage and the crossing check would fail it.
proc stitch_chain {order port_index} {
  set block [ord::get_db_block]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $port_index has only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  set net [scan_port_net "scan_in\[$port_index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $net
    }
  }
  connect_scan_output "scan_out\[$port_index\]" $net
  puts "scan: chain $port_index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Return the buffer or inverter input pins among a net's loads.
proc repeater_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $::repeater_masters [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Return the output pin that drives a net, or an empty string.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the net that feeds a chain's head: from the scan input, through the repeaters that buffering and
# repair put there, to the first net with a scan input pin on it.
proc chain_head {port_index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$port_index\]"] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    set repeaters [repeater_loads $net]
    if {[llength $repeaters] != 1} {
      break
    }
    set net [[[[lindex $repeaters 0] getInst] findITerm Y] getNet]
  }
  error "scan: no chain starts at scan_in\[$port_index\]"
}

# Return the pin or port where the way from a chain's last flop to its scan output begins, walking back
# from the port through the repeaters.
proc chain_tail {port_index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$port_index\]"]
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      return $load
    }
    if {![regexp $::repeater_masters $master]} {
      break
    }
    # Stop where the way meets the last flop's functional loads. A repeater whose output also drives
    # functional loads belongs to that output and stays on it, so the way is cut after it. A repeater whose
    # input is shared with functional loads is the way's first cell, and its input is moved.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $load
    }
  }
  error "scan: scan_out\[$port_index\] is not driven from a chain"
}

# Restitch the chains of one clock domain in the order of the clock tree's leaves, so that neighbours in
# a chain share a leaf buffer and their shift paths need few hold buffers. The leaves are taken in
# serpentine order of their centres, and the flops are cut again into chains of equal length. The
# repeaters that repair put on the old links are removed once they drive nothing. Spare cells, which are
# dont_touch, drive nothing and stay.
proc restitch_by_leaf {domain port_indices} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_domain $inst] eq $domain} {
      lappend flops $inst
    }
  }
  set heads [lmap index $port_indices {chain_head $index}]
  set tails [lmap index $port_indices {chain_tail $index}]

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend leaves [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set column_width [expr {10 * [$block getDbUnitsPerMicron]}]
  set keyed [lmap leaf $leaves {
    lassign $leaf name x y
    set column [expr {$x / $column_width}]
    list $name $column [expr {$column % 2 ? -$y : $y}]
  }]
  set order {}
  foreach leaf [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $leaf 0]]]
  }

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set total [llength $order]
  set count [llength $port_indices]
  for {set position 0} {$position < $count} {incr position} {
    set part [lrange $order [expr {$position * $total / $count}] [expr {($position + 1) * $total / $count - 1}]]
    set last [expr {[llength $part] - 1}]
    while {$last >= 0 && [first_stage [lindex $part $last]]} {
      incr last -1
    }
    set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]
    set net [lindex $heads $position]
    foreach inst $part {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $net
      }
    }
    set tail [lindex $tails $position]
    $tail disconnect
    $tail connect $net
    puts "scan: chain [lindex $port_indices $position] restitched by clock leaf, [llength $part] flops"
  }

  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp $::repeater_masters [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan: $removed repeaters of the old links removed"
}
