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
