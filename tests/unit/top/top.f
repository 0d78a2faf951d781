tb/models/fakeram_256x128.v
tb/models/ICGx2_ASAP7_75t_R.v
tb/models/INVx2_ASAP7_75t_R.v
tb/models/AO22x2_ASAP7_75t_R.v
rtl/jam_sram.sv
rtl/jam_icg.sv
rtl/jam_clkmux.sv
rtl/jam_sync.sv
rtl/jam_rst_sync.sv
rtl/jam_frame_slots.sv
rtl/jam_dlyctl.sv
rtl/jam_stats.sv
rtl/jam_regs.sv
rtl/jam_lane_gate.sv
rtl/jam_clkctl.sv
rtl/jam_stream_slice.sv
rtl/jam_mac_slice.sv
rtl/jam_top.sv
tests/unit/top/lane_standin.sv
tests/unit/top/top_tb.sv
