rtl/rsmp_sync.sv
rtl/rsmp_rst_sync.sv
rtl/rsmp_cfg_cdc.sv
tb/unit/rsmp_cfg_cdc_tb.sv
