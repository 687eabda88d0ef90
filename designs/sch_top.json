{
  "top": "sch_top",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sch_tb",
    "files": [
      "tb/sch_tb_xbar_check.sv",
      "tb/sch_tb_ahb_check.sv",
      "tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=permutation",
      "+test=reserve",
      "+test=wrap",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_cross",
      "+test=credits",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x34",
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "sch_tile_w",
    "sch_tile_s",
    "sch_arb"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_match_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
