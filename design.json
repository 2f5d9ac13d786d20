{
  "top": "slope_t1",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/apb_regs.sv",
    "rtl/coef_loader.sv",
    "rtl/output_packer.sv",
    "rtl/mq_coder.sv",
    "rtl/segment_writer.sv",
    "rtl/distortion_estimator.sv",
    "rtl/decision_queue.sv",
    "rtl/context_modeler.sv",
    "rtl/coding_lane.sv",
    "rtl/slope_t1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slope_t1_tb",
    "files": [
      "tb/slope_t1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=directed",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=resync"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slope_t1_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slope_t1_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient FPGA Implementation of a Flexible JPEG2000 Decoder for Digital Cinema"
    ]
  }
}
