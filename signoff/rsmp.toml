# RSMP, stepping 1 (148.5 MHz)
include = "signoff/rsmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth/rsmp.v"
def = "build/flow/8_fix/8_fix.def"
gds = "build/flow/final/rsmp.gds"

# The kit's extra rules take hours on a die of several mm2; they are left out
# here as a release leaves them out above 10,000 cells
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rsmp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Configuration snapshot into vclk and status snapshot back into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.p_req", "u_cfg_cdc.v_ack"]
reason = "four-phase handshake request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.p_cfg_q", "u_cfg_cdc.v_stat_q"]
reason = "snapshots held stable while the handshake's synchronised request or acknowledge selects them"

[[crossing]]
scheme = "reset"
from = ["vrst_n", "prst_n"]
modes = ["func"]
reason = "outside reset pins, released through their own two-flop synchronisers"

# Scan ports in functional mode: the SDC keeps the shift budget of 20% of
# the port's clock (vclk, and pclk for chain 15), so that paths into and out
# of the chains keep their normal checks; scan_en holds them still there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# In shift mode only the scan chains move; the other ports keep the
# functional SDC's delays, held here to a share of the 40 ns shift period.
# The reset ports bypass their synchronisers in test mode and are driven by
# the tester on the test clock, so they are held to the same share there.
[[timing.port]]
name = ["vin_*", "pos1_*", "pos2_*", "fs_wr_*", "fs_rd_*", "vout_*", "apb_*", "irq", "scan_*", "vrst_n", "prst_n"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Hand-off views of stepping 1, written by make views-s1 from the routed layout
[[rebuilt]]
committed = "views/s1/rsmp.lef"
built = "build/views/s1/rsmp.lef"

[[rebuilt]]
committed = "views/s1/rsmp_*.lib"
built = "build/views/s1/rsmp_*.lib"

[[rebuilt]]
committed = "views/s1/rsmp_*.sdc"
built = "build/views/s1/rsmp_*.sdc"
