# generated from signoff/saca_recursion.toml by scripts/grade_files.py for the 1ghz grade;
# edit the base and run the script again
include = "signoff/saca_recursion_1ghz.limits.toml"
design = "designs/saca_recursion_1ghz.json"

[files]
synth = "build/1ghz/saca_recursion/synth.v"
def = "build/1ghz/saca_recursion/final.def"
gds = "build/1ghz/saca_recursion/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saca_recursion.func.sdc", "constraints/saca_recursion.drivers.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/saca_recursion.shift.sdc", "constraints/saca_recursion.drivers.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# port budgets: the outside's share of the cycle, as the constraints set it for the grade
[[timing.port]]
name = ["reduce_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0

[[timing.port]]
name = ["order_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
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
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "saca_engine"
text = ["PHASE_PLACE: induce_count = mapped ? child_length : length;"]
reason = "the placement follows only a map, and the map's end sets mapped, so the arm with the level's own length is never taken"
