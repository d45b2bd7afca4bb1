kind = "block"
kit = "asap7"
cells = 39000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 0.8
fakeram7_256x32 = 0.8
fakeregfile_128x64 = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: the recursion partition's core at 52% start utilization
[[goal]]
figure = "die_area_um2"
max = 15300
