rtl/rsmp_pkg.sv
rtl/rsmp.sv
rtl/rsmp_apb.sv
rtl/rsmp_cfg_cdc.sv
rtl/rsmp_seq.sv
rtl/rsmp_in_slice.sv
rtl/rsmp_out_slice.sv
rtl/rsmp_tbuf_wr.sv
rtl/rsmp_tbuf_rd.sv
rtl/rsmp_lane.sv
rtl/rsmp_front.sv
rtl/rsmp_accum.sv
rtl/rsmp_posfifo.sv
rtl/rsmp_sram_pos.sv
rtl/rsmp_srt_recip.sv
rtl/rsmp_norm.sv
rtl/rsmp_sram_tile.sv
rtl/rsmp_clkgate.sv
rtl/rsmp_sync.sv
rtl/rsmp_rst_sync.sv
tb/unit/top_smoke_tb.sv
