rtl/jam_sync.sv
rtl/jam_async_fifo.sv
tests/unit/front/fifo_tb.sv
