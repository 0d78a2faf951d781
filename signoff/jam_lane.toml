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
input_ns = [0.04, 0.85]

[[timing.port]]
name = ["st_addr*", "st_ce", "st_we", "st_wdata*", "dly_wr_*", "dly_rd_ready", "mgmt_ack", "mgmt_rdata*", "mgmt_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["rx_tdata*", "rx_tkeep*", "rx_tlast", "rx_tuser", "rx_tvalid"]
modes = ["func"]
input_ns = [0.04, 1.09108]

[[timing.port]]
name = ["tx_tready"]
modes = ["func"]
input_ns = [0.04, 0.7]

[[timing.port]]
name = ["rx_tready", "rx_admit", "rx_waiting", "tx_tdata*", "tx_tkeep*", "tx_tlast", "tx_tuser", "tx_tvalid"]
modes = ["func"]
output_ns = [0.0, 1.09108]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.04, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.04, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_back.u_egress.u_fifo.rd_gray", "u_back.u_egress.u_fifo.wr_gray", "u_front.u_ingress.u_fifo.rd_gray", "u_front.u_ingress.u_fifo.wr_gray"]
reason = "Gray pointers of the two asynchronous FIFOs, each through a two-flop synchronizer into the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_ingress.frames_gray"]
reason = "Gray count of frames written on the port side, through a two-flop synchronizer into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.enable_q", "u_front.u_ingress.open_core"]
reason = "level flags (the lane enable and the end of the bank clear) that change at most once in many cycles of either clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_core.reset_stage1", "u_core_rst_core.reset_stage2", "u_core_rst_port.reset_stage1", "u_core_rst_port.reset_stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each clock of the lane"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_port_rst_core.reset_stage1", "u_port_rst_core.reset_stage2", "u_port_rst_port.reset_stage1", "u_port_rst_port.reset_stage2"]
modes = ["func"]
reason = "the port reset is asserted asynchronously and released through a synchronizer in each clock of the lane"

[[crossing]]
scheme = "reset"
from = ["u_port_rst_core.reset_stage2"]
to = ["u_port_rst_port.reset_stage1", "u_port_rst_port.reset_stage2"]
modes = ["func"]
reason = "the core side's copy of the port reset also holds the port side's synchronizer, asynchronously, so that the port side leaves a port reset only after the core side has"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_ingress.u_fifo.storage"]
reason = "ingress FIFO words, read on the core clock only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_egress.u_fifo.storage"]
reason = "egress FIFO words, read on the port clock only after the synchronized write pointer has passed them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dly_rd_desc[0]", "dly_rd_desc[1]", "dly_rd_desc[2]", "dly_rd_desc[3]", "dly_rd_desc[4]", "dly_rd_desc[5]", "dly_rd_desc[6]", "dly_rd_desc[7]", "dly_rd_desc[8]", "dly_rd_desc[9]", "dly_rd_desc[10]", "dly_rd_desc[11]", "dly_rd_desc[12]", "dly_rd_desc[13]", "dly_rd_desc[14]", "dly_rd_desc[15]", "dly_rd_desc[22]", "dly_rd_desc[23]"]
reason = "a descriptor comes back with bits 21 to 16 alone; its delay field and top two bits are not needed on return, and the delay controller drives them low"

# The lane is tested where it stands, in the top's bench, whose banks need
# the memory macro's model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
