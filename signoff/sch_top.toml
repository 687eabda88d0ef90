include = "signoff/sch_top.limits.toml"
design = "designs/sch_top.json"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lef = "build/sch_top/views/fakeregfile_128x64.lef"

[files]
synth = "build/sch_top/1_synth.v"
def = "build/sch_top/13_fill.def"
gds = "build/sch_top/sch_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_top_shift.sdc"]

[[macro]]
name = "sch_tile_w"
lef = "build/sch_tile_w/views/sch_tile_w.lef"
gds = "build/sch_tile_w/14_final.gds"
lib = { slow = "build/sch_tile_w/views/sch_tile_w_ss.lib", typical = "build/sch_tile_w/views/sch_tile_w_tt.lib", fast = "build/sch_tile_w/views/sch_tile_w_ff.lib" }

[[macro]]
name = "sch_tile_s"
lef = "build/sch_tile_s/views/sch_tile_s.lef"
gds = "build/sch_tile_s/14_final.gds"
lib = { slow = "build/sch_tile_s/views/sch_tile_s_ss.lib", typical = "build/sch_tile_s/views/sch_tile_s_tt.lib", fast = "build/sch_tile_s/views/sch_tile_s_ff.lib" }

[[macro]]
name = "sch_arb"
lef = "build/sch_arb/views/sch_arb.lef"
gds = "build/sch_arb/14_final.gds"
lib = { slow = "build/sch_arb/views/sch_arb_ss.lib", typical = "build/sch_arb/views/sch_arb_tt.lib", fast = "build/sch_arb/views/sch_arb_ff.lib" }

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

# the power window: the workload's measured cell times; make power-whole
# takes the whole run (run_start_ns to run_end_ns) into a folder of its own
[vars]
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

