include = "signoff/saca_tile.limits.toml"
design = "designs/saca_tile.json"
patience = 3

[files]
synth = "build/saca_tile/synth.v"
def = "build/saca_tile/final.def"
gds = "build/saca_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saca_tile.func.sdc", "constraints/saca_tile.drivers.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/saca_tile.shift.sdc", "constraints/saca_tile.drivers.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# partitions
[[macro]]
name = "saca_lane"
lef = "build/saca_lane/views/saca_lane.lef"
gds = "build/saca_lane/final.gds"
lib = { slow = "build/saca_lane/views/saca_lane_SS.lib", typical = "build/saca_lane/views/saca_lane_TT.lib", fast = "build/saca_lane/views/saca_lane_FF.lib" }

[[macro]]
name = "saca_recursion"
lef = "build/saca_recursion/views/saca_recursion.lef"
gds = "build/saca_recursion/final.gds"
lib = { slow = "build/saca_recursion/views/saca_recursion_SS.lib", typical = "build/saca_recursion/views/saca_recursion_TT.lib", fast = "build/saca_recursion/views/saca_recursion_FF.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_register_core.u_front_reset_sync.*"]
reason = "register-port reset pin, also sampled in the core domain by a two-stage synchronizer whose output only holds off the core's register accesses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each sampled by the two-stage reset synchronizer of its own domain, reg_rst_n also by the core's synchronizer listed above"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_front.request"]
reason = "register request, held as a level from the front end until the core answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_core.answer"]
reason = "core answer, held as a level until the synchronized request falls"

[[crossing]]
scheme = "qualified"
from = ["u_register_front.request_write", "u_register_front.request_address", "u_register_front.request_data"]
reason = "request fields, loaded only while the request is low and read by the core only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.answer_data"]
reason = "read data, loaded once at the access and taken by the front end only under the synchronized answer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

