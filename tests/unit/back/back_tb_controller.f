rtl/jam_sync.sv
rtl/jam_async_fifo.sv
rtl/jam_packer.sv
rtl/jam_unpacker.sv
rtl/jam_egress.sv
rtl/jam_back.sv
rtl/jam_frame_slots.sv
rtl/jam_dlyctl.sv
rtl/jam_sram.sv
rtl/jam_icg.sv
tb/models/ICGx2_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tests/unit/back/dly_controller.sv
tests/unit/back/back_tb.sv
