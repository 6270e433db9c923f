{
  "top": "rdc_top",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_apb.sv",
    "rtl/rdc_bgq.sv",
    "rtl/rdc_bgq_queue.sv",
    "rtl/rdc_chan.sv",
    "rtl/rdc_chan_regs.sv",
    "rtl/rdc_client_in.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_lookup_in.sv",
    "rtl/rdc_match.sv",
    "rtl/rdc_match_alloc.sv",
    "rtl/rdc_match_set.sv",
    "rtl/rdc_ram_64x256.sv",
    "rtl/rdc_reset.sv",
    "rtl/rdc_retire.sv",
    "rtl/rdc_return.sv",
    "rtl/rdc_rf_32x46.sv",
    "rtl/rdc_rf_64x64.sv",
    "rtl/rdc_sched_out.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_top.sv",
    "rtl/rdc_waiter.sv",
    "rtl/rdc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdc_top_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/rdc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=waiters",
      "+test=random +seed=1",
      "+test=random +seed=2 +stall",
      "+test=instep",
      "+test=apb",
      "+test=apb_core_reset",
      "+test=beat_in_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "rdc_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ]
}
