# Medellin-GE scan shift mode

# Times in ps, loads in fF

# Shift clock
# scan_mode forces every clock gate on, u_axi_clock_gate included, so clk alone clocks every flop.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# AXI4-Lite clock, clk itself through the gate that scan_mode holds open. It is named so that the bus
# ports count from the AXI registers' own mean arrival, as in the functional mode.
set axi_gate [get_pins -of_objects [get_cells -hierarchical *u_axi_clock_gate*] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $axi_gate
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 5 [get_clocks axi_clk]

# Test inputs
# Hold scan_mode high to bypass the reset synchronizers and force every clock gate on
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_enable high so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]

# Board environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 160 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the macros by 10%, because their Liberty has a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Every port, half the shift period outside
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]
set timed_inputs [get_ports -filter "direction == input" {vtx_* st_* out_* axi_clk_en scan_in[*]}]
set_input_delay {*}$core -max 5000 $timed_inputs
set_input_delay {*}$core -min 0 $timed_inputs
set bus_inputs [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay {*}$bus -max 5000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set core_outputs [get_ports -filter "direction == output" {vtx_* st_* out_* scan_out[*]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$bus -max 5000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Resets
# The tester drives both resets straight through the synchronizer bypass in scan mode. They
# change only outside the shift, so their paths are bounded to one shift period and carry no hold check.
set resets [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency -from $resets 10000
set_false_path -hold -from $resets
