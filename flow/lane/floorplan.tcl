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

# Place every pin at its row of the lane's pin table.
source [file dirname [info script]]/../pins/place_pins.tcl
place_pins_from_table [file dirname [info script]]/../pins/txd_lane.pins.tsv

# Replace every flop by its scan twin before the grid is built.
source [file dirname [info script]]/scan.tcl
replace_scan_flops

# power grid
source [file dirname [info script]]/pdn.tcl

# save the floorplan
write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
