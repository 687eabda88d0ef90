kind = "block"
kit = "asap7"
# ceiling on synthesized cells, twice the planned 10,000, to cover the spread of synthesis settings
cells = 20000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "egr_credit*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "xbar_sel*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[limits]
# 2.2% of the 3% per rail in the top's grid, 0.8% inside each partition
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_match_interval_cycles"
max = 16

# the L's bounding box, 345.6 um square
[[goal]]
figure = "die_area_um2"
max = 119440
