{
  "top": "hopacq",
  "files": [
    "rtl/hopacq_pkg.sv",
    "rtl/chz_fft.sv",
    "rtl/chz_pfb.sv",
    "rtl/chz_reorder.sv",
    "rtl/clock_gate.sv",
    "rtl/corr_cfar.sv",
    "rtl/corr_cfg.sv",
    "rtl/corr_ctrl.sv",
    "rtl/corr_dwell.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_mag.sv",
    "rtl/corr_sine.sv",
    "rtl/dwell_timer.sv",
    "rtl/fe_in.sv",
    "rtl/fft_butterfly1.sv",
    "rtl/fft_butterfly2.sv",
    "rtl/fft_multiply.sv",
    "rtl/fft_twiddle.sv",
    "rtl/hopacq_corr.sv",
    "rtl/hyp_metric.sv",
    "rtl/hyp_rank.sv",
    "rtl/hyp_seqtest.sv",
    "rtl/hyp_sweep.sv",
    "rtl/regs.sv",
    "rtl/regs_core.sv",
    "rtl/reset_sync.sv",
    "rtl/rt_out.sv",
    "rtl/smp_in.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/hopacq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "clk_ctrl",
      "period_ns": 13.02,
      "target_ns": 13.02
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hopacq_tb",
    "files": [
      "tb/hopacq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready_toggle +seed=1",
      "+test=saturation",
      "+test=config_traffic",
      "+test=hold_release",
      "+test=multi_node",
      "+test=reset_core +seed=2",
      "+test=reset_ctrl +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_transfer",
      "+test=fe_spacing +seed=5",
      "+test=axi_rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hopacq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "hopacq_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hopacq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_retune_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