[power]
workload = "test=workload"
# every M7 strap fed where the chip's M8 straps, 27 um apart, cross it; none over the keep-out
# both lists are generated from the routed DEF by scripts/feed_points.py, and
# python3 scripts/feed_points.py build/saca_tile/final.def prints them again
sources.VDD = [
  ["M7", 2.992, 13.5], ["M7", 2.992, 40.5], ["M7", 2.992, 67.5], ["M7", 2.992, 94.5], ["M7", 2.992, 121.5],
  ["M7", 2.992, 148.5], ["M7", 2.992, 175.5], ["M7", 2.992, 202.5], ["M7", 2.992, 229.5], ["M7", 2.992, 256.5],
  ["M7", 13.792, 13.5], ["M7", 13.792, 40.5], ["M7", 13.792, 67.5], ["M7", 13.792, 94.5], ["M7", 13.792, 121.5],
  ["M7", 13.792, 148.5], ["M7", 13.792, 175.5], ["M7", 13.792, 202.5], ["M7", 13.792, 229.5], ["M7", 13.792, 256.5],
  ["M7", 24.592, 13.5], ["M7", 24.592, 40.5], ["M7", 24.592, 67.5], ["M7", 24.592, 94.5], ["M7", 24.592, 121.5],
  ["M7", 24.592, 148.5], ["M7", 24.592, 175.5], ["M7", 24.592, 202.5], ["M7", 24.592, 229.5], ["M7", 24.592, 256.5],
  ["M7", 35.392, 13.5], ["M7", 35.392, 40.5], ["M7", 35.392, 67.5], ["M7", 35.392, 94.5], ["M7", 35.392, 121.5],
  ["M7", 35.392, 148.5], ["M7", 35.392, 175.5], ["M7", 35.392, 202.5], ["M7", 35.392, 229.5], ["M7", 35.392, 256.5],
  ["M7", 46.192, 13.5], ["M7", 46.192, 40.5], ["M7", 46.192, 67.5], ["M7", 46.192, 94.5], ["M7", 46.192, 121.5],
  ["M7", 46.192, 148.5], ["M7", 46.192, 175.5], ["M7", 46.192, 202.5], ["M7", 46.192, 229.5], ["M7", 46.192, 256.5],
  ["M7", 56.992, 13.5], ["M7", 56.992, 40.5], ["M7", 56.992, 67.5], ["M7", 56.992, 94.5], ["M7", 56.992, 121.5],
  ["M7", 56.992, 148.5], ["M7", 56.992, 175.5], ["M7", 56.992, 202.5], ["M7", 56.992, 229.5], ["M7", 56.992, 256.5],
  ["M7", 67.792, 13.5], ["M7", 67.792, 40.5], ["M7", 67.792, 67.5], ["M7", 67.792, 94.5], ["M7", 67.792, 121.5],
  ["M7", 67.792, 148.5], ["M7", 67.792, 175.5], ["M7", 67.792, 202.5], ["M7", 67.792, 229.5], ["M7", 67.792, 256.5],
  ["M7", 78.592, 13.5], ["M7", 78.592, 40.5], ["M7", 78.592, 67.5], ["M7", 78.592, 94.5], ["M7", 78.592, 121.5],
  ["M7", 78.592, 148.5], ["M7", 78.592, 175.5], ["M7", 78.592, 202.5], ["M7", 78.592, 229.5], ["M7", 78.592, 256.5],
  ["M7", 89.392, 13.5], ["M7", 89.392, 40.5], ["M7", 89.392, 67.5], ["M7", 89.392, 94.5], ["M7", 89.392, 121.5],
  ["M7", 89.392, 148.5], ["M7", 89.392, 175.5], ["M7", 89.392, 202.5], ["M7", 89.392, 229.5], ["M7", 89.392, 256.5],
  ["M7", 100.192, 13.5], ["M7", 100.192, 40.5], ["M7", 100.192, 67.5], ["M7", 100.192, 94.5], ["M7", 100.192, 121.5],
  ["M7", 100.192, 148.5], ["M7", 100.192, 175.5], ["M7", 100.192, 202.5], ["M7", 100.192, 229.5], ["M7", 100.192, 256.5],
  ["M7", 110.992, 13.5], ["M7", 110.992, 40.5], ["M7", 110.992, 67.5], ["M7", 110.992, 94.5], ["M7", 110.992, 121.5],
  ["M7", 110.992, 148.5], ["M7", 110.992, 175.5], ["M7", 110.992, 202.5], ["M7", 110.992, 229.5], ["M7", 110.992, 256.5],
  ["M7", 121.792, 13.5], ["M7", 121.792, 40.5], ["M7", 121.792, 67.5], ["M7", 121.792, 94.5], ["M7", 121.792, 121.5],
  ["M7", 121.792, 148.5], ["M7", 121.792, 175.5], ["M7", 121.792, 202.5], ["M7", 121.792, 229.5], ["M7", 121.792, 256.5],
  ["M7", 132.592, 13.5], ["M7", 132.592, 40.5], ["M7", 132.592, 67.5], ["M7", 132.592, 94.5], ["M7", 132.592, 121.5],
  ["M7", 132.592, 148.5], ["M7", 132.592, 175.5], ["M7", 132.592, 202.5], ["M7", 132.592, 229.5], ["M7", 132.592, 256.5],
  ["M7", 143.392, 13.5], ["M7", 143.392, 40.5], ["M7", 143.392, 67.5], ["M7", 143.392, 94.5], ["M7", 143.392, 121.5],
  ["M7", 143.392, 148.5], ["M7", 143.392, 175.5], ["M7", 143.392, 202.5], ["M7", 143.392, 229.5], ["M7", 143.392, 256.5],
  ["M7", 154.192, 13.5], ["M7", 154.192, 40.5], ["M7", 154.192, 67.5], ["M7", 154.192, 94.5], ["M7", 154.192, 121.5],
  ["M7", 154.192, 148.5], ["M7", 154.192, 175.5], ["M7", 154.192, 202.5], ["M7", 154.192, 229.5], ["M7", 154.192, 256.5],
  ["M7", 164.992, 13.5], ["M7", 164.992, 40.5], ["M7", 164.992, 67.5], ["M7", 164.992, 94.5], ["M7", 164.992, 121.5],
  ["M7", 164.992, 148.5], ["M7", 164.992, 175.5], ["M7", 164.992, 202.5], ["M7", 164.992, 229.5], ["M7", 164.992, 256.5],
  ["M7", 175.792, 13.5], ["M7", 175.792, 40.5], ["M7", 175.792, 67.5], ["M7", 175.792, 94.5], ["M7", 175.792, 121.5],
  ["M7", 175.792, 148.5], ["M7", 175.792, 175.5], ["M7", 175.792, 202.5], ["M7", 175.792, 229.5], ["M7", 175.792, 256.5],
  ["M7", 186.592, 13.5], ["M7", 186.592, 40.5], ["M7", 186.592, 67.5], ["M7", 186.592, 94.5], ["M7", 186.592, 121.5],
  ["M7", 186.592, 148.5], ["M7", 186.592, 175.5], ["M7", 186.592, 202.5], ["M7", 186.592, 229.5], ["M7", 186.592, 256.5],
  ["M7", 197.392, 13.5], ["M7", 197.392, 40.5], ["M7", 197.392, 67.5], ["M7", 197.392, 94.5], ["M7", 197.392, 121.5],
  ["M7", 197.392, 148.5], ["M7", 197.392, 175.5], ["M7", 197.392, 202.5], ["M7", 197.392, 229.5], ["M7", 197.392, 256.5],
  ["M7", 208.192, 13.5], ["M7", 208.192, 40.5], ["M7", 208.192, 67.5], ["M7", 208.192, 94.5], ["M7", 208.192, 121.5],
  ["M7", 208.192, 148.5], ["M7", 208.192, 175.5], ["M7", 208.192, 202.5], ["M7", 208.192, 229.5], ["M7", 208.192, 256.5],
  ["M7", 218.992, 13.5], ["M7", 218.992, 40.5], ["M7", 218.992, 67.5], ["M7", 218.992, 94.5], ["M7", 218.992, 121.5],
  ["M7", 218.992, 148.5], ["M7", 218.992, 175.5], ["M7", 218.992, 202.5], ["M7", 218.992, 229.5], ["M7", 218.992, 256.5],
  ["M7", 229.792, 13.5], ["M7", 229.792, 40.5], ["M7", 229.792, 67.5], ["M7", 229.792, 94.5], ["M7", 229.792, 121.5],
  ["M7", 229.792, 148.5], ["M7", 229.792, 175.5], ["M7", 229.792, 202.5], ["M7", 229.792, 229.5], ["M7", 229.792, 256.5],
  ["M7", 240.592, 13.5], ["M7", 240.592, 40.5], ["M7", 240.592, 67.5], ["M7", 240.592, 94.5], ["M7", 240.592, 121.5],
  ["M7", 240.592, 148.5], ["M7", 240.592, 175.5], ["M7", 240.592, 202.5], ["M7", 240.592, 229.5], ["M7", 240.592, 256.5],
  ["M7", 251.392, 13.5], ["M7", 251.392, 40.5], ["M7", 251.392, 67.5], ["M7", 251.392, 94.5], ["M7", 251.392, 121.5],
  ["M7", 251.392, 148.5], ["M7", 251.392, 175.5], ["M7", 251.392, 202.5], ["M7", 251.392, 229.5], ["M7", 251.392, 256.5],
  ["M7", 262.192, 13.5], ["M7", 262.192, 40.5], ["M7", 262.192, 67.5], ["M7", 262.192, 94.5], ["M7", 262.192, 121.5],
  ["M7", 262.192, 148.5], ["M7", 262.192, 175.5], ["M7", 262.192, 202.5], ["M7", 262.192, 229.5], ["M7", 262.192, 256.5],
  ["M7", 272.992, 13.5], ["M7", 272.992, 40.5], ["M7", 272.992, 67.5], ["M7", 272.992, 94.5], ["M7", 272.992, 121.5],
  ["M7", 272.992, 148.5], ["M7", 272.992, 175.5], ["M7", 272.992, 202.5], ["M7", 272.992, 229.5], ["M7", 272.992, 256.5],
  ["M7", 283.792, 13.5], ["M7", 283.792, 40.5], ["M7", 283.792, 67.5], ["M7", 283.792, 94.5], ["M7", 283.792, 121.5],
  ["M7", 283.792, 148.5], ["M7", 283.792, 175.5], ["M7", 283.792, 202.5], ["M7", 283.792, 229.5], ["M7", 283.792, 256.5],
  ["M7", 294.592, 13.5], ["M7", 294.592, 40.5], ["M7", 294.592, 67.5], ["M7", 294.592, 94.5], ["M7", 294.592, 121.5],
  ["M7", 294.592, 148.5], ["M7", 294.592, 175.5], ["M7", 294.592, 202.5], ["M7", 294.592, 229.5], ["M7", 294.592, 256.5],
  ["M7", 305.392, 13.5], ["M7", 305.392, 40.5], ["M7", 305.392, 67.5], ["M7", 305.392, 94.5], ["M7", 305.392, 121.5],
  ["M7", 305.392, 148.5], ["M7", 305.392, 175.5], ["M7", 305.392, 202.5], ["M7", 305.392, 229.5], ["M7", 305.392, 256.5],
  ["M7", 316.192, 67.5], ["M7", 316.192, 94.5], ["M7", 316.192, 121.5], ["M7", 316.192, 148.5], ["M7", 316.192, 175.5],
  ["M7", 316.192, 202.5], ["M7", 316.192, 229.5], ["M7", 316.192, 256.5], ["M7", 326.992, 67.5], ["M7", 326.992, 94.5],
  ["M7", 326.992, 121.5], ["M7", 326.992, 148.5], ["M7", 326.992, 175.5], ["M7", 326.992, 202.5], ["M7", 326.992, 229.5],
  ["M7", 326.992, 256.5], ["M7", 337.792, 67.5], ["M7", 337.792, 94.5], ["M7", 337.792, 121.5], ["M7", 337.792, 148.5],
  ["M7", 337.792, 175.5], ["M7", 337.792, 202.5], ["M7", 337.792, 229.5], ["M7", 337.792, 256.5], ["M7", 348.592, 67.5],
  ["M7", 348.592, 94.5], ["M7", 348.592, 121.5], ["M7", 348.592, 148.5], ["M7", 348.592, 175.5], ["M7", 348.592, 202.5],
  ["M7", 348.592, 229.5], ["M7", 348.592, 256.5],
]
sources.VSS = [
  ["M7", 2.000, 13.5], ["M7", 2.000, 40.5], ["M7", 2.000, 67.5], ["M7", 2.000, 94.5], ["M7", 2.000, 121.5],
  ["M7", 2.000, 148.5], ["M7", 2.000, 175.5], ["M7", 2.000, 202.5], ["M7", 2.000, 229.5], ["M7", 2.000, 256.5],
  ["M7", 12.800, 13.5], ["M7", 12.800, 40.5], ["M7", 12.800, 67.5], ["M7", 12.800, 94.5], ["M7", 12.800, 121.5],
  ["M7", 12.800, 148.5], ["M7", 12.800, 175.5], ["M7", 12.800, 202.5], ["M7", 12.800, 229.5], ["M7", 12.800, 256.5],
  ["M7", 23.600, 13.5], ["M7", 23.600, 40.5], ["M7", 23.600, 67.5], ["M7", 23.600, 94.5], ["M7", 23.600, 121.5],
  ["M7", 23.600, 148.5], ["M7", 23.600, 175.5], ["M7", 23.600, 202.5], ["M7", 23.600, 229.5], ["M7", 23.600, 256.5],
  ["M7", 34.400, 13.5], ["M7", 34.400, 40.5], ["M7", 34.400, 67.5], ["M7", 34.400, 94.5], ["M7", 34.400, 121.5],
  ["M7", 34.400, 148.5], ["M7", 34.400, 175.5], ["M7", 34.400, 202.5], ["M7", 34.400, 229.5], ["M7", 34.400, 256.5],
  ["M7", 45.200, 13.5], ["M7", 45.200, 40.5], ["M7", 45.200, 67.5], ["M7", 45.200, 94.5], ["M7", 45.200, 121.5],
  ["M7", 45.200, 148.5], ["M7", 45.200, 175.5], ["M7", 45.200, 202.5], ["M7", 45.200, 229.5], ["M7", 45.200, 256.5],
  ["M7", 56.000, 13.5], ["M7", 56.000, 40.5], ["M7", 56.000, 67.5], ["M7", 56.000, 94.5], ["M7", 56.000, 121.5],
  ["M7", 56.000, 148.5], ["M7", 56.000, 175.5], ["M7", 56.000, 202.5], ["M7", 56.000, 229.5], ["M7", 56.000, 256.5],
  ["M7", 66.800, 13.5], ["M7", 66.800, 40.5], ["M7", 66.800, 67.5], ["M7", 66.800, 94.5], ["M7", 66.800, 121.5],
  ["M7", 66.800, 148.5], ["M7", 66.800, 175.5], ["M7", 66.800, 202.5], ["M7", 66.800, 229.5], ["M7", 66.800, 256.5],
  ["M7", 77.600, 13.5], ["M7", 77.600, 40.5], ["M7", 77.600, 67.5], ["M7", 77.600, 94.5], ["M7", 77.600, 121.5],
  ["M7", 77.600, 148.5], ["M7", 77.600, 175.5], ["M7", 77.600, 202.5], ["M7", 77.600, 229.5], ["M7", 77.600, 256.5],
  ["M7", 88.400, 13.5], ["M7", 88.400, 40.5], ["M7", 88.400, 67.5], ["M7", 88.400, 94.5], ["M7", 88.400, 121.5],
  ["M7", 88.400, 148.5], ["M7", 88.400, 175.5], ["M7", 88.400, 202.5], ["M7", 88.400, 229.5], ["M7", 88.400, 256.5],
  ["M7", 99.200, 13.5], ["M7", 99.200, 40.5], ["M7", 99.200, 67.5], ["M7", 99.200, 94.5], ["M7", 99.200, 121.5],
  ["M7", 99.200, 148.5], ["M7", 99.200, 175.5], ["M7", 99.200, 202.5], ["M7", 99.200, 229.5], ["M7", 99.200, 256.5],
  ["M7", 110.000, 13.5], ["M7", 110.000, 40.5], ["M7", 110.000, 67.5], ["M7", 110.000, 94.5], ["M7", 110.000, 121.5],
  ["M7", 110.000, 148.5], ["M7", 110.000, 175.5], ["M7", 110.000, 202.5], ["M7", 110.000, 229.5], ["M7", 110.000, 256.5],
  ["M7", 120.800, 13.5], ["M7", 120.800, 40.5], ["M7", 120.800, 67.5], ["M7", 120.800, 94.5], ["M7", 120.800, 121.5],
  ["M7", 120.800, 148.5], ["M7", 120.800, 175.5], ["M7", 120.800, 202.5], ["M7", 120.800, 229.5], ["M7", 120.800, 256.5],
  ["M7", 131.600, 13.5], ["M7", 131.600, 40.5], ["M7", 131.600, 67.5], ["M7", 131.600, 94.5], ["M7", 131.600, 121.5],
  ["M7", 131.600, 148.5], ["M7", 131.600, 175.5], ["M7", 131.600, 202.5], ["M7", 131.600, 229.5], ["M7", 131.600, 256.5],
  ["M7", 142.400, 13.5], ["M7", 142.400, 40.5], ["M7", 142.400, 67.5], ["M7", 142.400, 94.5], ["M7", 142.400, 121.5],
  ["M7", 142.400, 148.5], ["M7", 142.400, 175.5], ["M7", 142.400, 202.5], ["M7", 142.400, 229.5], ["M7", 142.400, 256.5],
  ["M7", 153.200, 13.5], ["M7", 153.200, 40.5], ["M7", 153.200, 67.5], ["M7", 153.200, 94.5], ["M7", 153.200, 121.5],
  ["M7", 153.200, 148.5], ["M7", 153.200, 175.5], ["M7", 153.200, 202.5], ["M7", 153.200, 229.5], ["M7", 153.200, 256.5],
  ["M7", 164.000, 13.5], ["M7", 164.000, 40.5], ["M7", 164.000, 67.5], ["M7", 164.000, 94.5], ["M7", 164.000, 121.5],
  ["M7", 164.000, 148.5], ["M7", 164.000, 175.5], ["M7", 164.000, 202.5], ["M7", 164.000, 229.5], ["M7", 164.000, 256.5],
  ["M7", 174.800, 13.5], ["M7", 174.800, 40.5], ["M7", 174.800, 67.5], ["M7", 174.800, 94.5], ["M7", 174.800, 121.5],
  ["M7", 174.800, 148.5], ["M7", 174.800, 175.5], ["M7", 174.800, 202.5], ["M7", 174.800, 229.5], ["M7", 174.800, 256.5],
  ["M7", 185.600, 13.5], ["M7", 185.600, 40.5], ["M7", 185.600, 67.5], ["M7", 185.600, 94.5], ["M7", 185.600, 121.5],
  ["M7", 185.600, 148.5], ["M7", 185.600, 175.5], ["M7", 185.600, 202.5], ["M7", 185.600, 229.5], ["M7", 185.600, 256.5],
  ["M7", 196.400, 13.5], ["M7", 196.400, 40.5], ["M7", 196.400, 67.5], ["M7", 196.400, 94.5], ["M7", 196.400, 121.5],
  ["M7", 196.400, 148.5], ["M7", 196.400, 175.5], ["M7", 196.400, 202.5], ["M7", 196.400, 229.5], ["M7", 196.400, 256.5],
  ["M7", 207.200, 13.5], ["M7", 207.200, 40.5], ["M7", 207.200, 67.5], ["M7", 207.200, 94.5], ["M7", 207.200, 121.5],
  ["M7", 207.200, 148.5], ["M7", 207.200, 175.5], ["M7", 207.200, 202.5], ["M7", 207.200, 229.5], ["M7", 207.200, 256.5],
  ["M7", 218.000, 13.5], ["M7", 218.000, 40.5], ["M7", 218.000, 67.5], ["M7", 218.000, 94.5], ["M7", 218.000, 121.5],
  ["M7", 218.000, 148.5], ["M7", 218.000, 175.5], ["M7", 218.000, 202.5], ["M7", 218.000, 229.5], ["M7", 218.000, 256.5],
  ["M7", 228.800, 13.5], ["M7", 228.800, 40.5], ["M7", 228.800, 67.5], ["M7", 228.800, 94.5], ["M7", 228.800, 121.5],
  ["M7", 228.800, 148.5], ["M7", 228.800, 175.5], ["M7", 228.800, 202.5], ["M7", 228.800, 229.5], ["M7", 228.800, 256.5],
  ["M7", 239.600, 13.5], ["M7", 239.600, 40.5], ["M7", 239.600, 67.5], ["M7", 239.600, 94.5], ["M7", 239.600, 121.5],
  ["M7", 239.600, 148.5], ["M7", 239.600, 175.5], ["M7", 239.600, 202.5], ["M7", 239.600, 229.5], ["M7", 239.600, 256.5],
  ["M7", 250.400, 13.5], ["M7", 250.400, 40.5], ["M7", 250.400, 67.5], ["M7", 250.400, 94.5], ["M7", 250.400, 121.5],
  ["M7", 250.400, 148.5], ["M7", 250.400, 175.5], ["M7", 250.400, 202.5], ["M7", 250.400, 229.5], ["M7", 250.400, 256.5],
  ["M7", 261.200, 13.5], ["M7", 261.200, 40.5], ["M7", 261.200, 67.5], ["M7", 261.200, 94.5], ["M7", 261.200, 121.5],
  ["M7", 261.200, 148.5], ["M7", 261.200, 175.5], ["M7", 261.200, 202.5], ["M7", 261.200, 229.5], ["M7", 261.200, 256.5],
  ["M7", 272.000, 13.5], ["M7", 272.000, 40.5], ["M7", 272.000, 67.5], ["M7", 272.000, 94.5], ["M7", 272.000, 121.5],
  ["M7", 272.000, 148.5], ["M7", 272.000, 175.5], ["M7", 272.000, 202.5], ["M7", 272.000, 229.5], ["M7", 272.000, 256.5],
  ["M7", 282.800, 13.5], ["M7", 282.800, 40.5], ["M7", 282.800, 67.5], ["M7", 282.800, 94.5], ["M7", 282.800, 121.5],
  ["M7", 282.800, 148.5], ["M7", 282.800, 175.5], ["M7", 282.800, 202.5], ["M7", 282.800, 229.5], ["M7", 282.800, 256.5],
  ["M7", 293.600, 13.5], ["M7", 293.600, 40.5], ["M7", 293.600, 67.5], ["M7", 293.600, 94.5], ["M7", 293.600, 121.5],
  ["M7", 293.600, 148.5], ["M7", 293.600, 175.5], ["M7", 293.600, 202.5], ["M7", 293.600, 229.5], ["M7", 293.600, 256.5],
  ["M7", 304.400, 13.5], ["M7", 304.400, 40.5], ["M7", 304.400, 67.5], ["M7", 304.400, 94.5], ["M7", 304.400, 121.5],
  ["M7", 304.400, 148.5], ["M7", 304.400, 175.5], ["M7", 304.400, 202.5], ["M7", 304.400, 229.5], ["M7", 304.400, 256.5],
  ["M7", 315.200, 67.5], ["M7", 315.200, 94.5], ["M7", 315.200, 121.5], ["M7", 315.200, 148.5], ["M7", 315.200, 175.5],
  ["M7", 315.200, 202.5], ["M7", 315.200, 229.5], ["M7", 315.200, 256.5], ["M7", 326.000, 67.5], ["M7", 326.000, 94.5],
  ["M7", 326.000, 121.5], ["M7", 326.000, 148.5], ["M7", 326.000, 175.5], ["M7", 326.000, 202.5], ["M7", 326.000, 229.5],
  ["M7", 326.000, 256.5], ["M7", 336.800, 67.5], ["M7", 336.800, 94.5], ["M7", 336.800, 121.5], ["M7", 336.800, 148.5],
  ["M7", 336.800, 175.5], ["M7", 336.800, 202.5], ["M7", 336.800, 229.5], ["M7", 336.800, 256.5], ["M7", 347.600, 67.5],
  ["M7", 347.600, 94.5], ["M7", 347.600, 121.5], ["M7", 347.600, 148.5], ["M7", 347.600, 175.5], ["M7", 347.600, 202.5],
  ["M7", 347.600, 229.5], ["M7", 347.600, 256.5],
]

# power on the workload: 10% under release 1.4's figure of the grade (run R29)
[[goal]]
figure = "power_mw"
max = 152.8
