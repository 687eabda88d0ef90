rtl/sch_pkg.sv
rtl/sch_sync.sv
rtl/sch_reset_mux.sv
rtl/sch_clock_gate.sv
rtl/sch_ram_count.sv
rtl/sch_top_reset.sv
rtl/sch_top_seq.sv
rtl/sch_ahb_slave.sv
rtl/sch_reg_bank.sv
rtl/sch_count.sv
rtl/sch_xbar_sel.sv
rtl/sch_tile_w.sv
rtl/sch_tile_s.sv
rtl/sch_top.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/INVx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/models/fakeregfile_128x64.v
tb/unit/top/sch_tile_model.sv
tb/unit/top/sch_arb_model.sv
tb/unit/top/sch_top_unit_tb.sv
