include = "signoff/jam_lane.limits.toml"
design = "designs/jam_lane.json"

[files]
synth = "build/synth/jam_lane.v"
def = "build/jam_lane/final.def"
gds = "build/jam_lane/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/jam_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jam_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"
