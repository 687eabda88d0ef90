{
  "top": "sch_arb",
  "files": [
    "build/eco/src/rtl/sch_pkg.sv",
    "build/eco/src/rtl/sch_clock_gate.sv",
    "build/eco/src/rtl/sch_arb_select.sv",
    "build/eco/src/rtl/sch_arb_tree.sv",
    "build/eco/src/rtl/sch_arb_credit.sv",
    "build/eco/src/rtl/sch_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sch_tb",
    "files": [
      "build/eco/src/rtl/sch_accept.sv",
      "build/eco/src/rtl/sch_ahb_slave.sv",
      "build/eco/src/rtl/sch_count.sv",
      "build/eco/src/rtl/sch_desc_map.sv",
      "build/eco/src/rtl/sch_nominee.sv",
      "build/eco/src/rtl/sch_ram_count.sv",
      "build/eco/src/rtl/sch_ram_flow.sv",
      "build/eco/src/rtl/sch_ram_link.sv",
      "build/eco/src/rtl/sch_ram_list.sv",
      "build/eco/src/rtl/sch_reg_bank.sv",
      "build/eco/src/rtl/sch_sync.sv",
      "build/eco/src/rtl/sch_tile.sv",
      "build/eco/src/rtl/sch_tile_input.sv",
      "build/eco/src/rtl/sch_tile_s.sv",
      "build/eco/src/rtl/sch_tile_w.sv",
      "build/eco/src/rtl/sch_top.sv",
      "build/eco/src/rtl/sch_reset_mux.sv",
      "build/eco/src/rtl/sch_top_reset.sv",
      "build/eco/src/rtl/sch_top_seq.sv",
      "build/eco/src/rtl/sch_xbar_sel.sv",
      "build/eco/src/tb/sch_tb_xbar_check.sv",
      "build/eco/src/tb/sch_tb_ahb_check.sv",
      "build/eco/src/tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "instance": "dut.u_arb",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sch_arb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
