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

# Port budgets of the lane: it keeps 150 ps of each cycle on each side of its
# boundary, except tx_tready, which loads the egress register through a mux.
[[timing.port]]
name = ["st_rdata*", "dly_phase", "dly_rd_data*", "dly_rd_valid", "dly_rd_last", "dly_rd_desc*", "dly_rd_ring", "dly_room_*", "dly_used_*", "dly_empty", "mgmt_req", "mgmt_we", "mgmt_index*", "mgmt_wdata*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["st_addr*", "st_ce", "st_we", "st_wdata*", "dly_wr_*", "dly_rd_ready", "mgmt_ack", "mgmt_rdata*", "mgmt_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["rx_tdata*", "rx_tkeep*", "rx_tlast", "rx_tuser", "rx_tvalid"]
modes = ["func"]
input_ns = [0.0, 1.09108]

[[timing.port]]
name = ["tx_tready"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["rx_tready", "rx_waiting", "tx_tdata*", "tx_tkeep*", "tx_tlast", "tx_tuser", "tx_tvalid"]
modes = ["func"]
output_ns = [0.0, 1.09108]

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
