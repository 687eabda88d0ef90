include = "signoff/sch_arb.limits.toml"
design = "designs/sch_arb_eco.json"
name = "sch_arb_eco"

# the top's testbench runs this level in place, beside the tiles' memories and the top's count RAM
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

[[mode]]
name = "func"
sdc = ["constraints/sch_arb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_arb_shift.sdc"]

# port budgets of the partition, from the bus transfer and the top's port budgets
[[timing.port]]
name = "*"
input_ns = [0.025, 0.620]
output_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.025, 0.991]

[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.025, 0.991]

[[timing.port]]
name = "gnt_valid*"
modes = ["func"]
output_ns = [0.0, 0.941]

[[timing.port]]
name = "egr_credit*"
modes = ["func"]
input_ns = [0.020, 0.620]

[[timing.port]]
name = "match_*"
modes = ["func"]
output_ns = [0.0, 0.941]

# the control and scan inputs keep the least delay of 20 ps
[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.620]

[[timing.port]]
name = "cell_start"
input_ns = [0.020, 0.620]

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.620]

[[timing.port]]
name = "scan_in*"
input_ns = [0.020, 0.620]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the arbiter holds no memory, so test mode has nothing to hold idle in it"

# the power window: the workload's measured cell times; make power-whole
# takes the whole run (run_start_ns to run_end_ns) into a folder of its own
[vars]
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# revision B: the patched RTL synthesized, and the ECO's routed layout
[files]
synth = "build/sch_arb_eco/1_synth.v"
def = "build/sch_arb_eco/13_fill.def"
gds = "build/sch_arb_eco/14_final.gds"

# the ECO starts from the base's final routed layout and changes metal
# alone: every cell of the base, fill included, keeps its place and master
[frozen]
start = "build/sch_arb/13_fill.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
