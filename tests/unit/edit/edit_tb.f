rtl/jam_crc32_step.sv
rtl/jam_crc32_rewind.sv
rtl/jam_crc.sv
rtl/jam_edit.sv
tests/unit/edit/edit_tb.sv
