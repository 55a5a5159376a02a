# Medellin-GE vertex geometry engine: limits from its specification

kind = "block"
kit = "asap7"

# About 50,000 cells as placed; a ceiling of twice that estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_64x64 = 2.0
fakeram_256x128 = 4.0
fakeram7_64x256 = 4.0

[timing]
max_slew_ns = 0.160

# Clocks: core 800 MHz, AXI4-Lite 400 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.040]

# Port budgets in the functional mode
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Every other port, and every port in scan shift: half the period outside
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained position transform with clip test
[[goal]]
figure = "bench_lane_cycles_per_vertex"
max = 16.0

# Outline fixed at RTL freeze: the bounding square of the L, 245.70 um a side,
# which the starting utilization of 53% gave
[[goal]]
figure = "die_area_um2"
min = 60368.0
max = 60369.0