# bump feed points of the grid, three along each M9 strap of the bump's net
# under its pad; the sources lines are generated from the grid stage's bump
# report by make sch_top-bumps (scripts/bump_sources.py), and make bumps
# fails where they differ from it
[power]
sources.VDD = [["M9", 17.550, 6.420], ["M9", 17.550, 12.420], ["M9", 17.550, 18.420], ["M9", 12.150, 6.420], ["M9", 12.150, 12.420], ["M9", 12.150, 18.420], ["M9", 6.750, 6.420], ["M9", 6.750, 12.420], ["M9", 6.750, 18.420], ["M9", 17.550, 60.420], ["M9", 17.550, 66.420], ["M9", 17.550, 72.420], ["M9", 12.150, 60.420], ["M9", 12.150, 66.420], ["M9", 12.150, 72.420], ["M9", 6.750, 60.420], ["M9", 6.750, 66.420], ["M9", 6.750, 72.420], ["M9", 17.550, 114.420], ["M9", 17.550, 120.420], ["M9", 17.550, 126.420], ["M9", 12.150, 114.420], ["M9", 12.150, 120.420], ["M9", 12.150, 126.420], ["M9", 6.750, 114.420], ["M9", 6.750, 120.420], ["M9", 6.750, 126.420], ["M9", 17.550, 168.420], ["M9", 17.550, 174.420], ["M9", 17.550, 180.420], ["M9", 12.150, 168.420], ["M9", 12.150, 174.420], ["M9", 12.150, 180.420], ["M9", 6.750, 168.420], ["M9", 6.750, 174.420], ["M9", 6.750, 180.420], ["M9", 17.550, 222.420], ["M9", 17.550, 228.420], ["M9", 17.550, 234.420], ["M9", 12.150, 222.420], ["M9", 12.150, 228.420], ["M9", 12.150, 234.420], ["M9", 6.750, 222.420], ["M9", 6.750, 228.420], ["M9", 6.750, 234.420], ["M9", 17.550, 276.420], ["M9", 17.550, 282.420], ["M9", 17.550, 288.420], ["M9", 12.150, 276.420], ["M9", 12.150, 282.420], ["M9", 12.150, 288.420], ["M9", 6.750, 276.420], ["M9", 6.750, 282.420], ["M9", 6.750, 288.420], ["M9", 17.550, 330.420], ["M9", 17.550, 336.420], ["M9", 17.550, 342.420], ["M9", 12.150, 330.420], ["M9", 12.150, 336.420], ["M9", 12.150, 342.420], ["M9", 6.750, 330.420], ["M9", 6.750, 336.420], ["M9", 6.750, 342.420], ["M9", 44.550, 33.420], ["M9", 44.550, 39.420], ["M9", 44.550, 45.420], ["M9", 39.150, 33.420], ["M9", 39.150, 39.420], ["M9", 39.150, 45.420], ["M9", 33.750, 33.420], ["M9", 33.750, 39.420], ["M9", 33.750, 45.420], ["M9", 44.550, 87.420], ["M9", 44.550, 93.420], ["M9", 44.550, 99.420], ["M9", 39.150, 87.420], ["M9", 39.150, 93.420], ["M9", 39.150, 99.420], ["M9", 33.750, 87.420], ["M9", 33.750, 93.420], ["M9", 33.750, 99.420], ["M9", 44.550, 141.420], ["M9", 44.550, 147.420], ["M9", 44.550, 153.420], ["M9", 39.150, 141.420], ["M9", 39.150, 147.420], ["M9", 39.150, 153.420], ["M9", 33.750, 141.420], ["M9", 33.750, 147.420], ["M9", 33.750, 153.420], ["M9", 44.550, 195.420], ["M9", 44.550, 201.420], ["M9", 44.550, 207.420], ["M9", 39.150, 195.420], ["M9", 39.150, 201.420], ["M9", 39.150, 207.420], ["M9", 33.750, 195.420], ["M9", 33.750, 201.420], ["M9", 33.750, 207.420], ["M9", 44.550, 249.420], ["M9", 44.550, 255.420], ["M9", 44.550, 261.420], ["M9", 39.150, 249.420], ["M9", 39.150, 255.420], ["M9", 39.150, 261.420], ["M9", 33.750, 249.420], ["M9", 33.750, 255.420], ["M9", 33.750, 261.420], ["M9", 44.550, 303.420], ["M9", 44.550, 309.420], ["M9", 44.550, 315.420], ["M9", 39.150, 303.420], ["M9", 39.150, 309.420], ["M9", 39.150, 315.420], ["M9", 33.750, 303.420], ["M9", 33.750, 309.420], ["M9", 33.750, 315.420], ["M9", 71.550, 6.420], ["M9", 71.550, 12.420], ["M9", 71.550, 18.420], ["M9", 66.150, 6.420], ["M9", 66.150, 12.420], ["M9", 66.150, 18.420], ["M9", 60.750, 6.420], ["M9", 60.750, 12.420], ["M9", 60.750, 18.420], ["M9", 71.550, 60.420], ["M9", 71.550, 66.420], ["M9", 71.550, 72.420], ["M9", 66.150, 60.420], ["M9", 66.150, 66.420], ["M9", 66.150, 72.420], ["M9", 60.750, 60.420], ["M9", 60.750, 66.420], ["M9", 60.750, 72.420], ["M9", 71.550, 114.420], ["M9", 71.550, 120.420], ["M9", 71.550, 126.420], ["M9", 66.150, 114.420], ["M9", 66.150, 120.420], ["M9", 66.150, 126.420], ["M9", 60.750, 114.420], ["M9", 60.750, 120.420], ["M9", 60.750, 126.420], ["M9", 71.550, 168.420], ["M9", 71.550, 174.420], ["M9", 71.550, 180.420], ["M9", 66.150, 168.420], ["M9", 66.150, 174.420], ["M9", 66.150, 180.420], ["M9", 60.750, 168.420], ["M9", 60.750, 174.420], ["M9", 60.750, 180.420], ["M9", 71.550, 222.420], ["M9", 71.550, 228.420], ["M9", 71.550, 234.420], ["M9", 66.150, 222.420], ["M9", 66.150, 228.420], ["M9", 66.150, 234.420], ["M9", 60.750, 222.420], ["M9", 60.750, 228.420], ["M9", 60.750, 234.420], ["M9", 71.550, 276.420], ["M9", 71.550, 282.420], ["M9", 71.550, 288.420], ["M9", 66.150, 276.420], ["M9", 66.150, 282.420], ["M9", 66.150, 288.420], ["M9", 60.750, 276.420], ["M9", 60.750, 282.420], ["M9", 60.750, 288.420], ["M9", 71.550, 330.420], ["M9", 71.550, 336.420], ["M9", 71.550, 342.420], ["M9", 66.150, 330.420], ["M9", 66.150, 336.420], ["M9", 66.150, 342.420], ["M9", 60.750, 330.420], ["M9", 60.750, 336.420], ["M9", 60.750, 342.420], ["M9", 98.550, 33.420], ["M9", 98.550, 39.420], ["M9", 98.550, 45.420], ["M9", 93.150, 33.420], ["M9", 93.150, 39.420], ["M9", 93.150, 45.420], ["M9", 87.750, 33.420], ["M9", 87.750, 39.420], ["M9", 87.750, 45.420], ["M9", 98.550, 87.420], ["M9", 98.550, 93.420], ["M9", 98.550, 99.420], ["M9", 93.150, 87.420], ["M9", 93.150, 93.420], ["M9", 93.150, 99.420], ["M9", 87.750, 87.420], ["M9", 87.750, 93.420], ["M9", 87.750, 99.420], ["M9", 98.550, 141.420], ["M9", 98.550, 147.420], ["M9", 98.550, 153.420], ["M9", 93.150, 141.420], ["M9", 93.150, 147.420], ["M9", 93.150, 153.420], ["M9", 87.750, 141.420], ["M9", 87.750, 147.420], ["M9", 87.750, 153.420], ["M9", 98.550, 195.420], ["M9", 98.550, 201.420], ["M9", 98.550, 207.420], ["M9", 93.150, 195.420], ["M9", 93.150, 201.420], ["M9", 93.150, 207.420], ["M9", 87.750, 195.420], ["M9", 87.750, 201.420], ["M9", 87.750, 207.420], ["M9", 98.550, 249.420], ["M9", 98.550, 255.420], ["M9", 98.550, 261.420], ["M9", 93.150, 249.420], ["M9", 93.150, 255.420], ["M9", 93.150, 261.420], ["M9", 87.750, 249.420], ["M9", 87.750, 255.420], ["M9", 87.750, 261.420], ["M9", 98.550, 303.420], ["M9", 98.550, 309.420], ["M9", 98.550, 315.420], ["M9", 93.150, 303.420], ["M9", 93.150, 309.420], ["M9", 93.150, 315.420], ["M9", 87.750, 303.420], ["M9", 87.750, 309.420], ["M9", 87.750, 315.420], ["M9", 125.550, 6.420], ["M9", 125.550, 12.420], ["M9", 125.550, 18.420], ["M9", 120.150, 6.420], ["M9", 120.150, 12.420], ["M9", 120.150, 18.420], ["M9", 114.750, 6.420], ["M9", 114.750, 12.420], ["M9", 114.750, 18.420], ["M9", 125.550, 60.420], ["M9", 125.550, 66.420], ["M9", 125.550, 72.420], ["M9", 120.150, 60.420], ["M9", 120.150, 66.420], ["M9", 120.150, 72.420], ["M9", 114.750, 60.420], ["M9", 114.750, 66.420], ["M9", 114.750, 72.420], ["M9", 125.550, 114.420], ["M9", 125.550, 120.420], ["M9", 125.550, 126.420], ["M9", 120.150, 114.420], ["M9", 120.150, 120.420], ["M9", 120.150, 126.420], ["M9", 114.750, 114.420], ["M9", 114.750, 120.420], ["M9", 114.750, 126.420], ["M9", 125.550, 168.420], ["M9", 125.550, 174.420], ["M9", 125.550, 180.420], ["M9", 120.150, 168.420], ["M9", 120.150, 174.420], ["M9", 120.150, 180.420], ["M9", 114.750, 168.420], ["M9", 114.750, 174.420], ["M9", 114.750, 180.420], ["M9", 125.550, 222.420], ["M9", 125.550, 228.420], ["M9", 125.550, 234.420], ["M9", 120.150, 222.420], ["M9", 120.150, 228.420], ["M9", 120.150, 234.420], ["M9", 114.750, 222.420], ["M9", 114.750, 228.420], ["M9", 114.750, 234.420], ["M9", 125.550, 276.420], ["M9", 125.550, 282.420], ["M9", 125.550, 288.420], ["M9", 120.150, 276.420], ["M9", 120.150, 282.420], ["M9", 120.150, 288.420], ["M9", 114.750, 276.420], ["M9", 114.750, 282.420], ["M9", 114.750, 288.420], ["M9", 125.550, 330.420], ["M9", 125.550, 336.420], ["M9", 125.550, 342.420], ["M9", 120.150, 330.420], ["M9", 120.150, 336.420], ["M9", 120.150, 342.420], ["M9", 114.750, 330.420], ["M9", 114.750, 336.420], ["M9", 114.750, 342.420], ["M9", 152.550, 33.420], ["M9", 152.550, 39.420], ["M9", 152.550, 45.420], ["M9", 147.150, 33.420], ["M9", 147.150, 39.420], ["M9", 147.150, 45.420], ["M9", 141.750, 33.420], ["M9", 141.750, 39.420], ["M9", 141.750, 45.420], ["M9", 152.550, 87.420], ["M9", 152.550, 93.420], ["M9", 152.550, 99.420], ["M9", 147.150, 87.420], ["M9", 147.150, 93.420], ["M9", 147.150, 99.420], ["M9", 141.750, 87.420], ["M9", 141.750, 93.420], ["M9", 141.750, 99.420], ["M9", 152.550, 141.420], ["M9", 152.550, 147.420], ["M9", 152.550, 153.420], ["M9", 147.150, 141.420], ["M9", 147.150, 147.420], ["M9", 147.150, 153.420], ["M9", 141.750, 141.420], ["M9", 141.750, 147.420], ["M9", 141.750, 153.420], ["M9", 152.550, 195.420], ["M9", 152.550, 201.420], ["M9", 152.550, 207.420], ["M9", 147.150, 195.420], ["M9", 147.150, 201.420], ["M9", 147.150, 207.420], ["M9", 141.750, 195.420], ["M9", 141.750, 201.420], ["M9", 141.750, 207.420], ["M9", 152.550, 249.420], ["M9", 152.550, 255.420], ["M9", 152.550, 261.420], ["M9", 147.150, 249.420], ["M9", 147.150, 255.420], ["M9", 147.150, 261.420], ["M9", 141.750, 249.420], ["M9", 141.750, 255.420], ["M9", 141.750, 261.420], ["M9", 152.550, 303.420], ["M9", 152.550, 309.420], ["M9", 152.550, 315.420], ["M9", 147.150, 303.420], ["M9", 147.150, 309.420], ["M9", 147.150, 315.420], ["M9", 141.750, 303.420], ["M9", 141.750, 309.420], ["M9", 141.750, 315.420], ["M9", 179.550, 6.420], ["M9", 179.550, 12.420], ["M9", 179.550, 18.420], ["M9", 174.150, 6.420], ["M9", 174.150, 12.420], ["M9", 174.150, 18.420], ["M9", 168.750, 6.420], ["M9", 168.750, 12.420], ["M9", 168.750, 18.420], ["M9", 179.550, 60.420], ["M9", 179.550, 66.420], ["M9", 179.550, 72.420], ["M9", 174.150, 60.420], ["M9", 174.150, 66.420], ["M9", 174.150, 72.420], ["M9", 168.750, 60.420], ["M9", 168.750, 66.420], ["M9", 168.750, 72.420], ["M9", 179.550, 114.420], ["M9", 179.550, 120.420], ["M9", 179.550, 126.420], ["M9", 174.150, 114.420], ["M9", 174.150, 120.420], ["M9", 174.150, 126.420], ["M9", 168.750, 114.420], ["M9", 168.750, 120.420], ["M9", 168.750, 126.420], ["M9", 206.550, 33.420], ["M9", 206.550, 39.420], ["M9", 206.550, 45.420], ["M9", 201.150, 33.420], ["M9", 201.150, 39.420], ["M9", 201.150, 45.420], ["M9", 195.750, 33.420], ["M9", 195.750, 39.420], ["M9", 195.750, 45.420], ["M9", 206.550, 87.420], ["M9", 206.550, 93.420], ["M9", 206.550, 99.420], ["M9", 201.150, 87.420], ["M9", 201.150, 93.420], ["M9", 201.150, 99.420], ["M9", 195.750, 87.420], ["M9", 195.750, 93.420], ["M9", 195.750, 99.420], ["M9", 206.550, 141.420], ["M9", 206.550, 147.420], ["M9", 206.550, 153.420], ["M9", 201.150, 141.420], ["M9", 201.150, 147.420], ["M9", 201.150, 153.420], ["M9", 195.750, 141.420], ["M9", 195.750, 147.420], ["M9", 195.750, 153.420], ["M9", 233.550, 6.420], ["M9", 233.550, 12.420], ["M9", 233.550, 18.420], ["M9", 228.150, 6.420], ["M9", 228.150, 12.420], ["M9", 228.150, 18.420], ["M9", 222.750, 6.420], ["M9", 222.750, 12.420], ["M9", 222.750, 18.420], ["M9", 233.550, 60.420], ["M9", 233.550, 66.420], ["M9", 233.550, 72.420], ["M9", 228.150, 60.420], ["M9", 228.150, 66.420], ["M9", 228.150, 72.420], ["M9", 222.750, 60.420], ["M9", 222.750, 66.420], ["M9", 222.750, 72.420], ["M9", 233.550, 114.420], ["M9", 233.550, 120.420], ["M9", 233.550, 126.420], ["M9", 228.150, 114.420], ["M9", 228.150, 120.420], ["M9", 228.150, 126.420], ["M9", 222.750, 114.420], ["M9", 222.750, 120.420], ["M9", 222.750, 126.420], ["M9", 260.550, 33.420], ["M9", 260.550, 39.420], ["M9", 260.550, 45.420], ["M9", 255.150, 33.420], ["M9", 255.150, 39.420], ["M9", 255.150, 45.420], ["M9", 249.750, 33.420], ["M9", 249.750, 39.420], ["M9", 249.750, 45.420], ["M9", 260.550, 87.420], ["M9", 260.550, 93.420], ["M9", 260.550, 99.420], ["M9", 255.150, 87.420], ["M9", 255.150, 93.420], ["M9", 255.150, 99.420], ["M9", 249.750, 87.420], ["M9", 249.750, 93.420], ["M9", 249.750, 99.420], ["M9", 260.550, 141.420], ["M9", 260.550, 147.420], ["M9", 260.550, 153.420], ["M9", 255.150, 141.420], ["M9", 255.150, 147.420], ["M9", 255.150, 153.420], ["M9", 249.750, 141.420], ["M9", 249.750, 147.420], ["M9", 249.750, 153.420], ["M9", 287.550, 6.420], ["M9", 287.550, 12.420], ["M9", 287.550, 18.420], ["M9", 282.150, 6.420], ["M9", 282.150, 12.420], ["M9", 282.150, 18.420], ["M9", 276.750, 6.420], ["M9", 276.750, 12.420], ["M9", 276.750, 18.420], ["M9", 287.550, 60.420], ["M9", 287.550, 66.420], ["M9", 287.550, 72.420], ["M9", 282.150, 60.420], ["M9", 282.150, 66.420], ["M9", 282.150, 72.420], ["M9", 276.750, 60.420], ["M9", 276.750, 66.420], ["M9", 276.750, 72.420], ["M9", 287.550, 114.420], ["M9", 287.550, 120.420], ["M9", 287.550, 126.420], ["M9", 282.150, 114.420], ["M9", 282.150, 120.420], ["M9", 282.150, 126.420], ["M9", 276.750, 114.420], ["M9", 276.750, 120.420], ["M9", 276.750, 126.420], ["M9", 314.550, 33.420], ["M9", 314.550, 39.420], ["M9", 314.550, 45.420], ["M9", 309.150, 33.420], ["M9", 309.150, 39.420], ["M9", 309.150, 45.420], ["M9", 303.750, 33.420], ["M9", 303.750, 39.420], ["M9", 303.750, 45.420], ["M9", 314.550, 87.420], ["M9", 314.550, 93.420], ["M9", 314.550, 99.420], ["M9", 309.150, 87.420], ["M9", 309.150, 93.420], ["M9", 309.150, 99.420], ["M9", 303.750, 87.420], ["M9", 303.750, 93.420], ["M9", 303.750, 99.420], ["M9", 314.550, 141.420], ["M9", 314.550, 147.420], ["M9", 314.550, 153.420], ["M9", 309.150, 141.420], ["M9", 309.150, 147.420], ["M9", 309.150, 153.420], ["M9", 303.750, 141.420], ["M9", 303.750, 147.420], ["M9", 303.750, 153.420], ["M9", 341.550, 6.420], ["M9", 341.550, 12.420], ["M9", 341.550, 18.420], ["M9", 336.150, 6.420], ["M9", 336.150, 12.420], ["M9", 336.150, 18.420], ["M9", 330.750, 6.420], ["M9", 330.750, 12.420], ["M9", 330.750, 18.420], ["M9", 341.550, 60.420], ["M9", 341.550, 66.420], ["M9", 341.550, 72.420], ["M9", 336.150, 60.420], ["M9", 336.150, 66.420], ["M9", 336.150, 72.420], ["M9", 330.750, 60.420], ["M9", 330.750, 66.420], ["M9", 330.750, 72.420], ["M9", 341.550, 114.420], ["M9", 341.550, 120.420], ["M9", 341.550, 126.420], ["M9", 336.150, 114.420], ["M9", 336.150, 120.420], ["M9", 336.150, 126.420], ["M9", 330.750, 114.420], ["M9", 330.750, 120.420], ["M9", 330.750, 126.420]]
sources.VSS = [["M9", 14.850, 33.420], ["M9", 14.850, 39.420], ["M9", 14.850, 45.420], ["M9", 9.450, 33.420], ["M9", 9.450, 39.420], ["M9", 9.450, 45.420], ["M9", 4.050, 33.420], ["M9", 4.050, 39.420], ["M9", 4.050, 45.420], ["M9", 14.850, 87.420], ["M9", 14.850, 93.420], ["M9", 14.850, 99.420], ["M9", 9.450, 87.420], ["M9", 9.450, 93.420], ["M9", 9.450, 99.420], ["M9", 4.050, 87.420], ["M9", 4.050, 93.420], ["M9", 4.050, 99.420], ["M9", 14.850, 141.420], ["M9", 14.850, 147.420], ["M9", 14.850, 153.420], ["M9", 9.450, 141.420], ["M9", 9.450, 147.420], ["M9", 9.450, 153.420], ["M9", 4.050, 141.420], ["M9", 4.050, 147.420], ["M9", 4.050, 153.420], ["M9", 14.850, 195.420], ["M9", 14.850, 201.420], ["M9", 14.850, 207.420], ["M9", 9.450, 195.420], ["M9", 9.450, 201.420], ["M9", 9.450, 207.420], ["M9", 4.050, 195.420], ["M9", 4.050, 201.420], ["M9", 4.050, 207.420], ["M9", 14.850, 249.420], ["M9", 14.850, 255.420], ["M9", 14.850, 261.420], ["M9", 9.450, 249.420], ["M9", 9.450, 255.420], ["M9", 9.450, 261.420], ["M9", 4.050, 249.420], ["M9", 4.050, 255.420], ["M9", 4.050, 261.420], ["M9", 14.850, 303.420], ["M9", 14.850, 309.420], ["M9", 14.850, 315.420], ["M9", 9.450, 303.420], ["M9", 9.450, 309.420], ["M9", 9.450, 315.420], ["M9", 4.050, 303.420], ["M9", 4.050, 309.420], ["M9", 4.050, 315.420], ["M9", 41.850, 6.420], ["M9", 41.850, 12.420], ["M9", 41.850, 18.420], ["M9", 36.450, 6.420], ["M9", 36.450, 12.420], ["M9", 36.450, 18.420], ["M9", 31.050, 6.420], ["M9", 31.050, 12.420], ["M9", 31.050, 18.420], ["M9", 41.850, 60.420], ["M9", 41.850, 66.420], ["M9", 41.850, 72.420], ["M9", 36.450, 60.420], ["M9", 36.450, 66.420], ["M9", 36.450, 72.420], ["M9", 31.050, 60.420], ["M9", 31.050, 66.420], ["M9", 31.050, 72.420], ["M9", 41.850, 114.420], ["M9", 41.850, 120.420], ["M9", 41.850, 126.420], ["M9", 36.450, 114.420], ["M9", 36.450, 120.420], ["M9", 36.450, 126.420], ["M9", 31.050, 114.420], ["M9", 31.050, 120.420], ["M9", 31.050, 126.420], ["M9", 41.850, 168.420], ["M9", 41.850, 174.420], ["M9", 41.850, 180.420], ["M9", 36.450, 168.420], ["M9", 36.450, 174.420], ["M9", 36.450, 180.420], ["M9", 31.050, 168.420], ["M9", 31.050, 174.420], ["M9", 31.050, 180.420], ["M9", 41.850, 222.420], ["M9", 41.850, 228.420], ["M9", 41.850, 234.420], ["M9", 36.450, 222.420], ["M9", 36.450, 228.420], ["M9", 36.450, 234.420], ["M9", 31.050, 222.420], ["M9", 31.050, 228.420], ["M9", 31.050, 234.420], ["M9", 41.850, 276.420], ["M9", 41.850, 282.420], ["M9", 41.850, 288.420], ["M9", 36.450, 276.420], ["M9", 36.450, 282.420], ["M9", 36.450, 288.420], ["M9", 31.050, 276.420], ["M9", 31.050, 282.420], ["M9", 31.050, 288.420], ["M9", 68.850, 33.420], ["M9", 68.850, 39.420], ["M9", 68.850, 45.420], ["M9", 63.450, 33.420], ["M9", 63.450, 39.420], ["M9", 63.450, 45.420], ["M9", 58.050, 33.420], ["M9", 58.050, 39.420], ["M9", 58.050, 45.420], ["M9", 68.850, 87.420], ["M9", 68.850, 93.420], ["M9", 68.850, 99.420], ["M9", 63.450, 87.420], ["M9", 63.450, 93.420], ["M9", 63.450, 99.420], ["M9", 58.050, 87.420], ["M9", 58.050, 93.420], ["M9", 58.050, 99.420], ["M9", 68.850, 141.420], ["M9", 68.850, 147.420], ["M9", 68.850, 153.420], ["M9", 63.450, 141.420], ["M9", 63.450, 147.420], ["M9", 63.450, 153.420], ["M9", 58.050, 141.420], ["M9", 58.050, 147.420], ["M9", 58.050, 153.420], ["M9", 68.850, 195.420], ["M9", 68.850, 201.420], ["M9", 68.850, 207.420], ["M9", 63.450, 195.420], ["M9", 63.450, 201.420], ["M9", 63.450, 207.420], ["M9", 58.050, 195.420], ["M9", 58.050, 201.420], ["M9", 58.050, 207.420], ["M9", 68.850, 249.420], ["M9", 68.850, 255.420], ["M9", 68.850, 261.420], ["M9", 63.450, 249.420], ["M9", 63.450, 255.420], ["M9", 63.450, 261.420], ["M9", 58.050, 249.420], ["M9", 58.050, 255.420], ["M9", 58.050, 261.420], ["M9", 68.850, 303.420], ["M9", 68.850, 309.420], ["M9", 68.850, 315.420], ["M9", 63.450, 303.420], ["M9", 63.450, 309.420], ["M9", 63.450, 315.420], ["M9", 58.050, 303.420], ["M9", 58.050, 309.420], ["M9", 58.050, 315.420], ["M9", 95.850, 6.420], ["M9", 95.850, 12.420], ["M9", 95.850, 18.420], ["M9", 90.450, 6.420], ["M9", 90.450, 12.420], ["M9", 90.450, 18.420], ["M9", 85.050, 6.420], ["M9", 85.050, 12.420], ["M9", 85.050, 18.420], ["M9", 95.850, 60.420], ["M9", 95.850, 66.420], ["M9", 95.850, 72.420], ["M9", 90.450, 60.420], ["M9", 90.450, 66.420], ["M9", 90.450, 72.420], ["M9", 85.050, 60.420], ["M9", 85.050, 66.420], ["M9", 85.050, 72.420], ["M9", 95.850, 114.420], ["M9", 95.850, 120.420], ["M9", 95.850, 126.420], ["M9", 90.450, 114.420], ["M9", 90.450, 120.420], ["M9", 90.450, 126.420], ["M9", 85.050, 114.420], ["M9", 85.050, 120.420], ["M9", 85.050, 126.420], ["M9", 95.850, 168.420], ["M9", 95.850, 174.420], ["M9", 95.850, 180.420], ["M9", 90.450, 168.420], ["M9", 90.450, 174.420], ["M9", 90.450, 180.420], ["M9", 85.050, 168.420], ["M9", 85.050, 174.420], ["M9", 85.050, 180.420], ["M9", 95.850, 222.420], ["M9", 95.850, 228.420], ["M9", 95.850, 234.420], ["M9", 90.450, 222.420], ["M9", 90.450, 228.420], ["M9", 90.450, 234.420], ["M9", 85.050, 222.420], ["M9", 85.050, 228.420], ["M9", 85.050, 234.420], ["M9", 95.850, 276.420], ["M9", 95.850, 282.420], ["M9", 95.850, 288.420], ["M9", 90.450, 276.420], ["M9", 90.450, 282.420], ["M9", 90.450, 288.420], ["M9", 85.050, 276.420], ["M9", 85.050, 282.420], ["M9", 85.050, 288.420], ["M9", 122.850, 33.420], ["M9", 122.850, 39.420], ["M9", 122.850, 45.420], ["M9", 117.450, 33.420], ["M9", 117.450, 39.420], ["M9", 117.450, 45.420], ["M9", 112.050, 33.420], ["M9", 112.050, 39.420], ["M9", 112.050, 45.420], ["M9", 122.850, 87.420], ["M9", 122.850, 93.420], ["M9", 122.850, 99.420], ["M9", 117.450, 87.420], ["M9", 117.450, 93.420], ["M9", 117.450, 99.420], ["M9", 112.050, 87.420], ["M9", 112.050, 93.420], ["M9", 112.050, 99.420], ["M9", 122.850, 141.420], ["M9", 122.850, 147.420], ["M9", 122.850, 153.420], ["M9", 117.450, 141.420], ["M9", 117.450, 147.420], ["M9", 117.450, 153.420], ["M9", 112.050, 141.420], ["M9", 112.050, 147.420], ["M9", 112.050, 153.420], ["M9", 122.850, 195.420], ["M9", 122.850, 201.420], ["M9", 122.850, 207.420], ["M9", 117.450, 195.420], ["M9", 117.450, 201.420], ["M9", 117.450, 207.420], ["M9", 112.050, 195.420], ["M9", 112.050, 201.420], ["M9", 112.050, 207.420], ["M9", 122.850, 249.420], ["M9", 122.850, 255.420], ["M9", 122.850, 261.420], ["M9", 117.450, 249.420], ["M9", 117.450, 255.420], ["M9", 117.450, 261.420], ["M9", 112.050, 249.420], ["M9", 112.050, 255.420], ["M9", 112.050, 261.420], ["M9", 122.850, 303.420], ["M9", 122.850, 309.420], ["M9", 122.850, 315.420], ["M9", 117.450, 303.420], ["M9", 117.450, 309.420], ["M9", 117.450, 315.420], ["M9", 112.050, 303.420], ["M9", 112.050, 309.420], ["M9", 112.050, 315.420], ["M9", 149.850, 6.420], ["M9", 149.850, 12.420], ["M9", 149.850, 18.420], ["M9", 144.450, 6.420], ["M9", 144.450, 12.420], ["M9", 144.450, 18.420], ["M9", 139.050, 6.420], ["M9", 139.050, 12.420], ["M9", 139.050, 18.420], ["M9", 149.850, 60.420], ["M9", 149.850, 66.420], ["M9", 149.850, 72.420], ["M9", 144.450, 60.420], ["M9", 144.450, 66.420], ["M9", 144.450, 72.420], ["M9", 139.050, 60.420], ["M9", 139.050, 66.420], ["M9", 139.050, 72.420], ["M9", 149.850, 114.420], ["M9", 149.850, 120.420], ["M9", 149.850, 126.420], ["M9", 144.450, 114.420], ["M9", 144.450, 120.420], ["M9", 144.450, 126.420], ["M9", 139.050, 114.420], ["M9", 139.050, 120.420], ["M9", 139.050, 126.420], ["M9", 149.850, 168.420], ["M9", 149.850, 174.420], ["M9", 149.850, 180.420], ["M9", 144.450, 168.420], ["M9", 144.450, 174.420], ["M9", 144.450, 180.420], ["M9", 139.050, 168.420], ["M9", 139.050, 174.420], ["M9", 139.050, 180.420], ["M9", 149.850, 222.420], ["M9", 149.850, 228.420], ["M9", 149.850, 234.420], ["M9", 144.450, 222.420], ["M9", 144.450, 228.420], ["M9", 144.450, 234.420], ["M9", 139.050, 222.420], ["M9", 139.050, 228.420], ["M9", 139.050, 234.420], ["M9", 149.850, 276.420], ["M9", 149.850, 282.420], ["M9", 149.850, 288.420], ["M9", 144.450, 276.420], ["M9", 144.450, 282.420], ["M9", 144.450, 288.420], ["M9", 139.050, 276.420], ["M9", 139.050, 282.420], ["M9", 139.050, 288.420], ["M9", 176.850, 33.420], ["M9", 176.850, 39.420], ["M9", 176.850, 45.420], ["M9", 171.450, 33.420], ["M9", 171.450, 39.420], ["M9", 171.450, 45.420], ["M9", 166.050, 33.420], ["M9", 166.050, 39.420], ["M9", 166.050, 45.420], ["M9", 176.850, 87.420], ["M9", 176.850, 93.420], ["M9", 176.850, 99.420], ["M9", 171.450, 87.420], ["M9", 171.450, 93.420], ["M9", 171.450, 99.420], ["M9", 166.050, 87.420], ["M9", 166.050, 93.420], ["M9", 166.050, 99.420], ["M9", 176.850, 141.420], ["M9", 176.850, 147.420], ["M9", 176.850, 153.420], ["M9", 171.450, 141.420], ["M9", 171.450, 147.420], ["M9", 171.450, 153.420], ["M9", 166.050, 141.420], ["M9", 166.050, 147.420], ["M9", 166.050, 153.420], ["M9", 203.850, 6.420], ["M9", 203.850, 12.420], ["M9", 203.850, 18.420], ["M9", 198.450, 6.420], ["M9", 198.450, 12.420], ["M9", 198.450, 18.420], ["M9", 193.050, 6.420], ["M9", 193.050, 12.420], ["M9", 193.050, 18.420], ["M9", 203.850, 60.420], ["M9", 203.850, 66.420], ["M9", 203.850, 72.420], ["M9", 198.450, 60.420], ["M9", 198.450, 66.420], ["M9", 198.450, 72.420], ["M9", 193.050, 60.420], ["M9", 193.050, 66.420], ["M9", 193.050, 72.420], ["M9", 203.850, 114.420], ["M9", 203.850, 120.420], ["M9", 203.850, 126.420], ["M9", 198.450, 114.420], ["M9", 198.450, 120.420], ["M9", 198.450, 126.420], ["M9", 193.050, 114.420], ["M9", 193.050, 120.420], ["M9", 193.050, 126.420], ["M9", 230.850, 33.420], ["M9", 230.850, 39.420], ["M9", 230.850, 45.420], ["M9", 225.450, 33.420], ["M9", 225.450, 39.420], ["M9", 225.450, 45.420], ["M9", 220.050, 33.420], ["M9", 220.050, 39.420], ["M9", 220.050, 45.420], ["M9", 230.850, 87.420], ["M9", 230.850, 93.420], ["M9", 230.850, 99.420], ["M9", 225.450, 87.420], ["M9", 225.450, 93.420], ["M9", 225.450, 99.420], ["M9", 220.050, 87.420], ["M9", 220.050, 93.420], ["M9", 220.050, 99.420], ["M9", 230.850, 141.420], ["M9", 230.850, 147.420], ["M9", 230.850, 153.420], ["M9", 225.450, 141.420], ["M9", 225.450, 147.420], ["M9", 225.450, 153.420], ["M9", 220.050, 141.420], ["M9", 220.050, 147.420], ["M9", 220.050, 153.420], ["M9", 257.850, 6.420], ["M9", 257.850, 12.420], ["M9", 257.850, 18.420], ["M9", 252.450, 6.420], ["M9", 252.450, 12.420], ["M9", 252.450, 18.420], ["M9", 247.050, 6.420], ["M9", 247.050, 12.420], ["M9", 247.050, 18.420], ["M9", 257.850, 60.420], ["M9", 257.850, 66.420], ["M9", 257.850, 72.420], ["M9", 252.450, 60.420], ["M9", 252.450, 66.420], ["M9", 252.450, 72.420], ["M9", 247.050, 60.420], ["M9", 247.050, 66.420], ["M9", 247.050, 72.420], ["M9", 257.850, 114.420], ["M9", 257.850, 120.420], ["M9", 257.850, 126.420], ["M9", 252.450, 114.420], ["M9", 252.450, 120.420], ["M9", 252.450, 126.420], ["M9", 247.050, 114.420], ["M9", 247.050, 120.420], ["M9", 247.050, 126.420], ["M9", 284.850, 33.420], ["M9", 284.850, 39.420], ["M9", 284.850, 45.420], ["M9", 279.450, 33.420], ["M9", 279.450, 39.420], ["M9", 279.450, 45.420], ["M9", 274.050, 33.420], ["M9", 274.050, 39.420], ["M9", 274.050, 45.420], ["M9", 284.850, 87.420], ["M9", 284.850, 93.420], ["M9", 284.850, 99.420], ["M9", 279.450, 87.420], ["M9", 279.450, 93.420], ["M9", 279.450, 99.420], ["M9", 274.050, 87.420], ["M9", 274.050, 93.420], ["M9", 274.050, 99.420], ["M9", 284.850, 141.420], ["M9", 284.850, 147.420], ["M9", 284.850, 153.420], ["M9", 279.450, 141.420], ["M9", 279.450, 147.420], ["M9", 279.450, 153.420], ["M9", 274.050, 141.420], ["M9", 274.050, 147.420], ["M9", 274.050, 153.420], ["M9", 311.850, 6.420], ["M9", 311.850, 12.420], ["M9", 311.850, 18.420], ["M9", 306.450, 6.420], ["M9", 306.450, 12.420], ["M9", 306.450, 18.420], ["M9", 301.050, 6.420], ["M9", 301.050, 12.420], ["M9", 301.050, 18.420], ["M9", 311.850, 60.420], ["M9", 311.850, 66.420], ["M9", 311.850, 72.420], ["M9", 306.450, 60.420], ["M9", 306.450, 66.420], ["M9", 306.450, 72.420], ["M9", 301.050, 60.420], ["M9", 301.050, 66.420], ["M9", 301.050, 72.420], ["M9", 311.850, 114.420], ["M9", 311.850, 120.420], ["M9", 311.850, 126.420], ["M9", 306.450, 114.420], ["M9", 306.450, 120.420], ["M9", 306.450, 126.420], ["M9", 301.050, 114.420], ["M9", 301.050, 120.420], ["M9", 301.050, 126.420], ["M9", 338.850, 33.420], ["M9", 338.850, 39.420], ["M9", 338.850, 45.420], ["M9", 333.450, 33.420], ["M9", 333.450, 39.420], ["M9", 333.450, 45.420], ["M9", 328.050, 33.420], ["M9", 328.050, 39.420], ["M9", 328.050, 45.420], ["M9", 338.850, 87.420], ["M9", 338.850, 93.420], ["M9", 338.850, 99.420], ["M9", 333.450, 87.420], ["M9", 333.450, 93.420], ["M9", 333.450, 99.420], ["M9", 328.050, 87.420], ["M9", 328.050, 93.420], ["M9", 328.050, 99.420], ["M9", 338.850, 141.420], ["M9", 338.850, 147.420], ["M9", 338.850, 153.420], ["M9", 333.450, 141.420], ["M9", 333.450, 147.420], ["M9", 333.450, 153.420], ["M9", 328.050, 141.420], ["M9", 328.050, 147.420], ["M9", 328.050, 153.420]]
from_ns = "$power_from"
to_ns = "$power_to"

