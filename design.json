{
  "top": "scrub_engine",
  "files": [
    "rtl/bank.v",
    "rtl/clock_gate.v",
    "rtl/control.v",
    "rtl/crossbar.v",
    "rtl/csr.v",
    "rtl/csr_port.v",
    "rtl/lane.v",
    "rtl/lane_context.v",
    "rtl/lane_fold.v",
    "rtl/lane_locate.v",
    "rtl/lane_multiply.v",
    "rtl/lane_queue.v",
    "rtl/map_lookup.v",
    "rtl/report.v",
    "rtl/reset_sync.v",
    "rtl/reset_tree.v",
    "rtl/scrub_engine.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sync_bit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_csr",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scrub_engine_tb",
    "files": [
      "model/scrub_model.sv",
      "tb/models/memory_preload.sv",
      "tb/scrub_stimulus.sv",
      "tb/scrub_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=errors",
      "+test=layout",
      "+test=maintenance",
      "+test=queue",
      "+test=resets",
      "+test=csr_resets",
      "+test=random_start +seed=3 +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scrub_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
