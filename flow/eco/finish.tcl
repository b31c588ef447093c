# BEAT_COUNT finish

source [file dirname [info script]]/../top/setup.tcl
set_propagated_clock [all_clocks]

# Fill the gaps that the edit and repair opened, under names of their own, with the plain fillers of
# the start's finish.
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def

# Leave the physical cells out of the netlist, because they have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# Extract once and time both corners on it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_design_area
