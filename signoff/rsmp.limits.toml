# RSMP resampler block: the specification's limits, stepping 1 (148.5 MHz)
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                  # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 2.5               # static drop on each rail

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"  # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 6.0              # longest bound on a crossing or an asynchronous input

# Clocks, functional mode
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 6.734               # 148.5 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                # APB, 50 MHz
uncertainty_ns = [0.05, 0.2]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                # 25 MHz
uncertainty_ns = [0.05, 0.2]

# Port budgets, functional mode, as shares of the port's clock period
[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_pct = [0.0, 40.0]         # the input formatter abuts
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["pos1_*", "pos2_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["fs_wr_*", "fs_rd_*"]
modes = ["func"]
input_pct = [0.0, 55.0]         # the memory controller sits across the die
output_pct = [0.0, 55.0]
load_ff = 50

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
input_pct = [0.0, 45.0]         # keyer
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_pct = [0.0, 50.0]         # of pclk
output_pct = [0.0, 50.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_sustained_msps"  # FIGURE sustained_msps: the slower pass's source samples per second, workload run
min = 294.0                      # one sample per lane per cycle at the two lanes that the cell count sets
                                 # (297 at 148.5 MHz, 4K30 needs 249), less 1% for a finite window

[[goal]]
figure = "die_area_um2"
max = 7000000.0                  # under 7 mm2
