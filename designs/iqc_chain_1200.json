{
  "top": "iqc_chain",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_averager.sv",
    "rtl/iqc_chain.sv",
    "rtl/iqc_chain_ctrl.sv",
    "rtl/iqc_check_start.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_compensator.sv",
    "rtl/iqc_detector.sv",
    "rtl/iqc_fft.sv",
    "rtl/iqc_fft_butterfly.sv",
    "rtl/iqc_fft_control.sv",
    "rtl/iqc_fft_crossbar.sv",
    "rtl/iqc_fft_twiddle.sv",
    "rtl/iqc_ratio.sv",
    "rtl/iqc_ratio_fetch.sv",
    "rtl/iqc_ratio_lane.sv",
    "rtl/iqc_ratio_mac.sv",
    "rtl/iqc_recip.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_smoother.sv",
    "rtl/iqc_sram_128x64.sv",
    "rtl/iqc_sram_256x64.sv",
    "rtl/iqc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iqc_tb",
    "files": [
      "rtl/iqc_csr_port.sv",
      "rtl/iqc_regfile.sv",
      "rtl/iqc_sequencer.sv",
      "rtl/iqc_top.sv",
      "rtl/iqc_top_column.sv",
      "rtl/iqc_top_input.sv",
      "rtl/iqc_top_output.sv",
      "rtl/iqc_vote.sv",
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
    ],
    "instance": "dut.u_chain0"
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model/chain.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chain/config.tcl",
    "sdc": [
      "constraints/iqc_chain.sdc"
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
