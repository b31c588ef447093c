# Static drop estimate of the top's grid

# Read the top's floorplan, whose grid and bumps are final while its standard cells are still unplaced. Only
# the macros draw current here, so the estimate reads below the sign-off, which adds the top's own cells.
foreach lef $::env(TOP_LEF_FILES) {
  read_lef $lef
}
read_liberty $::env(IR_UNITS_LIB)
read_def $::env(IR_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the sheet resistance of M7, since the platform leaves them without one.
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.0E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.0E-01

# macro power in W, from the sign-off's power analysis of run r19 (TT, the bench's activity)
set watts {txd_lane 0.0586455 fakeram_256x128 0.0079560 fakeram7_256x34 0.0049558 txd_pll 0.0030015}
set powered 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $master]
    incr powered
  }
}
if {$powered != 9} {
  puts "ir estimate: FAIL, $powered macros found, expected 4 lanes, 4 SRAMs and the PLL"
  exit 1
}

# Analyse each rail against its own limit, with the supplies at the bumps that the grid defines.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VDD_PLL -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set failures 0
foreach {net limit} {VDD 1.5 VSS 1.5 VDD_PLL 2.0} {
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv} message]
  set report [utl::teeStringEnd]
  if {$failed || ![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $report -> percent]} {
    puts "ir estimate: FAIL, $net could not be analysed: $message"
    incr failures
    continue
  }
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  puts [format "ir estimate: %s %s %.3f%% against %.1f%%" $verdict $net $percent $limit]
  if {$verdict ne "pass"} {
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
