# Early lane views from the placed lane

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

# Read the lane's constraints without their port drivers, because the timing model would count the
# driver of clk into every arc.
set source [open $::env(LANE_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
set sdc $out/txd_lane.views.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $sdc

# placement estimate of the wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# write the views
if {$::env(WRITE_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $out/txd_lane.lef
  puts "lane views: wrote $out/txd_lane.lef"
}
write_timing_model -library_name txd_lane_$corner -cell_name txd_lane $out/txd_lane_$corner.lib
puts "lane views: wrote $out/txd_lane_$corner.lib"

# Write the mean register arrival behind clk, from which the port budgets count, for the top's budget views.
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/register_arrival.tcl
write_register_arrival clk $out/txd_lane_$corner.arrival
