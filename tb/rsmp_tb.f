tb/rsmp_tb.sv
