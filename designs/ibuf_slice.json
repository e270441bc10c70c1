{
  "top": "ibuf_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibuf_slice_tb",
    "files": [
      "tb/slice/ibuf_slice_tb_pkg.sv",
      "tb/slice/ibuf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=saturation",
      "+test=workload",
      "+test=drain65",
      "+test=queue1500",
      "+test=quantum",
      "+test=reset",
      "+test=limits",
      "+test=queues",
      "+test=next_offer",
      "+test=port_visits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibuf_slice.mk",
    "sdc": [
      "constraints/ibuf_slice.sdc"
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
