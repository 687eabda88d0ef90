rtl/sch_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram7_256x34.v
tb/models/fakeram_32x46.v
tb/models/fakeram7_64x28.v
rtl/sch_clock_gate.sv
rtl/sch_ram_flow.sv
rtl/sch_ram_link.sv
rtl/sch_ram_list.sv
rtl/sch_desc_map.sv
rtl/sch_accept.sv
rtl/sch_nominee.sv
rtl/sch_tile_input.sv
rtl/sch_tile.sv
tb/unit/tile/tile_tb.sv
