# Decode lane, scan shift mode
# Units are ps and fF, from the first library read.

# core clock, driven by the tester through the PLL bypass
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high because this mode only shifts.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM and register file by 10% because their views are typical only.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link from the band
set link_inputs [get_ports {link_cmd_* link_qtr_* rst_n}]
set_input_delay {*}$outside -max 350 $link_inputs
set_input_delay {*}$outside -min 20 $link_inputs
set_output_delay {*}$outside -max 450 [get_ports link_free]
set_output_delay {*}$outside -min 0 [get_ports link_free]

# texel port to the south strip
set_input_delay {*}$outside -max 420 [get_ports tex_ready]
set_input_delay {*}$outside -min 20 [get_ports tex_ready]
set_output_delay {*}$outside -max 420 [get_ports {tex_valid tex_data*}]
set_output_delay {*}$outside -min 0 [get_ports {tex_valid tex_data*}]

# scan ports run along the band like the link
set_input_delay {*}$outside -max 350 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
