{
  "top": "hopacq_corr",
  "files": [
    "rtl/hopacq_pkg.sv",
    "rtl/smp_in.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_sine.sv",
    "rtl/corr_ctrl.sv",
    "rtl/corr_mag.sv",
    "rtl/corr_cfar.sv",
    "rtl/corr_dwell.sv",
    "rtl/corr_cfg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/hopacq_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.51,
      "target_ns": 6.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hopacq_tb",
    "files": [
      "rtl/chz_fft.sv",
      "rtl/chz_pfb.sv",
      "rtl/chz_reorder.sv",
      "rtl/dwell_timer.sv",
      "rtl/fe_in.sv",
      "rtl/fft_butterfly1.sv",
      "rtl/fft_butterfly2.sv",
      "rtl/fft_multiply.sv",
      "rtl/fft_twiddle.sv",
      "rtl/hyp_metric.sv",
      "rtl/hyp_rank.sv",
      "rtl/hyp_seqtest.sv",
      "rtl/hyp_sweep.sv",
      "rtl/regs.sv",
      "rtl/regs_core.sv",
      "rtl/rt_out.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/sram_1p_64x64.sv",
      "rtl/hopacq.sv",
      "tb/hopacq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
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
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hopacq_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlation_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
