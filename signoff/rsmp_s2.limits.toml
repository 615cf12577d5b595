# RSMP resampler block: the specification's limits, stepping 2 (154.6875 MHz)
#
# These are the limits of signoff/rsmp.limits.toml, which is locked at
# 148.5 MHz and cannot be included here: included files add up, so its vclk
# period would bind too. Every line is the same but these:
#   - vclk's period_ns is 6.4646 (25/24 of 148.5 MHz), so the port budgets,
#     which are shares of the period, shrink with it;
#   - the throughput goal is taken at that clock (see the goal below);
#   - the share of instances that the ECO rounds may change is a goal of its own.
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
period_ns = 6.4646              # 154.6875 MHz, stepping 2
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

# The bench runs at design.json's vclk period (6.734 ns) whichever
# configuration calls it, and counts samples over whole vclk cycles, so the
# rate at 6.4646 ns is the measured one scaled by the ratio of the periods.
# Should the bench ever run at 6.4646 ns, the goal is the measured figure alone.
[[goal]]
figure = "sustained_msps_stepping2"
value = "bench_sustained_msps * 6.734 / 6.4646"
min = 306.3                      # one sample per lane per cycle at two lanes
                                 # (309.4 at 154.6875 MHz), less 1% for a finite window

[[goal]]
figure = "die_area_um2"
max = 7000000.0                  # under 7 mm2

# Instances resized, added or moved by all ECO rounds together, as a share of
# the signed-off stepping-1 layout's cells (the final count less those added,
# plus those removed)
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_resized + cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
