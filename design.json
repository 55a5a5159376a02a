{
  "top": "medellin_ge",
  "files": [
    "rtl/ge_pkg.sv",
    "rtl/ge_clock_gate.sv",
    "rtl/ge_reset_sync.sv",
    "rtl/ge_sram_256x64.sv",
    "rtl/ge_sram_256x128.sv",
    "rtl/ge_sram_64x256.sv",
    "rtl/ge_regfile_64x64.sv",
    "rtl/ge_fma_booth.sv",
    "rtl/ge_fma_csa.sv",
    "rtl/ge_fma_align.sv",
    "rtl/ge_fma_adder.sv",
    "rtl/ge_fma_lzc.sv",
    "rtl/ge_fma_round.sv",
    "rtl/ge_fma.sv",
    "rtl/ge_sfu_table.sv",
    "rtl/ge_sfu_leading_zeros.sv",
    "rtl/ge_sfu_prepare.sv",
    "rtl/ge_sfu.sv",
    "rtl/ge_axi_slave.sv",
    "rtl/ge_control_registers.sv",
    "rtl/ge_constant_bank.sv",
    "rtl/ge_vertex_in.sv",
    "rtl/ge_unorm8.sv",
    "rtl/ge_clip_test.sv",
    "rtl/ge_clip_pack.sv",
    "rtl/ge_vertex_out.sv",
    "rtl/ge_program_counter.sv",
    "rtl/ge_decode.sv",
    "rtl/ge_sequencer.sv",
    "rtl/ge_operand_select.sv",
    "rtl/ge_lane.sv",
    "rtl/ge_register_file.sv",
    "rtl/medellin_ge.sv"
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
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=strides +seed=11",
      "+test=lighting +seed=12",
      "+test=skinning,output_stall +seed=13",
      "+test=forwarding +seed=14",
      "+test=commits +seed=15",
      "+test=conflict +seed=16",
      "+test=same_edge +seed=17",
      "+test=draw_gaps +seed=21",
      "+test=core_reset +seed=18",
      "+test=axi_reset +seed=19",
      "+test=axi +seed=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_cycles_per_vertex", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
