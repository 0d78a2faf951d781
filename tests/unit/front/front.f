tb/models/fakeram_256x128.v
rtl/jam_sram.sv
rtl/jam_sync.sv
rtl/jam_rst_sync.sv
rtl/jam_async_fifo.sv
rtl/jam_ingress.sv
rtl/jam_beat_delay.sv
rtl/jam_parser.sv
rtl/jam_state.sv
rtl/jam_front.sv
tests/unit/front/front_tb.sv
