{
  "top": "sch_tile_w",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_ram_link.sv",
    "rtl/sch_ram_flow.sv",
    "rtl/sch_ram_list.sv",
    "rtl/sch_desc_map.sv",
    "rtl/sch_nominee.sv",
    "rtl/sch_accept.sv",
    "rtl/sch_tile_input.sv",
    "rtl/sch_tile.sv",
    "rtl/sch_tile_w.sv"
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
      "rtl/sch_ahb_slave.sv",
      "rtl/sch_arb.sv",
      "rtl/sch_arb_credit.sv",
      "rtl/sch_arb_select.sv",
      "rtl/sch_arb_tree.sv",
      "rtl/sch_count.sv",
      "rtl/sch_ram_count.sv",
      "rtl/sch_reg_bank.sv",
      "rtl/sch_sync.sv",
      "rtl/sch_tile_s.sv",
      "rtl/sch_top.sv",
      "rtl/sch_reset_mux.sv",
      "rtl/sch_top_reset.sv",
      "rtl/sch_top_seq.sv",
      "rtl/sch_xbar_sel.sv",
      "tb/sch_tb_xbar_check.sv",
      "tb/sch_tb_ahb_check.sv",
      "tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "instance": "dut.u_tile0",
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
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x34",
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sch_tile_func.sdc"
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
