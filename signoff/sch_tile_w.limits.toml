kind = "block"
kit = "asap7"
# ceiling on synthesized cells, twice the planned 20,000, to cover the spread of synthesis settings
cells = 40000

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

[limits]
# 0.8% of the 3% per rail inside the partition, 2.2% in the top's grid
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x34 = 3.0
fakeram_32x46 = 1.5
fakeram7_64x28 = 1.0

# outline at the starting utilization, frozen RTL
[[goal]]
figure = "die_area_um2"
max = 11446
