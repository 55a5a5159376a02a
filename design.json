{
  "top": "medellin_ge",
  "files": [
    "rtl/ge_pkg.sv",
    "rtl/ge_clock_gate.sv",
    "rtl/ge_reset_sync.sv",
    "rtl/ge_sram_256x64.sv",
    "rtl/ge_sram_256x128.sv",
    "rtl/ge_sram_64x256.sv",
    "rtl/ge_regfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "medellin_ge_tb",
    "files": [
      "macros/fakeram_256x64.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeram7_64x256.sv",
      "macros/fakeregfile_64x64.sv",
      "tb/medellin_ge_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_cycles_per_vertex", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
