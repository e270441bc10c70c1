{
  "top": "ibuf_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibuf_top_tb",
    "files": [
      "tb/top/ibuf_tb_pkg.sv",
      "tb/top/ibuf_tb_axi_monitor.sv",
      "tb/top/ibuf_tb_fabric.sv",
      "tb/top/ibuf_tb_passthrough.sv",
      "tb/top/ibuf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credits",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=config",
      "+test=shaping",
      "+test=scheduler",
      "+test=occupancy",
      "+test=arbiter",
      "+test=refill",
      "+test=uplink_choice"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top_model.py",
  "macros": [
    "ibuf_slice",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibuf_top.mk",
    "sdc": [
      "constraints/ibuf_top.sdc"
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
