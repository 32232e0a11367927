{
  "top": "hgs_top",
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
    "rtl/hgs_slice.sv",
    "rtl/hgs_station.sv",
    "rtl/hgs_regs.sv",
    "rtl/hgs_csr_core.sv",
    "rtl/hgs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hgs_top_tb",
    "files": [
      "tb/hgs_tb_agent.sv",
      "tb/hgs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=core_reset",
      "+test=hreset",
      "+test=drain",
      "+test=credits",
      "+test=errors",
      "+test=config",
      "+test=links",
      "+test=restore_fairness",
      "+test=core_reset_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hgs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "hgs_slice"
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
