016: the whole sign-off run on run 015's layout
===============================================

``signoff run signoff/rsmp.toml -j 3 --record`` on commit 7b54e83, in modes
func and shift at the slow, typical and fast corners, with the kit's extra
DRC rules left out (``[decks] extra_rules = false``) as a release leaves them
out above 10,000 cells. An earlier whole run on run 012's layout, with the
extra rules and six parallel jobs, passed lock, design, bench, coverage,
size, structure, antenna, equiv, mutants, gatesim and grid and was then
killed by the kernel for want of memory, 43 minutes in, while four extra-rule
decks and the LVS extraction ran beside the command's own 20 GB process.

Results
-------

The run had not ended when this record was written, 3 h 42 min after it
started: the routing check was still running, and IR, clocks, sdc,
constrained, exceptions, goals, faults and record had not reported. So there is no verdict yet. The checks that had reported::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  bench        15 of 15 items passed, 202 s
    PASS  structure    6 of 6 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  placement    3 of 3 items passed, 642 s
    PASS  equiv        6 of 6 items passed, 878 s
    PASS  grid         7 of 7 items passed, 1188 s
    PASS  gatesim      22 of 22 items passed, 2626 s
    PASS  antenna      1 of 1 items passed, 2888 s
    PASS  crossings    5 of 5 items passed, 4138 s
    PASS  rtl          7 of 7 items passed, 4260 s
    PASS  drc          3 of 3 items passed, 8744 s
    PASS  lvs          11 of 11 items passed, 9898 s
    PASS  mutants      2 of 2 items passed, 9967 s
    PASS  parasitics   3 of 3 items passed, 10154 s
    FAIL  electrical   13 of 19 items passed, 10154 s
    FAIL  slack        37 of 39 items passed, 10187 s
    PASS  corners      12 of 12 items passed, 10187 s
    PASS  macros       11 of 11 items passed, 12384 s
    PASS  power        4 of 4 items passed, 12762 s
            note: activity comes from a run without cell delays, so glitch power is left out

Worst slacks read from the timing reports of the run: setup +0.677 ns at
the slow corner in func mode, hold +0.208 ns at the fast corner; in shift
mode setup fails as below and hold is +0.442 ns at the slow corner.

The routing check's tile reports, read while it ran, list Metal1 spacing
markers from the router's checker run afresh (380 in one tile's
report), although the kit's DRC deck passed on the GDS. Whether the check
keeps them is not known until it reports.

Failures
--------

In shift mode, ``test_mode`` bypasses the reset synchronisers so that the
reset ports control every flop. ``vrst_n`` then reaches every ``vclk`` reset
pin through the whole reset tree, and the 6.0 ns bound on asynchronous
inputs fails::

    fail recovery/shift/slow_1p08V_125C: -3.344 ns (at least 0), vrst_n to
         u_tbuf_rd.g_buffer[0].u_buffer.out_data[201]$_DFFE_PP0P_/RESET_B;
         3127 of 7928 endpoints miss, by 3731 ns in all
    fail setup/shift/slow_1p08V_125C: -0.57105 ns (at least 0), vrst_n to
         g_lane2[1].cg_en_q$_DFF_PP1_/D; 2 of 78258 endpoints miss

The path runs through about 40 cells, most of them buffer chains that repair built
(9.06 ns). The flow's own mode holds ``test_mode`` at 0, so no stage ever
timed the bypass. The next layout run must time it in the flow, with a
proper buffer tree behind the bypass multiplexer.

Two SRAM clock pins break the slew limit in every mode and corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
         u_tbuf_rd.g_bank[7].u_bank.u_sram/A_CLK 1.352 ns (at most 0.5952),
         u_tbuf_rd.g_bank[3].u_bank.u_sram/A_CLK 1.092 ns (at most 0.5952)

The flow moves each SRAM clock pin three buffers up its branch so that it
arrives ahead of the read flops; on these two branches the net it lands on
is too heavily loaded for its driver. The flow's own reports did not check
slew at the SRAM pins.

Both stand in ``signoff/pending`` with their figures, as do the die area
and the goals.

Notes from the run
------------------

- ``mutants``: 27 of 30 and 17 of 20 caught. Survivors: ``g_lane2[3].width_q``
  and ``g_lane1[3]``'s divider stage-1 valid without reset, the acknowledge
  synchroniser's first stage without reset, ``g_pos2[0]``'s reset
  synchroniser's first stage stuck at 1, ``fill_active_q`` stuck at 1 in
  the tile buffer's lane ready, and the tile SRAM wrapper's read enable
  stuck at 1. None has a better test yet.
- ``rtl``: 640 of 121,744 compare points (accumulator products) rest on
  20,000 random cycles, not on a proof.
- ``equiv``: compared with ``scan_en`` and ``test_mode`` at 0, without the
  scan outputs.
- ``drc``: the kit's extra rules and the density rules were not run.
- ``crossings``: shift mode only shifts the chains and was not searched.
