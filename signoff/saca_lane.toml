include = "signoff/saca_lane.limits.toml"
design = "designs/saca_lane.json"

[files]
synth = "build/saca_lane/synth.v"
def = "build/saca_lane/final.def"
gds = "build/saca_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saca_lane.func.sdc", "constraints/saca_lane.drivers.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/saca_lane.shift.sdc", "constraints/saca_lane.drivers.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# port budgets: the outside's share of the cycle, as the constraints set it for the grade
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "saca_lane_namer"
text = ["default: ;"]
reason = "the namer enters the slow mode in the first of the four states of the slow comparison and leaves it from the last, so no other state is seen in the slow mode"
