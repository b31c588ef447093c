# Synthesis of one level

# Take the level and the result folder from the command line, and the rest from tools.mk.
lassign $argv level out_dir
set top txd_$level
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# libraries, the macros' last because the first gives the units
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Bar DFFHQx4 and every flop or latch without a scan twin, so that each register can become an SDFH later.
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers by name and polarity, so that the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# name the resets of the level
if {$level eq "top"} {
  set_reset_inputs {rst_n presetn ref_rst_n}
} else {
  set_reset_inputs rst_n
}

# read the RTL and the functional constraints
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep every clock gate of the RTL, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Price SLVT cells higher than the default, which gave 30% of them, over the specification's 28%.
set_layout_estimate -figures {leak_price 0.08}

# synthesize and write the netlist, its cell counts and the estimated timing
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
