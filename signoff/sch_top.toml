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
def = "build/sch_top/10_route.def"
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

# bump feed points of the grid as the power grid stage lists them, three along
# each M9 strap of the bump's net under its pad; they follow the outline
[power]
sources.VDD = [["M9", 18.900, 10.200], ["M9", 18.900, 16.200], ["M9", 18.900, 22.200], ["M9", 18.900, 75.000], ["M9", 18.900, 81.000], ["M9", 18.900, 87.000], ["M9", 18.900, 139.800], ["M9", 18.900, 145.800], ["M9", 18.900, 151.800], ["M9", 18.900, 204.600], ["M9", 18.900, 210.600], ["M9", 18.900, 216.600], ["M9", 18.900, 269.400], ["M9", 18.900, 275.400], ["M9", 18.900, 281.400], ["M9", 51.300, 42.600], ["M9", 51.300, 48.600], ["M9", 51.300, 54.600], ["M9", 51.300, 107.400], ["M9", 51.300, 113.400], ["M9", 51.300, 119.400], ["M9", 51.300, 172.200], ["M9", 51.300, 178.200], ["M9", 51.300, 184.200], ["M9", 51.300, 237.000], ["M9", 51.300, 243.000], ["M9", 51.300, 249.000], ["M9", 51.300, 301.800], ["M9", 51.300, 307.800], ["M9", 51.300, 313.800], ["M9", 83.700, 10.200], ["M9", 83.700, 16.200], ["M9", 83.700, 22.200], ["M9", 83.700, 75.000], ["M9", 83.700, 81.000], ["M9", 83.700, 87.000], ["M9", 83.700, 139.800], ["M9", 83.700, 145.800], ["M9", 83.700, 151.800], ["M9", 83.700, 204.600], ["M9", 83.700, 210.600], ["M9", 83.700, 216.600], ["M9", 83.700, 269.400], ["M9", 83.700, 275.400], ["M9", 83.700, 281.400], ["M9", 116.100, 42.600], ["M9", 116.100, 48.600], ["M9", 116.100, 54.600], ["M9", 116.100, 107.400], ["M9", 116.100, 113.400], ["M9", 116.100, 119.400], ["M9", 116.100, 172.200], ["M9", 116.100, 178.200], ["M9", 116.100, 184.200], ["M9", 116.100, 237.000], ["M9", 116.100, 243.000], ["M9", 116.100, 249.000], ["M9", 116.100, 301.800], ["M9", 116.100, 307.800], ["M9", 116.100, 313.800], ["M9", 148.500, 10.200], ["M9", 148.500, 16.200], ["M9", 148.500, 22.200], ["M9", 148.500, 75.000], ["M9", 148.500, 81.000], ["M9", 148.500, 87.000], ["M9", 148.500, 139.800], ["M9", 148.500, 145.800], ["M9", 148.500, 151.800], ["M9", 148.500, 204.600], ["M9", 148.500, 210.600], ["M9", 148.500, 216.600], ["M9", 148.500, 269.400], ["M9", 148.500, 275.400], ["M9", 148.500, 281.400], ["M9", 180.900, 42.600], ["M9", 180.900, 48.600], ["M9", 180.900, 54.600], ["M9", 180.900, 107.400], ["M9", 180.900, 113.400], ["M9", 180.900, 119.400], ["M9", 213.300, 10.200], ["M9", 213.300, 16.200], ["M9", 213.300, 22.200], ["M9", 213.300, 75.000], ["M9", 213.300, 81.000], ["M9", 213.300, 87.000], ["M9", 245.700, 42.600], ["M9", 245.700, 48.600], ["M9", 245.700, 54.600], ["M9", 245.700, 107.400], ["M9", 245.700, 113.400], ["M9", 245.700, 119.400], ["M9", 278.100, 10.200], ["M9", 278.100, 16.200], ["M9", 278.100, 22.200], ["M9", 278.100, 75.000], ["M9", 278.100, 81.000], ["M9", 278.100, 87.000], ["M9", 310.500, 42.600], ["M9", 310.500, 48.600], ["M9", 310.500, 54.600], ["M9", 310.500, 107.400], ["M9", 310.500, 113.400], ["M9", 310.500, 119.400]]
sources.VSS = [["M9", 13.500, 42.600], ["M9", 13.500, 48.600], ["M9", 13.500, 54.600], ["M9", 13.500, 107.400], ["M9", 13.500, 113.400], ["M9", 13.500, 119.400], ["M9", 13.500, 172.200], ["M9", 13.500, 178.200], ["M9", 13.500, 184.200], ["M9", 13.500, 237.000], ["M9", 13.500, 243.000], ["M9", 13.500, 249.000], ["M9", 13.500, 301.800], ["M9", 13.500, 307.800], ["M9", 13.500, 313.800], ["M9", 45.900, 10.200], ["M9", 45.900, 16.200], ["M9", 45.900, 22.200], ["M9", 45.900, 75.000], ["M9", 45.900, 81.000], ["M9", 45.900, 87.000], ["M9", 45.900, 139.800], ["M9", 45.900, 145.800], ["M9", 45.900, 151.800], ["M9", 45.900, 204.600], ["M9", 45.900, 210.600], ["M9", 45.900, 216.600], ["M9", 45.900, 269.400], ["M9", 45.900, 275.400], ["M9", 45.900, 281.400], ["M9", 78.300, 42.600], ["M9", 78.300, 48.600], ["M9", 78.300, 54.600], ["M9", 78.300, 107.400], ["M9", 78.300, 113.400], ["M9", 78.300, 119.400], ["M9", 78.300, 172.200], ["M9", 78.300, 178.200], ["M9", 78.300, 184.200], ["M9", 78.300, 237.000], ["M9", 78.300, 243.000], ["M9", 78.300, 249.000], ["M9", 78.300, 301.800], ["M9", 78.300, 307.800], ["M9", 78.300, 313.800], ["M9", 110.700, 10.200], ["M9", 110.700, 16.200], ["M9", 110.700, 22.200], ["M9", 110.700, 75.000], ["M9", 110.700, 81.000], ["M9", 110.700, 87.000], ["M9", 110.700, 139.800], ["M9", 110.700, 145.800], ["M9", 110.700, 151.800], ["M9", 110.700, 204.600], ["M9", 110.700, 210.600], ["M9", 110.700, 216.600], ["M9", 110.700, 269.400], ["M9", 110.700, 275.400], ["M9", 110.700, 281.400], ["M9", 143.100, 42.600], ["M9", 143.100, 48.600], ["M9", 143.100, 54.600], ["M9", 143.100, 107.400], ["M9", 143.100, 113.400], ["M9", 143.100, 119.400], ["M9", 143.100, 172.200], ["M9", 143.100, 178.200], ["M9", 143.100, 184.200], ["M9", 143.100, 237.000], ["M9", 143.100, 243.000], ["M9", 143.100, 249.000], ["M9", 143.100, 301.800], ["M9", 143.100, 307.800], ["M9", 143.100, 313.800], ["M9", 175.500, 10.200], ["M9", 175.500, 16.200], ["M9", 175.500, 22.200], ["M9", 175.500, 75.000], ["M9", 175.500, 81.000], ["M9", 175.500, 87.000], ["M9", 175.500, 139.800], ["M9", 175.500, 145.800], ["M9", 175.500, 151.800], ["M9", 207.900, 42.600], ["M9", 207.900, 48.600], ["M9", 207.900, 54.600], ["M9", 207.900, 107.400], ["M9", 207.900, 113.400], ["M9", 207.900, 119.400], ["M9", 240.300, 10.200], ["M9", 240.300, 16.200], ["M9", 240.300, 22.200], ["M9", 240.300, 75.000], ["M9", 240.300, 81.000], ["M9", 240.300, 87.000], ["M9", 240.300, 139.800], ["M9", 240.300, 145.800], ["M9", 240.300, 151.800], ["M9", 272.700, 42.600], ["M9", 272.700, 48.600], ["M9", 272.700, 54.600], ["M9", 272.700, 107.400], ["M9", 272.700, 113.400], ["M9", 272.700, 119.400], ["M9", 305.100, 10.200], ["M9", 305.100, 16.200], ["M9", 305.100, 22.200], ["M9", 305.100, 75.000], ["M9", 305.100, 81.000], ["M9", 305.100, 87.000], ["M9", 305.100, 139.800], ["M9", 305.100, 145.800], ["M9", 305.100, 151.800]]

# clock-domain crossings of the top; scan shift holds every chain apart
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_core.stage", "u_reset.u_sync_core_hclk.stage"]
modes = ["func"]
reason = "core reset port, asynchronous, synchronized in clk and in hclk by sch_sync"

# In functional mode test_mode is held low and the registers below take the
# synchronized reset. Synthesis built the test bypass of the reset as one
# OA222 with a redundant consensus term, through which rst_n keeps a path to
# them that case analysis cannot cut, although it never decides their value.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.arb_rst_n", "u_reset.core_stage", "u_reset.tile_rst_n"]
modes = ["func"]
reason = "test-mode bypass of the core reset: with test_mode low the select passes only the synchronized reset, and the raw reset reaches these registers only through a consensus term of the bypass gate that never sets their value"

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
