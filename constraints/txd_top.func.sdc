# Texture fetch top, functional mode
# Units are ps and fF, from the first library read.

# Define the core clock on the PLL output, because the PLL is a black box whose reference only sets the frequency.
create_clock -name core_clk -period 943 [get_pins u_pll/CLK_OUT]

# APB and reference clocks
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name ref_clk -period 26042 [get_ports ref_clk]

# Forward the core clock as a generated clock on its port, so that neighbours can time against that pin.
create_generated_clock -name core_clk_out -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports core_clk_out]

# uncertainty, PLL jitter included
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls low, so that the PLL runs on its oscillator and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan enable low, so that the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold the scan clock low, because the tester leaves it idle and the PLL has deselected it.
set_case_analysis 0 [get_ports scan_clk]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the header SRAMs by 10%, because their views are typical only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# requests and L2 port on the north edge
set north_inputs [get_ports {req_valid req_hdr* req_pair* l2_req_ready l2_rsp_valid l2_rsp_data*}]
set north_outputs [get_ports {req_ready l2_req_valid l2_req_data* l2_rsp_credit l2_rst_n}]
set_input_delay {*}$core_outside -max 420 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 420 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# texel ports on the south edge
set_input_delay {*}$core_outside -max 380 [get_ports tex_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports tex_ready*]
set_output_delay {*}$core_outside -max 380 [get_ports {tex_valid* tex_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {tex_valid* tex_data*}]

# APB on the west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Bound APB to core crossings to one core period, because each is captured by a two-flop synchronizer or held stable by a handshake.
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks core_clk]
# Drop hold from APB to core, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Bound core to APB crossings to one core period, because each is captured by a two-flop synchronizer or held stable by a handshake.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks pclk]
# Drop hold from core to APB, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Bound reference to core crossings to one core period, because each is captured by a two-flop synchronizer.
set_max_delay -ignore_clock_latency 943 -from [get_clocks ref_clk] -to [get_clocks core_clk]
# Drop hold from reference to core, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
# Bound APB to reference crossings to one core period, because each is captured by a two-flop synchronizer or held stable by a handshake.
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks ref_clk]
# Drop hold from APB to reference, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ref_clk]
# Bound reference to APB crossings to one core period, because each is captured by a two-flop synchronizer or held stable by a handshake.
set_max_delay -ignore_clock_latency 943 -from [get_clocks ref_clk] -to [get_clocks pclk]
# Drop hold from reference to APB, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks pclk]

# Bound the asynchronous reset inputs to one core period, because each enters a two-flop synchronizer in its own domain.
set async_inputs [get_ports {rst_n presetn ref_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $async_inputs
# Drop hold on the asynchronous reset inputs, because they have no clock at the pins.
set_false_path -hold -from $async_inputs

# Bound the PLL lock output to one core period, because it is asynchronous and read only through synchronizers.
# It has no clock, so it starts no hold path.
set_max_delay -ignore_clock_latency 943 -from [get_pins u_pll/LOCK]

# Bound the scan inputs to one shift period, because they are static in this mode and cross the strip.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
# Drop hold on the scan inputs, because they are static in this mode.
set_false_path -hold -from [get_ports scan_in*]
# Bound the scan outputs to one shift period, because they are static in this mode and cross the strip.
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
# Drop hold on the scan outputs, because they are static in this mode.
set_false_path -hold -to [get_ports scan_out*]
