rtl/jam_lane.sv
rtl/jam_back.sv
rtl/jam_packer.sv
rtl/jam_unpacker.sv
rtl/jam_egress.sv
rtl/jam_async_fifo.sv
rtl/jam_sync.sv
rtl/jam_rst_sync.sv
rtl/jam_clkmux.sv
rtl/jam_front.sv
rtl/jam_ingress.sv
rtl/jam_parser.sv
rtl/jam_state.sv
rtl/jam_beat_delay.sv
rtl/jam_edit.sv
rtl/jam_crc.sv
rtl/jam_crc32_rewind.sv
rtl/jam_crc32_step.sv
rtl/jam_frame_slots.sv
rtl/jam_dlyctl.sv
rtl/jam_sram.sv
rtl/jam_icg.sv
tb/models/fakeram_256x128.v
tb/models/ICGx2_ASAP7_75t_R.v
tb/models/INVx2_ASAP7_75t_R.v
tb/models/AO22x2_ASAP7_75t_R.v
tests/unit/back/lane_tb.sv
