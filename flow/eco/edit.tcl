# BEAT_COUNT netlist edits

source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/../top/scan_chains.tcl
source [file dirname [info script]]/changes.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the patched synthesis netlist: each cell's master and pins, and the driver of each net.
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells [dict create]
  set drivers [dict create]
  foreach {match master name body} [regexp -all -inline {\n\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
      continue
    }
    set name [string range $name [string equal [string index $name 0] "\\"] end]
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
      dict set pins $pin [string range $net [string equal [string index $net 0] "\\"] end]
    }
    dict set cells $name [list $master $pins]
    foreach mterm [$library_master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [dict exists $pins [$mterm getName]]} {
        dict set drivers [dict get $pins [$mterm getName]] [list $name [$mterm getName]]
      }
    }
  }
  puts "eco: [dict size $cells] cells in the patched netlist"
  list $cells $drivers
}
lassign [read_netlist $::env(ECO_NETLIST)] netlist_cells netlist_drivers

# The database keeps the brackets of a register's name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Return the register of the patched netlist that an RTL name gives, such as u_ctl.u_csr.ready_q.
proc register {rtl_name} {
  global netlist_cells
  set found [dict keys $netlist_cells [string map {[ \\[ ] \\]} $rtl_name]\$*]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $rtl_name in the patched netlist"
  }
  lindex $found 0
}

# Return the net that a cell's output drives, making one under the given name if it has none.
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Return the net behind an input port's buffer, or the port's own net where it has no buffer.
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Place a new gate of the ECO and return it.
set added {}
proc add_cell {master name} {
  global added
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name of $master"
  }
  lappend added $inst
  return $inst
}

# Return the database net for a net of the patched netlist. A register's output and a port are taken
# from the start database, and a gate is copied with its own fan-in. Copies are named eco_ and the
# patched netlist's name.
set copied [dict create]
proc database_net {net} {
  global netlist_cells netlist_drivers copied block
  if {[dict exists $copied $net]} {
    return [dict get $copied $net]
  }
  if {![dict exists $netlist_drivers $net]} {
    set result [port_net $net]
    dict set copied $net $result
    return $result
  }
  lassign [dict get $netlist_drivers $net] cell pin
  lassign [dict get $netlist_cells $cell] master pins
  if {[string match DFFHQN* $master]} {
    set inst [$block findInst [db_name $cell]]
    set result [output_net $inst QN eco_[string trimleft $net _]]
    dict set copied $net $result
    return $result
  }
  set inst [add_cell $master eco_[string trimleft $cell _]]
  set inputs {}
  dict for {cell_pin cell_net} $pins {
    set mterm [[$inst getMaster] findMTerm $cell_pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set out [odb::dbNet_create $block eco_[string trimleft $cell_net _]]
      [$inst findITerm $cell_pin] connect $out
      dict set copied $cell_net $out
    } else {
      lappend inputs $cell_pin $cell_net
    }
  }
  foreach {cell_pin cell_net} $inputs {
    [$inst findITerm $cell_pin] connect [database_net $cell_net]
  }
  dict get $copied $net
}

# Note the start's cells and nets, and open its global routes to incremental changes.
set snapshot [layout_snapshot $block]
puts "eco: start database has [dict size [lindex $snapshot 0]] cells"
global_route -start_incremental

