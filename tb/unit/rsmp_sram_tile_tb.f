rtl/rsmp_sram_tile.sv
tb/unit/rsmp_sram_tile_tb.sv
