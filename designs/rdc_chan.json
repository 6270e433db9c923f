{
  "top": "rdc_chan",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_bgq.sv",
    "rtl/rdc_bgq_queue.sv",
    "rtl/rdc_chan.sv",
    "rtl/rdc_chan_regs.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_lookup_in.sv",
    "rtl/rdc_match.sv",
    "rtl/rdc_match_alloc.sv",
    "rtl/rdc_match_set.sv",
    "rtl/rdc_retire.sv",
    "rtl/rdc_rf_32x46.sv",
    "rtl/rdc_rf_64x64.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_waiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdc_chan_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/rdc_chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=issued_full_list",
      "+test=same_address",
      "+test=event_edges",
      "+test=full",
      "+test=merge",
      "+test=priority",
      "+test=reset",
      "+test=cfg",
      "+test=held_merge",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdc_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
