rtl/rsmp_pkg.sv
rtl/rsmp_norm.sv
tb/unit/rsmp_norm_tb.sv
