rtl/rsmp_pkg.sv
rtl/rsmp_srt_recip.sv
tb/unit/rsmp_srt_recip_tb.sv
