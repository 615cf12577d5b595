# RSMP, stepping 2 (154.6875 MHz), on the last ECO round's layout
#
# The last round writes frozen.toml beside its layout: the stepping-1 cells
# that the rounds have moved, for [frozen] below.
include = ["signoff/rsmp_s2.limits.toml", "$layouts/eco_$round/frozen.toml"]
design = "design.json"
patience = 4

# The last ECO round, and the folder of the flow's stages and rounds
[vars]
round = "1"
layouts = "build/flow"

# A round changes no logic, so the synthesised netlist is stepping 1's
[files]
synth = "$layouts/1_synth/rsmp.v"
def = "$layouts/eco_$round/eco_$round.def"
gds = "$layouts/eco_$round/eco_$round.gds"

# The kit's extra rules take hours on a die of this size; they are left out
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
vars = { VCLK_PERIOD = "6.4646" }

[[mode]]
name = "shift"
sdc = ["constraints/rsmp.sdc"]

# The bench takes the first +period_ns that it is given, so the power
# workload runs vclk at the functional SDC's period
[power]
workload = "test=workload +period_ns=6.4646"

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

# In shift mode only the scan chains move; the other ports keep the
# functional SDC's delays, held here to a share of the 40 ns shift period.
# The reset ports bypass their synchronisers in test mode and are driven by
# the tester on the test clock, so they are held to the same share there.
[[timing.port]]
name = ["vin_*", "pos1_*", "pos2_*", "fs_wr_*", "fs_rd_*", "vout_*", "apb_*", "irq", "scan_*", "vrst_n", "prst_n"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# The SDC gives the scan ports the same share in functional mode, where the
# chains are idle but the ports stay timed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Against the signed-off stepping-1 layout. RTL is held by the lock and by
# the equiv and rtl checks, scan order by logic (registers keep their names
# and their scan connections), the SRAMs' places by placement, and the grid
# above Metal5 by layers. Placement holds every standard cell too, so the
# cells that the rounds moved are excepted by name.
[frozen]
start = "$layouts/8_fix/8_fix.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a cell that a round resizes, or a neighbour that hold repair shifts to make room, stands in a new place"

# Hand-off views of stepping 2, written by make views-s2 from the last round
[[rebuilt]]
committed = "views/s2/rsmp.lef"
built = "build/views/s2/rsmp.lef"

[[rebuilt]]
committed = "views/s2/rsmp_*.lib"
built = "build/views/s2/rsmp_*.lib"

[[rebuilt]]
committed = "views/s2/rsmp_*.sdc"
built = "build/views/s2/rsmp_*.sdc"
