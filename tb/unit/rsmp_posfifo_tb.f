rtl/rsmp_sram_pos.sv
rtl/rsmp_posfifo.sv
tb/unit/rsmp_posfifo_tb.sv
