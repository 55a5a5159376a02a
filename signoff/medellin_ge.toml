# Medellin-GE sign-off configuration

include = ["signoff/medellin_ge.limits.toml", "signoff/medellin_ge.bumps.toml"]
design = "design.json"

# Allow the tools three times their usual time, for 52,000 cells and 17 macros
patience = 3

[files]
synth = "build/flow/results/asap7/medellin_ge/base/1_2_yosys.v"
odb = "build/flow/results/asap7/medellin_ge/base/6_final.odb"
gds = "build/flow/results/asap7/medellin_ge/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The AXI slave samples the core's synchronized reset through two stages on axi_clk
# (u_axi_slave.core_reset_sync), since that reset asserts asynchronously. The check takes the core
# synchronizer's output as a clk signal and judges no reset-domain crossing, so an entry for those
# stages matches no crossing and fails. The bench's core_reset run covers the scheme.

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

# Faults of this design
[[fault]]
patch = "tests/faults/extra_word_per_batch.patch"
fails = "bench:run/test=workload"

# Unit clock gates, judged at the gate cells through a bind, which the main bench may not use
[[extra_bench]]
top = "medellin_ge_tb"
files = ["macros/fakeram_256x64.sv", "macros/fakeram_256x128.sv", "macros/fakeram7_64x256.sv", "macros/fakeregfile_64x64.sv", "tb/medellin_ge_tb.sv", "tb/unit_gate_checks.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=workload"]
