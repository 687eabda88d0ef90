rtl/sch_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/sch_clock_gate.sv
rtl/sch_arb_select.sv
rtl/sch_arb_tree.sv
rtl/sch_arb_credit.sv
rtl/sch_arb.sv
tb/unit/arb/sch_arb_tb.sv
