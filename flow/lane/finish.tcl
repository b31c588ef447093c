# Decode lane finish

set ::env(LANE_DB) $::env(LANE_BUILD)/eco.odb
set ::env(CLOCK_TREE_BUILT) 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]

# Fill every row with plain filler cells of each threshold voltage, which the placer matches to the
# neighbouring cells. Decap cells are left out, because their metal can break the spacing to wires that
# are already routed.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

# Write the final database before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# extracted parasitics for the timing reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
