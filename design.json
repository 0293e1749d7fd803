{
  "top": "cqm",
  "files": [
    "rtl/cqm_pkg.sv",
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_reset_pipe.sv",
    "rtl/cqm_sram_256x64.sv",
    "rtl/cqm_rf_128x64.sv",
    "rtl/cqm_admit.sv",
    "rtl/cqm_alloc.sv",
    "rtl/cqm_link.sv",
    "rtl/cqm_gate.sv",
    "rtl/cqm_txsel.sv",
    "rtl/cqm_regs.sv",
    "rtl/cqm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0666, "target_ns": 1.0666},
    {"port": "axi_clk", "period_ns": 2.1332, "target_ns": 2.1332}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cqm_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "model/cqm_model.sv",
      "tb/cqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=release_latency",
      "+test=same_list",
      "+test=refusals",
      "+test=axi_gcl",
      "+test=reset_core",
      "+test=review_behind",
      "+test=review_release",
      "+test=review_append",
      "+test=review_schedules",
      "+test=review_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cqm_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cqm_func.sdc"]},
  "goal": {"figure": "bench_enqueue_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
