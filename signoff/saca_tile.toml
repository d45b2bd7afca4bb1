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

[[mode]]
name = "shift"
sdc = ["constraints/saca_tile.shift.sdc", "constraints/saca_tile.drivers.sdc"]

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
# bumps on a 54 um grid above the M7 straps, every fifth strap of each supply, none over the keep-out
sources.VDD = [
  ["M7", 2.992, 27.0], ["M7", 2.992, 81.0], ["M7", 2.992, 135.0], ["M7", 2.992, 189.0],
  ["M7", 2.992, 243.0], ["M7", 56.992, 27.0], ["M7", 56.992, 81.0], ["M7", 56.992, 135.0],
  ["M7", 56.992, 189.0], ["M7", 56.992, 243.0], ["M7", 110.992, 27.0], ["M7", 110.992, 81.0],
  ["M7", 110.992, 135.0], ["M7", 110.992, 189.0], ["M7", 110.992, 243.0], ["M7", 164.992, 27.0],
  ["M7", 164.992, 81.0], ["M7", 164.992, 135.0], ["M7", 164.992, 189.0], ["M7", 164.992, 243.0],
  ["M7", 218.992, 27.0], ["M7", 218.992, 81.0], ["M7", 218.992, 135.0], ["M7", 218.992, 189.0],
  ["M7", 218.992, 243.0], ["M7", 272.992, 27.0], ["M7", 272.992, 81.0], ["M7", 272.992, 135.0],
  ["M7", 272.992, 189.0], ["M7", 272.992, 243.0], ["M7", 326.992, 81.0], ["M7", 326.992, 135.0],
  ["M7", 326.992, 189.0], ["M7", 326.992, 243.0],
]
sources.VSS = [
  ["M7", 23.600, 27.0], ["M7", 23.600, 81.0], ["M7", 23.600, 135.0], ["M7", 23.600, 189.0],
  ["M7", 23.600, 243.0], ["M7", 77.600, 27.0], ["M7", 77.600, 81.0], ["M7", 77.600, 135.0],
  ["M7", 77.600, 189.0], ["M7", 77.600, 243.0], ["M7", 131.600, 27.0], ["M7", 131.600, 81.0],
  ["M7", 131.600, 135.0], ["M7", 131.600, 189.0], ["M7", 131.600, 243.0], ["M7", 185.600, 27.0],
  ["M7", 185.600, 81.0], ["M7", 185.600, 135.0], ["M7", 185.600, 189.0], ["M7", 185.600, 243.0],
  ["M7", 239.600, 27.0], ["M7", 239.600, 81.0], ["M7", 239.600, 135.0], ["M7", 239.600, 189.0],
  ["M7", 239.600, 243.0], ["M7", 293.600, 27.0], ["M7", 293.600, 81.0], ["M7", 293.600, 135.0],
  ["M7", 293.600, 189.0], ["M7", 293.600, 243.0], ["M7", 347.600, 81.0], ["M7", 347.600, 135.0],
  ["M7", 347.600, 189.0], ["M7", 347.600, 243.0],
]
