rtl/rsmp_clkgate.sv
tb/unit/rsmp_clkgate_tb.sv
