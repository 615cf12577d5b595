rtl/rsmp_sram_pos.sv
tb/unit/rsmp_sram_pos_tb.sv
