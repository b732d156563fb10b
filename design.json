{
  "top": "he_acq",
  "files": [
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_128x64.sv",
    "rtl/acq_sram_256x128.sv",
    "rtl/ctrl.sv",
    "rtl/ctrl_axi.sv",
    "rtl/ctrl_cfg_reg.sv",
    "rtl/ctrl_evt_queue.sv",
    "rtl/ctrl_regs.sv",
    "rtl/fmt_detect.sv",
    "rtl/he_acq.sv",
    "rtl/ltf_est.sv",
    "rtl/ltf_est_capture.sv",
    "rtl/ltf_est_engine.sv",
    "rtl/ltf_est_filter.sv",
    "rtl/ltf_est_lane.sv",
    "rtl/ltf_est_port.sv",
    "rtl/ltf_xcorr.sv",
    "rtl/nco_sine_rom.sv",
    "rtl/smp_front.sv",
    "rtl/stf_acorr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "he_acq_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_128x64.sv",
      "tb/he_acq_tb_pkg.sv",
      "tb/he_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_core+rst_tready",
      "+test=rst_axi",
      "+test=rst_both",
      "+test=backpressure",
      "+test=est_smoothing+heltf_back_to_back",
      "+test=silence",
      "+test=false_detect+search_edge",
      "+test=bw_mix+heltf_count",
      "+test=pilots",
      "+test=fmt_stream+fmt_legacy",
      "+test=axi_regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/he_acq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/he_acq/setup.tcl",
    "sdc": [
      "constraints/he_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}