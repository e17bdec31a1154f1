{
  "top": "iqc_top",
  "files": [
    "build/powerup/rtl/iqc_pkg.sv",
    "build/powerup/rtl/iqc_averager.sv",
    "build/powerup/rtl/iqc_chain.sv",
    "build/powerup/rtl/iqc_chain_ctrl.sv",
    "build/powerup/rtl/iqc_check_start.sv",
    "build/powerup/rtl/iqc_clock_gate.sv",
    "build/powerup/rtl/iqc_compensator.sv",
    "build/powerup/rtl/iqc_csr_port.sv",
    "build/powerup/rtl/iqc_detector.sv",
    "build/powerup/rtl/iqc_fft.sv",
    "build/powerup/rtl/iqc_fft_butterfly.sv",
    "build/powerup/rtl/iqc_fft_control.sv",
    "build/powerup/rtl/iqc_fft_crossbar.sv",
    "build/powerup/rtl/iqc_fft_twiddle.sv",
    "build/powerup/rtl/iqc_ratio.sv",
    "build/powerup/rtl/iqc_ratio_fetch.sv",
    "build/powerup/rtl/iqc_ratio_lane.sv",
    "build/powerup/rtl/iqc_ratio_mac.sv",
    "build/powerup/rtl/iqc_recip.sv",
    "build/powerup/rtl/iqc_regfile.sv",
    "build/powerup/rtl/iqc_reset_sync.sv",
    "build/powerup/rtl/iqc_sequencer.sv",
    "build/powerup/rtl/iqc_smoother.sv",
    "build/powerup/rtl/iqc_sram_128x64.sv",
    "build/powerup/rtl/iqc_sram_256x64.sv",
    "build/powerup/rtl/iqc_sync.sv",
    "build/powerup/rtl/iqc_top.sv",
    "build/powerup/rtl/iqc_top_column.sv",
    "build/powerup/rtl/iqc_top_input.sv",
    "build/powerup/rtl/iqc_top_output.sv",
    "build/powerup/rtl/iqc_top_readback.sv",
    "build/powerup/rtl/iqc_vote.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb_pkg.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=override",
      "+test=jammer",
      "+test=marks",
      "+test=deepfade",
      "+test=offset",
      "+test=peaks",
      "+test=access",
      "+test=weak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model/top.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "iqc_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/iqc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coef_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "I/Q mismatch estimation with CW jamming (thesis), sections 3.1, 3.5, 3.6 and 3.7"
    ]
  }
}
