# Medellin-GE sign-off configuration, ECO revision of the production stepping

include = ["signoff/medellin_ge.limits.toml", "signoff/medellin_ge.bumps.toml"]
design = "design.json"

# Allow the tools three times their usual time, for 52,000 cells and 17 macros
patience = 3

# The netlist of the base, and the ECO's own layout
[files]
synth = "build/flow/results/asap7/medellin_ge/base/1_2_yosys.v"
odb = "build/flow/results/asap7/medellin_ge/eco/6_final.odb"
gds = "build/flow/results/asap7/medellin_ge/eco/6_final.gds"

# Modes, each with the production margins read after the base's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/margins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/margins.sdc"]

# Hold uncertainty of the production stepping
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["axi_clk"]
uncertainty_ns = [0.010, 0.040]

# Frozen since the routed base
[frozen]
start = "build/flow/results/asap7/medellin_ge/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the ECO only adds and resizes cells in free sites of the routed base, and moves no cell of it"

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the port and released through ge_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives both resets through the synchronizers' bypass, and holds them during the shift"

# Scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

# Unread ports
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and microcode half is a 32-bit word, so the slave decodes word addresses and ignores the byte offset"

# The unit clock gate checks, which the base runs as well: without them, mutants of the SFU gate's
# reset hold and of a lane gate's test enable survive
[[extra_bench]]
top = "medellin_ge_tb"
files = ["macros/fakeram_256x64.sv", "macros/fakeram_256x128.sv", "macros/fakeram7_64x256.sv", "macros/fakeregfile_64x64.sv", "tb/medellin_ge_tb.sv", "tb/unit_gate_checks.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=workload"]
