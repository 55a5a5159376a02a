# Medellin-GE functional mode

# Times in ps, loads in fF

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# AXI4-Lite clock from the clock gate, rising on edges 1 and 5 of clk
set axi_gate [get_pins -of_objects [get_cells -hierarchical *u_axi_clock_gate*] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 5 [get_clocks axi_clk]

# Test inputs
# Hold scan_mode low so that the reset synchronizers and clock gates work as in the field.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_enable low for sign-off. The implementation flow leaves it free, so that the
# shift paths are timed at the functional clock and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_enable]
}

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]

# Vertex port
set vertex_inputs [get_ports {vtx_valid vtx_data[*] vtx_last}]
set_input_delay {*}$core -max 500 $vertex_inputs
set_input_delay {*}$core -min 0 $vertex_inputs
set_output_delay {*}$core -max 500 [get_ports vtx_ready]
set_output_delay {*}$core -min 0 [get_ports vtx_ready]

# State port
set state_inputs [get_ports {st_valid st_addr[*] st_data[*] st_last}]
set_input_delay {*}$core -max 560 $state_inputs
set_input_delay {*}$core -min 0 $state_inputs
set_output_delay {*}$core -max 560 [get_ports st_ready]
set_output_delay {*}$core -min 0 [get_ports st_ready]

# Output port to primitive setup
set record_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core -max 625 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs
set_input_delay {*}$core -max 625 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# AXI4-Lite slave and interrupt
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$bus -max 1100 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1100 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Bus clock phase and scan ports, half the clk period outside
set phase_inputs [get_ports {axi_clk_en scan_enable scan_in[*]}]
set_input_delay {*}$core -max 625 $phase_inputs
set_input_delay {*}$core -min 0 $phase_inputs
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and released through ge_reset_sync, so their
# paths are bounded to one clk period from the port and carry no hold check.
set resets [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency -from $resets 1250
set_false_path -hold -from $resets
