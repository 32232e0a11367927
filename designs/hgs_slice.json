{
  "top": "hgs_slice",
  "files": [
    "rtl/hgs_pkg.sv",
    "rtl/hgs_clock_gate.sv",
    "rtl/hgs_sync.sv",
    "rtl/hgs_ram_1r1w_128x64.sv",
    "rtl/hgs_link_up.sv",
    "rtl/hgs_credit_tx.sv",
    "rtl/hgs_credit_rx.sv",
    "rtl/hgs_ingress.sv",
    "rtl/hgs_merge_exchange.sv",
    "rtl/hgs_merge_lane_stage.sv",
    "rtl/hgs_merge_beat_stage.sv",
    "rtl/hgs_merge.sv",
    "rtl/hgs_store.sv",
    "rtl/hgs_dispatch.sv",
    "rtl/hgs_restore.sv",
    "rtl/hgs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hgs_slice_tb",
    "files": [
      "tb/hgs_tb_agent.sv",
      "tb/hgs_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=flush",
      "+test=credits",
      "+test=errors",
      "+test=conflict",
      "+test=reset",
      "+test=links",
      "+test=enable",
      "+test=random +seed=7",
      "+test=fairness"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hgs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
