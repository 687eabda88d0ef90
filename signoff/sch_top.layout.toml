[files]
synth = "build/sch_top/1_synth.v"
def = "build/sch_top/7_place.def"

[[mode]]
name = "func"
sdc = ["constraints/sch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_top_shift.sdc"]

[[macro]]
name = "sch_tile_w"
lef = "build/sch_top/views/sch_tile_w.lef"
lib = { slow = "build/sch_top/views/sch_tile_w_ss.lib", typical = "build/sch_top/views/sch_tile_w_tt.lib", fast = "build/sch_top/views/sch_tile_w_ff.lib" }

[[macro]]
name = "sch_tile_s"
lef = "build/sch_top/views/sch_tile_s.lef"
lib = { slow = "build/sch_top/views/sch_tile_s_ss.lib", typical = "build/sch_top/views/sch_tile_s_tt.lib", fast = "build/sch_top/views/sch_tile_s_ff.lib" }

[[macro]]
name = "sch_arb"
lef = "build/sch_top/views/sch_arb.lef"
lib = { slow = "build/sch_top/views/sch_arb_ss.lib", typical = "build/sch_top/views/sch_arb_tt.lib", fast = "build/sch_top/views/sch_arb_ff.lib" }

# the ports and modes that the specification's budgets leave open take the
# tightest of them, with the drivers and loads of the constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"
