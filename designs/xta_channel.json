{
  "top": "xta_channel",
  "files": [
    "rtl/xta_clock_gate.sv",
    "rtl/xta_sram_2p512x32.sv",
    "rtl/xta_sram_1p256x32.sv",
    "rtl/xta_twiddle_address.sv",
    "rtl/xta_twiddle_map.sv",
    "rtl/xta_butterfly.sv",
    "rtl/xta_capture.sv",
    "rtl/xta_average.sv",
    "rtl/xta_transform.sv",
    "rtl/xta_readout.sv",
    "rtl/xta_channel_ctrl.sv",
    "rtl/xta_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xta_tb_checks",
    "files": [
      "rtl/xta_sync.sv",
      "rtl/xta_reset_sync.sv",
      "rtl/xta_reset_stage.sv",
      "rtl/xta_sram_1p512x32.sv",
      "rtl/xta_async_fifo.sv",
      "rtl/xta_fab_if.sv",
      "rtl/xta_cmd_decode.sv",
      "rtl/xta_sequencer.sv",
      "rtl/xta_deconv.sv",
      "rtl/xta_db.sv",
      "rtl/xta_fill.sv",
      "rtl/xta_result.sv",
      "rtl/xta_top.sv",
      "tb/xta_tb_pkg.sv",
      "tb/xta_tb.sv",
      "tb/xta_tb_checks.sv"
    ],
    "inc": [],
    "instance": "bench.dut.u_channel0",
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
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xta_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
