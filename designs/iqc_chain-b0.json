{
  "top": "iqc_chain",
  "files": [
    "build/b0/rtl/iqc_pkg.sv",
    "build/b0/rtl/iqc_averager.sv",
    "build/b0/rtl/iqc_chain.sv",
    "build/b0/rtl/iqc_chain_ctrl.sv",
    "build/b0/rtl/iqc_check_start.sv",
    "build/b0/rtl/iqc_clock_gate.sv",
    "build/b0/rtl/iqc_compensator.sv",
    "build/b0/rtl/iqc_detector.sv",
    "build/b0/rtl/iqc_fft.sv",
    "build/b0/rtl/iqc_fft_butterfly.sv",
    "build/b0/rtl/iqc_fft_control.sv",
    "build/b0/rtl/iqc_fft_crossbar.sv",
    "build/b0/rtl/iqc_fft_twiddle.sv",
    "build/b0/rtl/iqc_ratio.sv",
    "build/b0/rtl/iqc_ratio_fetch.sv",
    "build/b0/rtl/iqc_ratio_lane.sv",
    "build/b0/rtl/iqc_ratio_mac.sv",
    "build/b0/rtl/iqc_recip.sv",
    "build/b0/rtl/iqc_reset_sync.sv",
    "build/b0/rtl/iqc_smoother.sv",
    "build/b0/rtl/iqc_sram_128x64.sv",
    "build/b0/rtl/iqc_sram_256x64.sv",
    "build/b0/rtl/iqc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8929,
      "target_ns": 0.8929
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
      "build/b0/rtl/iqc_csr_port.sv",
      "build/b0/rtl/iqc_regfile.sv",
      "build/b0/rtl/iqc_sequencer.sv",
      "build/b0/rtl/iqc_top.sv",
      "build/b0/rtl/iqc_top_column.sv",
      "build/b0/rtl/iqc_top_input.sv",
      "build/b0/rtl/iqc_top_output.sv",
      "build/b0/rtl/iqc_vote.sv",
      "build/b0/tb/iqc_tb_pkg.sv",
      "build/b0/tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/tests/cases"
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
      "+test=weak",
      "+test=floor"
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
