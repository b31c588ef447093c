# Shared top floorplan

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the macros by master
set lanes [macros_of txd_lane]
set plls [macros_of txd_pll]
set data_srams [macros_of fakeram_256x128]
set tag_srams [macros_of fakeram7_256x34]
if {[llength $lanes] != 4 || [llength $plls] != 1 || [llength $data_srams] != 2 || [llength $tag_srams] != 2} {
  error "floorplan: expected 4 lanes, 1 PLL, 2 data and 2 tag SRAMs, found [llength $lanes], [llength $plls],\
    [llength $data_srams] and [llength $tag_srams]"
}
set pll [lindex $plls 0]

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size [lindex $data_srams 0]] data_width data_height
lassign [master_size [lindex $tag_srams 0]] tag_width tag_height

# Lay the strip out west to east: west slot, lane 0, channel, lane 1, centre slot, lane 2, channel, lane 3.
# The lanes stand on a strip of top rows that holds the texel port buffers, and the band north of them
# carries the links, the clock trunk, reset and scan. The band is 18 um tall, not the plan's 14: at 14 the
# links of lanes 0 and 1, the scan chains and the resets needed 812 tracks westward across the band
# against its 801, and global routing overflowed.
set west_slot 36.0
set centre_slot 85.0
set channel 10.0
set south_strip 3.0
set band 18.0
set row_height 0.27
set site_width 0.054
set die_width [expr {ceil(($west_slot + 4 * $lane_width + 2 * $channel + $centre_slot) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_strip + $lane_height + $band) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
# The lanes own M1 to M6, so the top routes up to M7 and keeps M8 and M9 for the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
puts "floorplan: die $die_width x $die_height um"

# Place lanes 0 and 1 R0 and lanes 2 and 3 MY, so that each lane's link pins face the centre slot.
set lane1_x [expr {$west_slot + $lane_width + $channel}]
set centre_x [expr {$lane1_x + $lane_width}]
set lane2_x [expr {$centre_x + $centre_slot}]
set lane3_x [expr {$lane2_x + $lane_width + $channel}]
foreach lane $lanes x [list $west_slot $lane1_x $lane2_x $lane3_x] orient {R0 R0 MY MY} {
  place_macro -macro_name [$lane getName] -location [list $x $south_strip] -orientation $orient
}

# Place the PLL in the west slot with its pins facing east. Its keep-out stays 2 um off the west edge and
# leaves 4 um before lane 0, where its pin wires turn north to the band. It sits high in the slot, because
# the clock trunk leaves it for the band.
set pll_keepout 4.0
set pll_x 6.0
set pll_y 50.0
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0

# Put the data SRAMs against the centre slot's edges, pins facing inward, and stack the tag SRAMs between
# them, pins facing east. The west channel serves data SRAM 0, the wider east one the tags and data SRAM 1.
# The 0.5 um gaps keep place_macro's snap to the tracks off the lanes. Tag SRAM 0 stands one row lower than
# the south strip, so that the tags do not abut: abutted, the upper one's lowest output pin (on M4, 0.048 um
# above its edge) lay 0.048 um from the lower one's M4 obstruction, where the rules want 0.072 um beside
# wide metal, and the wire on that pin was the sign-off's one M4 spacing marker in runs r35 to r38.
set sram_gap 0.5
set tag_drop $row_height
set west_channel 18.0
set data0_x [expr {$centre_x + $sram_gap}]
set tag_x [expr {$data0_x + $data_width + $west_channel}]
set data1_x [expr {$centre_x + $centre_slot - $sram_gap - $data_width}]
place_macro -macro_name [[lindex $data_srams 0] getName] -location [list $data0_x $south_strip] -orientation MY
place_macro -macro_name [[lindex $data_srams 1] getName] -location [list $data1_x $south_strip] -orientation R0
foreach tag $tag_srams y [list [expr {$south_strip - $tag_drop}] [expr {$south_strip + $tag_height}]] {
  place_macro -macro_name [$tag getName] -location [list $tag_x $y] -orientation MY
}
foreach inst [concat $lanes $plls $data_srams $tag_srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Keep every cell 4 um clear of the PLL.
set pll_box [$pll getBBox]
set keepout [list \
  [expr {[$pll_box xMin] / double($dbu) - $pll_keepout}] [expr {[$pll_box yMin] / double($dbu) - $pll_keepout}] \
  [expr {[$pll_box xMax] / double($dbu) + $pll_keepout}] [expr {[$pll_box yMax] / double($dbu) + $pll_keepout}]]
create_blockage -region $keepout

# Cut the rows out of the keep-out, because tapcell's halo is one size for every macro.
lassign [lmap edge $keepout {expr {round($edge * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  set step [$site getWidth]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $row_x0) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x0 + (($keep_x1 - $row_x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_x1 - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}

# Cut rows round the macros and insert taps. The small vertical halo keeps the south strip's rows under
# the lanes, and the platform's 25 um step keeps every cell within 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.1 -row_min_width 2.0

# power grid
source [file dirname [info script]]/pdn.tcl

# Place every pin at its row of the top's pin table.
source [file dirname [info script]]/../pins/place_pins.tcl
place_pins_from_table [file dirname [info script]]/../pins/txd_top.pins.tsv

# Stop on a texel pin that is more than five M5 tracks (0.24 um) aside of the lane pin that it serves,
# because the two tables are edited apart. Release 1.2's pin placer set 61 of them that far aside, off
# the top's M5 straps.
set misaligned {}
set largest 0
foreach lane $lanes index {0 1 2 3} {
  set pairs [list "tex_valid\[$index\]" tex_valid "tex_ready\[$index\]" tex_ready]
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend pairs "tex_data\[[expr {256 * $index + $bit}]\]" "tex_data\[$bit\]"
  }
  foreach {port pin} $pairs {
    set lane_box [[$lane findITerm $pin] getBBox]
    set port_box [[$block findBTerm $port] getBBox]
    set offset [expr {abs([$lane_box xMin] + [$lane_box xMax] - [$port_box xMin] - [$port_box xMax]) / 2}]
    set largest [expr {max($largest, $offset)}]
    if {$offset > round(0.24 * $dbu)} {
      lappend misaligned $port
    }
  }
}
if {[llength $misaligned]} {
  error "floorplan: [llength $misaligned] texel pins are more than 0.24 um aside of their lane pins, such as\
    [lrange $misaligned 0 4]"
}
puts [format "floorplan: texel pins at most %.3f um aside of their lane pins" [expr {$largest / double($dbu)}]]

write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
