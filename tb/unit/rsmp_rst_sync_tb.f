rtl/rsmp_rst_sync.sv
tb/unit/rsmp_rst_sync_tb.sv
