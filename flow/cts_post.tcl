# Clock tree completion

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

# Measure the built tree, with a buffer at the clock port
buffer_clock_port
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_balance built

# Split the branch nets whose edges are slow, so that the routed tree meets the data nets' limits
puts "clock: [split_slow_clock_nets 100] buffers added on slow branch nets"
global_connect
estimate_parasitics -placement
report_balance split

# Line the gated branches up with the free registers
balance_gates
estimate_parasitics -placement
report_balance gated

# Clock the macros 60 ps ahead of the registers, then drop the buffers left idle
hang_macros 60
puts "clock: [remove_idle_buffers] idle clock buffers removed"
global_connect
estimate_parasitics -placement
report_balance balanced

# Split again the nets that balancing left slow. The delay buffers that balancing adds change the
# trunk nets after the first split: clknet_1_0_0_clk, a 130 um wire to two leaf buffers, came out
# at 110 ps estimated and 136.7 ps routed at SS (runs/eco-first.rst). The target is below the
# first split's, since the production stepping holds clock pins to 125 ps and a net read 95.9 ps
# here and 133.2 ps routed (runs/signoff-ninth.rst).
puts "clock: [split_slow_clock_nets 80] buffers added on slow nets of the balanced tree"
global_connect
estimate_parasitics -placement
report_balance final

# Split the nets whose registers' edge is still slow. Sign-off holds register clock pins to 60 ps
# at TT, and a register placed 110 um from its leaf buffer read 90.2 ps here at SS and 109.6 ps
# routed at TT (runs/signoff-ninth.rst).
puts "clock: [split_slow_clock_nets 50 1] buffers added on nets with slow register pins"
global_connect
estimate_parasitics -placement
report_balance registers

# Time with the built tree: port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