# Find the registers that the patched netlist adds: every register whose name the start lacks.
set new_registers {}
dict for {name cell} $netlist_cells {
  if {[string match DFFHQN* [lindex $cell 0]] && [$block findInst [db_name $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
puts "eco: [llength $new_registers] new registers: [lsort -dictionary $new_registers]"

# Add each as the scan twin of its synthesized flop, under the same name.
foreach name $new_registers {
  lassign [dict get $netlist_cells $name] master pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  set inst [add_cell SDFHx${drive}_ASAP7_75t_$vt [db_name $name]]
  set qn [dict get $pins QN]
  dict set copied $qn [output_net $inst QN eco_[string trimleft $qn _]]
}

# Copy each new register's fan-in from the patched netlist, down to registers and ports.
foreach name $new_registers {
  set pins [lindex [dict get $netlist_cells $name] 1]
  [[$block findInst [db_name $name]] findITerm D] connect [database_net [dict get $pins D]]
}
set copied_gates [expr {[llength $added] - [llength $new_registers]}]
puts "eco: $copied_gates gates copied from the patched netlist"

# Make BEAT_COUNT's address look like REQ_COUNT's to the start's decode, by clearing address bit 3 at
# 0x1C. The two addresses differ only in that bit, and the new RTL treats them alike except in the
# counter selects, so every start register keeps its next state. The snapshot select for the beat count
# is decoded from the raw address above.
set address [lmap bit {0 1 2 3 4 5 6 7} {port_net "apb_paddr\[$bit\]"}]
set bit3 [lindex $address 3]
set bit3_loads [lmap iterm [$bit3 getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ni $added ? $iterm : [continue]}
}]

# decode 0x1C
set high_zero [add_cell NOR3x1_ASAP7_75t_R eco_beat_decode_high]
set low_zero [add_cell NOR2x1_ASAP7_75t_R eco_beat_decode_low]
set middle_one [add_cell AND3x1_ASAP7_75t_R eco_beat_decode_middle]
set not_beat [add_cell NAND3x1_ASAP7_75t_R eco_beat_decode]
set alias [add_cell AND2x2_ASAP7_75t_R eco_beat_alias]
foreach {inst pin bit} [list $high_zero A 7 $high_zero B 6 $high_zero C 5 $low_zero A 1 $low_zero B 0 \
    $middle_one A 4 $middle_one B 3 $middle_one C 2] {
  [$inst findITerm $pin] connect [lindex $address $bit]
}
foreach {inst pin source net} [list $not_beat A $high_zero eco_address_high_zero $not_beat B $low_zero eco_address_low_zero \
    $not_beat C $middle_one eco_address_middle_one] {
  [$inst findITerm $pin] connect [output_net $source Y $net]
}
[$alias findITerm A] connect $bit3
[$alias findITerm B] connect [output_net $not_beat Y eco_address_not_beat]
set bit3_alias [output_net $alias Y eco_apb_paddr_3_alias]

# move the start decode onto the aliased bit
foreach iterm $bit3_loads {
  $iterm disconnect
  $iterm connect $bit3_alias
}
puts "eco: [llength $bit3_loads] loads of apb_paddr\[3\] moved to the aliased bit"

# Load the beat count into the snapshot ahead of the old select. A load with the beat select set takes
# beat_count, and any other cycle keeps the start's next state, which is the RTL's order of the selects.
proc register_output {rtl_name} {
  global block
  set inst [$block findInst [db_name [register $rtl_name]]]
  [$inst findITerm QN] getNet
}
set load_idle [add_cell NOR3x1_ASAP7_75t_R eco_snap_beat_idle]
[$load_idle findITerm A] connect [register_output u_ctl.u_csr.ready_q]
[$load_idle findITerm B] connect [register_output u_ctl.u_csr.u_sync_snap_req.sync]
[$load_idle findITerm C] connect [register_output u_ctl.u_apb.snap_sel_beat_q]
set load [add_cell AND2x2_ASAP7_75t_R eco_snap_beat_enable]
[$load findITerm A] connect [output_net $load_idle Y eco_snap_beat_ready]
[$load findITerm B] connect [register_output u_ctl.u_csr.snap_ack_q]
set load_net [output_net $load Y eco_snap_beat_load]

set bits 0
while {![catch {register u_ctl.u_csr.snap_count_q\[$bits\]} snapshot_name]} {
  set snapshot_flop [$block findInst [db_name $snapshot_name]]
  set old_next [[$snapshot_flop findITerm D] getNet]
  set beat_bit [add_cell NAND2x1_ASAP7_75t_R eco_snap_beat_bit_$bits]
  [$beat_bit findITerm A] connect $load_net
  [$beat_bit findITerm B] connect [register_output u_ctl.u_csr.beat_count\[$bits\]]
  set next [add_cell OA21x2_ASAP7_75t_R eco_snap_beat_select_$bits]
  [$next findITerm A1] connect $load_net
  [$next findITerm A2] connect $old_next
  [$next findITerm B] connect [output_net $beat_bit Y eco_snap_beat_value_$bits]
  [$snapshot_flop findITerm D] disconnect
  [$snapshot_flop findITerm D] connect [output_net $next Y eco_snap_next_$bits]
  incr bits
}
if {$bits != 32} {
  error "eco: $bits snapshot bits found, 32 expected"
}
puts "eco: [llength $added] cells added"

# Start each new register at the centre of its module's start registers, and each new gate at the
# centre of the cells that it connects. Nets of more than 24 pins are left out, because they span
# the block.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set module_centres [dict create]
foreach name $new_registers {
  set module [string range $name 0 [string last . $name]]
  set x 0
  set y 0
  set count 0
  foreach start [dict keys $netlist_cells [string map {[ \\[ ] \\]} $module]*] {
    if {[string match DFFHQN* [lindex [dict get $netlist_cells $start] 0]] && $start ni $new_registers} {
      lassign [centre [$block findInst [db_name $start]]] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  dict set module_centres [db_name $name] [list [expr {$x / $count}] [expr {$y / $count}]]
}
set position [dict create]
foreach inst $added {
  if {[dict exists $module_centres [$inst getName]]} {
    dict set position [$inst getName] [dict get $module_centres [$inst getName]]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[dict exists $module_centres [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $position [$cell getName]]} {
          lassign [dict get $position [$cell getName]] cx cy
        } elseif {[$cell isPlaced]} {
          lassign [centre $cell] cx cy
        } else {
          continue
        }
        incr x $cx
        incr y $cy
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clear fillers round the new cells, four times their area, and place them there with every start cell
# locked. Legalizing them straight from these places strung the new counter's carry chain over the gaps,
# with twice the start counter's wire on each net, and it missed setup by 110 ps.
set fillers_removed [make_room $block $added $results/edit_fillers.txt 4]
place_changed $block $snapshot 1

# Clock each new register from the leaf of its module's registers nearest to it, as the start clocks
# req_count and miss_count straight from the leaves of the west tap. No leaf is loaded beyond the most
# that the start's tree drives.
set leaf_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr leaf_loads [$net getName]
    }
  }
}
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaf_loads]]

# Return the net of one pin of a module's start registers, nearest to a cell and under a load limit.
proc nearest_net {inst pin siblings limit} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach sibling $siblings {
    set net [[$sibling findITerm $pin] getNet]
    if {[llength [$net getITerms]] + 1 > $limit} {
      continue
    }
    lassign [centre $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net with room for [$inst getName]"
  }
  return $best
}

# Return a new register's siblings: the start registers of its module on the same clock.
proc siblings {name} {
  global netlist_cells block new_registers
  set module [string range $name 0 [string last . $name]]
  set clock [dict get [lindex [dict get $netlist_cells $name] 1] CLK]
  set found {}
  foreach start [dict keys $netlist_cells [string map {[ \\[ ] \\]} $module]*] {
    lassign [dict get $netlist_cells $start] master pins
    if {[string match DFFHQN* $master] && $start ni $new_registers && [dict get $pins CLK] eq $clock} {
      lappend found [$block findInst [db_name $start]]
    }
  }
  return $found
}

# Feed SE from the scan_en tree's net of the nearest sibling, at no more loads than the tree gives any.
set enable_loads [lmap net [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [[$inst findITerm SE] getNet] : [continue]}
}]] {expr {$net eq "NULL" ? [continue] : [llength [$net getITerms]]}}]
set enable_limit [tcl::mathfunc::max {*}$enable_loads]

