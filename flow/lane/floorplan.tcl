# Decode lane floorplan

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# Set the outline. The strip fixes the height, and the width gives 53% utilization after placement.
set lane_width 174.5
set lane_height 84.0
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $margin $margin [expr {$lane_width - $margin}] [expr {$lane_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set srams [macros_of fakeram7_64x256]
set regfiles [macros_of fakeregfile_64x64]
if {[llength $srams] != 4 || [llength $regfiles] != 2} {
  error "expected 4 fakeram7_64x256 and 2 fakeregfile_64x64, found [llength $srams] and [llength $regfiles]"
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Place the output buffer SRAMs along the south edge as two pairs. Each pair is MY then R0, so that both
# pin edges face the channel between them. The west channel takes SRAMs 0 and 2, which share the low write
# word and feed the low output word, and the east one SRAMs 1 and 3, which do the same for the high words.
# With SRAMs 0 and 1 in the west channel, both data words crossed the lane over the third SRAM, where
# global routing read 144% of capacity (run r17).
set channel 18.0
set sram_width 33.25
set pair_width [expr {2 * $sram_width + $channel}]
set spare [expr {$core_x1 - $core_x0 - 2 * $pair_width}]
if {$spare < 0} {
  error "floorplan: the SRAM row needs [expr {-$spare}] um more core width"
}
set pair_x [list [expr {$core_x0 + $spare / 4.0}] [expr {$core_x1 - $spare / 4.0 - $pair_width}]]
set srams [lmap index {0 2 1 3} {lindex $srams $index}]
foreach sram $srams x [list \
    [lindex $pair_x 0] [expr {[lindex $pair_x 0] + $sram_width + $channel}] \
    [lindex $pair_x 1] [expr {[lindex $pair_x 1] + $sram_width + $channel}]] \
    orient {MY R0 MY R0} {
  place_macro -macro_name [$sram getName] -location [list $x $core_y0] -orientation $orient
}

# Place the staging register files at the north-east corner with their pins facing west, toward the link
# pins and the logic. The gap between them is a channel for the second one's pins.
set regfile_width 8.36
set regfile_height 28.0
set regfile_gap 20.0
# place_macro moves a macro onto the M4 tracks, up to one pitch, so keep that much clear of the core edge.
set regfile_y [expr {$core_y1 - $regfile_height - 0.048}]
set regfile_x1 [expr {$core_x1 - $regfile_width}]
set regfile_x0 [expr {$regfile_x1 - $regfile_gap - $regfile_width}]
foreach regfile $regfiles x [list $regfile_x0 $regfile_x1] {
  place_macro -macro_name [$regfile getName] -location [list $x $regfile_y] -orientation R0
}
foreach inst [concat $srams $regfiles] {
  $inst setPlacementStatus FIRM
}

# Cut rows round the macros and drop pieces too short for a tap at both ends, then insert taps. The
# platform's 25 um step keeps every cell within 30 um of a tap. The 12 um minimum keeps the rows in the
# SRAM channels, which are 13.9 um long, and the 14 um that was used before dropped them.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 12

# Place clk at the middle of the north edge, where the top's four equal branches end.
place_pin -pin_name clk -layer M5 -location [list [expr {$lane_width / 2.0}] $lane_height] -force_to_die_boundary

# Put the link toward the east end of the north edge, beside the register files, and the reset and scan
# ports west of clk. Every pin is on M5, because the top reaches the lane only vertically, from its band to
# the north and from its strip to the south.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set link_x0 [expr {$lane_width / 2.0 + 4.0}]
set link_x1 [expr {$regfile_x0 - $halo}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_*}] -region top:[expr {$core_x0 + 20.0}]-[expr {$lane_width / 2.0 - 4.0}]

# Set the link pins 0.192 um apart, four M5 tracks and three M7 ones, so that the top can drop a V6 and V5
# stack onto each pin from a track of its own. At two tracks the top's router left cut and end-of-line
# markers at every lane (run r17).
set link_pitch 0.192
set m5_pitch 0.048
set m5_offset 0.012

# Keep the pins out from under the top's M5 straps, which cross the band every 5.4 um. At the four lane
# positions, two of them mirrored, they fall between 0.55 and 2.35 um of each 5.4 um step of the lane's x,
# and the margin keeps each pin's wire at wide-metal spacing from them.
set strap_step 5.4
set strap_x0 0.40
set strap_x1 2.50
set slots {}
set x [expr {$m5_offset + floor(($link_x1 - $m5_offset) / $m5_pitch) * $m5_pitch}]
while {$x >= $link_x0} {
  set phase [expr {fmod($x, $strap_step)}]
  if {$phase >= $strap_x0 && $phase <= $strap_x1} {
    set x [expr {$x - $m5_pitch}]
    continue
  }
  lappend slots $x
  set x [expr {$x - $link_pitch}]
}

# Place the link pins from the east end in bus order: the return handshake, the command, then the
# quarter's valid and its data from bit 0. All four lanes face the centre slot, so the top's link buses
# meet their pins in the same order at every lane.
set link_pins [concat [port_names {link_free link_cmd_valid}] [lsort -dictionary [port_names {link_cmd_raw*}]] \
  [port_names {link_cmd_two link_qtr_valid}] [lsort -dictionary [port_names {link_qtr_data*}]]]
if {[llength $link_pins] != [llength [port_names {link_*}]]} {
  error "floorplan: the link order names [llength $link_pins] of [llength [port_names {link_*}]] link ports"
}
if {[llength $slots] < [llength $link_pins]} {
  error "floorplan: [llength $slots] link pin slots for [llength $link_pins] pins"
}
foreach pin $link_pins x [lrange $slots 0 [llength $link_pins]-1] {
  place_pin -pin_name $pin -layer M5 -location [list $x $lane_height] -pin_size {0.024 0.084} -force_to_die_boundary
}
puts [format "floorplan: %d link pins from %.3f to %.3f um, %d slots" [llength $link_pins] \
  [lindex $slots [llength $link_pins]-1] [lindex $slots 0] [llength $slots]]

# Put the texel port in the two SRAM channels on the south edge, half the bits in each. Both handshake
# pins go to the west channel, nearest the output buffer's control logic. tex_ready reaches the clock
# gates of the output words through that logic, and from the east channel its path crossed the lane
# twice and missed its budget by 19 ps (run r46).
set channel_a [expr {[lindex $pair_x 0] + $sram_width}]
set channel_b [expr {[lindex $pair_x 1] + $sram_width}]
set texels_a {}
set texels_b {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} {
    lappend texels_a "tex_data\[$bit\]"
  } else {
    lappend texels_b "tex_data\[$bit\]"
  }
}
set_io_pin_constraint -pin_names [concat $texels_a tex_valid tex_ready] -region bottom:$channel_a-[expr {$channel_a + $channel}]
set_io_pin_constraint -pin_names $texels_b -region bottom:$channel_b-[expr {$channel_b + $channel}]
place_pins -hor_layers M4 -ver_layers M5

# Move any reset or scan pin that the pin placer put under the top's M5 straps to the nearest free M5
# track beside them, as the link pins are kept. Left there, lane 0's scan_en stood under a top VSS strap,
# and the top's router left two markers at it (run r22). The pins are moved after the placer rather than
# kept out by it, because excluding spans of the edge made it deal every pin again, and the texel pins
# that it then put in the south channels left the lane's router with 150 violations.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == round($lane_height * $dbu)} {
    lappend edge_pins [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
proc under_strap {x} {
  global strap_step strap_x0 strap_x1
  set phase [expr {fmod($x, $strap_step)}]
  expr {$phase >= $strap_x0 && $phase <= $strap_x1}
}
proc pin_free {x name} {
  global edge_pins
  foreach {other other_x} $edge_pins {
    if {$other ne $name && abs($other_x - $x) < 0.19} {
      return 0
    }
  }
  return 1
}
set moved 0
foreach {name x} $edge_pins {
  if {![regexp {^(rst_n|scan_)} $name] || ![under_strap $x]} {
    continue
  }
  set best ""
  set track [expr {round(($x - $m5_offset) / $m5_pitch)}]
  for {set step 1} {$step < 200 && $best eq ""} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set candidate_x [expr {$m5_offset + $candidate * $m5_pitch}]
      if {![under_strap $candidate_x] && [pin_free $candidate_x $name]} {
        set best $candidate_x
        break
      }
    }
  }
  if {$best eq ""} {
    error "floorplan: no free M5 track beside the straps for $name"
  }
  place_pin -pin_name $name -layer M5 -location [list $best $lane_height] -pin_size {0.024 0.084} -force_to_die_boundary
  set edge_pins [lreplace $edge_pins [expr {[lsearch -exact $edge_pins $name] + 1}] [expr {[lsearch -exact $edge_pins $name] + 1}] $best]
  puts [format "floorplan: %s moved from %.3f to %.3f um, off the top's straps" $name $x $best]
  incr moved
}

# Replace every flop by its scan twin before the grid is built.
source [file dirname [info script]]/scan.tcl
replace_scan_flops

# power grid
source [file dirname [info script]]/pdn.tcl

# save the floorplan
write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
