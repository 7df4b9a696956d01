{
  "top": "vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram_128x64.sv",
    "rtl/vlsu_cmd_queue.sv",
    "rtl/vlsu_extent.sv",
    "rtl/vlsu_order.sv",
    "rtl/vlsu_mirror.sv",
    "rtl/vlsu_access_walk.sv",
    "rtl/vlsu_line_gen.sv",
    "rtl/vlsu_l2_if.sv",
    "rtl/vlsu_line_buf.sv",
    "rtl/vlsu_load_align.sv",
    "rtl/vlsu_store_align.sv",
    "rtl/vlsu_rf_if.sv",
    "rtl/vlsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "tb/vlsu_ref.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=limits",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=models"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vlsu_ref.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vlsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_cycles_per_register",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
