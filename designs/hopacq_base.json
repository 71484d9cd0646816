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
    "rtl/base/rt_out.sv",
    "rtl/smp_in.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/hopacq.sv"
  ]
}
