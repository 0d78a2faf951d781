include = "signoff/jam_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jam_top.v"
def = "build/jam_top/final.def"
gds = "build/jam_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/jam_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jam_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "jam_lane"
lef = "build/jam_lane/views/jam_lane.lef"
gds = "build/jam_lane/final.gds"
lib = { slow = "build/jam_lane/views/jam_lane_SS.lib", typical = "build/jam_lane/views/jam_lane_TT.lib", fast = "build/jam_lane/views/jam_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Scan ports are timed in the functional mode on their chains' clocks, and
# every port on scan_clk in the shift mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
