rtl/rsmp_sync.sv
tb/unit/rsmp_sync_tb.sv
