{
  "top": "ifu",
  "files": [
    "build/eco_metal/src/rtl/ifu_sync.sv",
    "build/eco_metal/src/rtl/ifu_reset_sync.sv",
    "build/eco_metal/src/rtl/ifu_clock_gate.sv",
    "build/eco_metal/src/rtl/ifu_sram.sv",
    "build/eco_metal/src/rtl/ifu_apb.sv",
    "build/eco_metal/src/rtl/ifu_csr.sv",
    "build/eco_metal/src/rtl/ifu_cache_ctrl.sv",
    "build/eco_metal/src/rtl/ifu_refill.sv",
    "build/eco_metal/src/rtl/ifu_btb.sv",
    "build/eco_metal/src/rtl/ifu_loop_table.sv",
    "build/eco_metal/src/rtl/ifu_fetch_ctrl.sv",
    "build/eco_metal/src/rtl/ifu_fetch_buffer.sv",
    "build/eco_metal/src/rtl/ifu_aligner.sv",
    "build/eco_metal/src/rtl/ifu_issue_queue.sv",
    "build/eco_metal/src/rtl/ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ifu_tb",
    "files": ["build/eco_metal/src/tb/ifu_model.sv", "build/eco_metal/src/tb/ifu_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=redirect +seed=1",
      "+test=predict +seed=2",
      "+test=miss +seed=3",
      "+test=credits +seed=4",
      "+test=registers +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset +seed=6",
      "+test=mix +seed=7",
      "+test=mix +seed=8",
      "+test=trips +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_metal/src/tb/ifu_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["build/eco_metal/src/constraints/ifu_func.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