set domains [dict create]
foreach name $new_registers {
  set inst [$block findInst [db_name $name]]
  set family [siblings $name]
  [$inst findITerm CLK] connect [nearest_net $inst CLK $family $leaf_limit]
  [$inst findITerm SE] connect [nearest_net $inst SE $family $enable_limit]
  dict lappend domains [clock_domain $inst] $inst
  puts "eco: $name clocked from [[[$inst findITerm CLK] getNet] getName]"
}

# Stitch each domain's new flops into the chain of that domain, ahead of the start flop nearest to the
# first of them, in serpentine order.
dict for {domain flops} $domains {
  set order [serpentine $flops]
  set family [siblings [string map {\\ {}} [[lindex $order 0] getName]]]
  lassign [centre [lindex $order 0]] x y
  set anchor ""
  foreach sibling $family {
    if {[first_stage $sibling]} {
      continue
    }
    lassign [centre $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
      set anchor $sibling
      set anchor_distance $distance
    }
  }
  set anchor_input [$anchor findITerm SI]
  set net [$anchor_input getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $anchor_input disconnect
  $anchor_input connect $net
  puts "eco: $domain chain takes [llength $order] new flops ahead of [$anchor getName]"
}
global_connect

# Route what changed.
set markers [route_changes $block $snapshot $results $results/edit_nets.txt]

# Record the edit.
set file [open $results/eco_cells.txt w]
puts $file [join [lmap inst $added {$inst getName}] "\n"]
close $file
puts "eco: edit adds [llength $added] cells ([llength $new_registers] registers, $copied_gates copied gates,\
  [expr {[llength $added] - [llength $new_registers] - $copied_gates}] splice gates) and removes $fillers_removed fillers"
write_db $results/edit.odb
if {$markers > 0} {
  error "eco: $markers router markers after the edit"
}