# clock-domain crossings of the top; scan shift holds every chain apart
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_core.stage", "u_reset.u_sync_core_hclk.stage"]
modes = ["func"]
reason = "core reset port, asynchronous, synchronized in clk and in hclk by sch_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_sync_slave.stage"]
modes = ["func"]
reason = "fabric reset port, asynchronous, synchronized in hclk by sch_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_slave.xfer_req"]
reason = "request of the four-phase register transfer, from hclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank.xfer_ack", "u_bank.xfer_busy", "u_bank.core_ready"]
reason = "acknowledge, busy and ready flags of the core side, from clk into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_slave.xfer_addr", "u_slave.xfer_wdata", "u_slave.xfer_write"]
reason = "address, data and write flag are held from before the request rises until the acknowledge is seen; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bank.xfer_rdata", "u_bank.xfer_error"]
reason = "read data and error flag are held from before the acknowledge rises until the request falls; the slave loads them on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_tile*.cfg_rdata[6]", "u_tile*.cfg_rdata[7]"]
reason = "bits 6 and 7 of a tile's configuration read data are constant zeros, driven by tie cells inside the tile, so its view gives them no timing arc"

# AHB-Lite inputs that the slave reads nothing from, as the interface states
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every beat is taken as a single access whatever its burst and protection, a transfer starts on htrans[1] alone, and the registers are 16 bits wide, so write data bits 31 to 16 are dropped"
