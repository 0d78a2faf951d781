rtl/jam_sync.sv
rtl/jam_async_fifo.sv
rtl/jam_packer.sv
rtl/jam_unpacker.sv
rtl/jam_egress.sv
rtl/jam_back.sv
tests/unit/back/dly_model.sv
tests/unit/back/back_tb.sv
