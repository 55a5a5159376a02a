# Medellin-GE production-stepping margins

# Times in ps

# Hold uncertainty
# axi_clk is generated on the clock gate's output and takes no uncertainty from clk, so both are named.
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# Data-net transition
# The limit is set on the design, so it holds the clock nets too. OpenSTA gives a -data_path limit
# to the pins of the clock tree as well, and leaves the nets that no clock reaches at 160 ps
# (scan_enable and scan_mode under case analysis, and the raw resets).
set_max_transition 125 [current_design]
