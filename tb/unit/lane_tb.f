rtl/rsmp_pkg.sv
rtl/rsmp_sram_pos.sv
rtl/rsmp_posfifo.sv
rtl/rsmp_srt_recip.sv
rtl/rsmp_norm.sv
rtl/rsmp_front.sv
rtl/rsmp_accum.sv
rtl/rsmp_lane.sv
tb/unit/lane_tb.sv
