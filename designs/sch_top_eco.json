{
  "top": "sch_top",
  "files": [
    "build/eco/src/rtl/sch_pkg.sv",
    "build/eco/src/rtl/*.sv"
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
      "build/eco/src/tb/sch_tb_xbar_check.sv",
      "build/eco/src/tb/sch_tb_ahb_check.sv",
      "build/eco/src/tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload +revision=B",
      "+test=permutation +revision=B",
      "+test=reserve +revision=B",
      "+test=wrap +revision=B",
      "+test=reset_core +revision=B",
      "+test=reset_fabric +revision=B",
      "+test=reset_both +revision=B",
      "+test=reset_cross +revision=B",
      "+test=credits +revision=B",
      "+test=config +revision=B",
      "+test=random +seed=1 +revision=B",
      "+test=revision_b +revision=B"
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
