{
  "top": "obv",
  "files": [
    "rtl/obv_pkg.sv",
    "rtl/obv.sv",
    "rtl/obv_checker.sv",
    "rtl/obv_clock_gate.sv",
    "rtl/obv_clock_mux.sv",
    "rtl/obv_clock_mux_root.sv",
    "rtl/obv_clocks.sv",
    "rtl/obv_clocks_glitch_free_mux.sv",
    "rtl/obv_fetch.sv",
    "rtl/obv_fetch_tracker.sv",
    "rtl/obv_frame.sv",
    "rtl/obv_linebuf.sv",
    "rtl/obv_lite.sv",
    "rtl/obv_pred_fifo.sv",
    "rtl/obv_predictor.sv",
    "rtl/obv_predictor_blend.sv",
    "rtl/obv_region.sv",
    "rtl/obv_regs.sv",
    "rtl/obv_regs_bridge.sv",
    "rtl/obv_regs_word.sv",
    "rtl/obv_scaler.sv",
    "rtl/obv_sram_1p_512x64.sv",
    "rtl/obv_sram_2p_512x32.sv",
    "rtl/obv_sync.sv",
    "rtl/obv_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_a",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_core_b",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "clk_pix_a",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "clk_pix_b",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obv_tb",
    "files": [
      "tb/obv_tb_pkg.sv",
      "tb/obv_tb_axi_slave.sv",
      "tb/obv_tb_axi_monitor.sv",
      "tb/obv_tb_lite_master.sv",
      "tb/obv_tb_lite_monitor.sv",
      "tb/obv_tb_clock_monitor.sv",
      "tb/obv_tb_scanout.sv",
      "tb/obv_tb_flag_check.sv",
      "tb/obv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=axi_stress",
      "+test=reset_cfg",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=regions",
      "+test=faults",
      "+test=scale",
      "+test=rate_switch",
      "+test=underrun",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/blend.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
