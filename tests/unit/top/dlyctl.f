tb/models/fakeram_256x128.v
tb/models/ICGx2_ASAP7_75t_R.v
rtl/jam_sram.sv
rtl/jam_icg.sv
rtl/jam_frame_slots.sv
rtl/jam_dlyctl.sv
tests/unit/top/dlyctl_tb.sv
