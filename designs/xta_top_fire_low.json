{
  "top": "xta_top",
  "files": [
    "build/fire_low/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xta_tb_checks",
    "files": [
      "build/fire_low/src/tb/xta_tb_pkg.sv",
      "build/fire_low/src/tb/xta_tb.sv",
      "build/fire_low/src/tb/xta_tb_checks.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=remote",
      "+test=backpressure",
      "+test=commands",
      "+test=limits",
      "+test=fullscale",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=abort_restart",
      "+test=reset_release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fire_low/src/model/xta_model.py",
  "macros": [
    "xta_channel",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/xta_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
