include = "signoff/sch_tile_w.limits.toml"
design = "designs/sch_tile_w.json"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the top's testbench runs this level in place, beside the top's count RAM
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sch_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_tile_shift.sdc"]

# port budgets of the partition, from the bus transfer and the top's port budgets
[[timing.port]]
name = "*"
input_ns = [0.025, 0.200]
output_ns = [0.0, 0.391]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.891]

[[timing.port]]
name = "acc_*"
modes = ["func"]
output_ns = [0.0, 0.891]

[[timing.port]]
name = "gnt_valid*"
modes = ["func"]
input_ns = [0.010, 0.941]

[[timing.port]]
name = "ft_req_*_in*"
modes = ["func"]
input_ns = [0.025, 0.300]

[[timing.port]]
name = "ft_acc_*_in*"
modes = ["func"]
input_ns = [0.025, 0.300]

[[timing.port]]
name = "ft_req_*_out*"
modes = ["func"]
output_ns = [0.0, 0.641]

[[timing.port]]
name = "ft_acc_*_out*"
modes = ["func"]
output_ns = [0.0, 0.641]

[[timing.port]]
name = "ft_gnt_valid_in*"
modes = ["func"]
input_ns = [0.010, 0.550]

[[timing.port]]
name = "ft_gnt_valid_out*"
modes = ["func"]
output_ns = [0.0, 0.391]

[[timing.port]]
name = "enq_valid*"
modes = ["func"]
input_ns = [0.020, 0.500]

[[timing.port]]
name = "enq_data*"
modes = ["func"]
input_ns = [0.020, 0.500]

[[timing.port]]
name = "deq_ready*"
modes = ["func"]
input_ns = [0.020, 0.500]

[[timing.port]]
name = "enq_ready*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "deq_valid*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "deq_data*"
modes = ["func"]
output_ns = [0.0, 0.500]

# the control and scan inputs keep the least delay of 20 ps
[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.200]

[[timing.port]]
name = "cell_start"
input_ns = [0.020, 0.200]

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.200]

[[timing.port]]
name = "scan_in*"
input_ns = [0.020, 0.200]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[6]", "cfg_rdata[7]"]
reason = "bits 7:6 of a FLOW read hold no field and read as zero, so the tile ties them"

# the power window: the workload's measured cell times; make power-whole
# takes the whole run (run_start_ns to run_end_ns) into a folder of its own
[vars]
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/sch_tile_w/1_synth.v"
def = "build/sch_tile_w/13_fill.def"
gds = "build/sch_tile_w/14_final.gds"
