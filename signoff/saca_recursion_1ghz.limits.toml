kind = "block"
kit = "asap7"
cells = 39000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power of the 900 MHz grade, scaled with the clock
[power.macro_mw]
fakeram7_128x64 = 0.889
fakeram7_256x32 = 0.889
fakeregfile_128x64 = 0.889

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the outline of the 900 MHz grade
[[goal]]
figure = "die_area_um2"
max = 15300
