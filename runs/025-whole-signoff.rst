025: whole sign-off run of run 024's layout
===========================================

``signoff run signoff/rsmp.toml -j 4 --record`` (signoff 1.6d) on run 024's
layout (commit cf42cbc; the run started at commit 2491196, which adds only
the pending list's changes), from 19:24 to 21:28: 2 h 4 min of wall time, the
command's own process at 14.1 GB at most. Beside it ran run 026's layout
(``make gds``), ``make idle-power`` twice, equivalence, scan shift, an ECO
round and a ``--only electrical`` run; the machine's memory in use stayed
under 27 GB. At four lanes the whole run had taken 5 h 35 min (run 019).

Verdict: **SIGNOFF FAIL**, 27 checks passed, failed ``electrical`` and
``mutants``; not applicable: frozen, rebuilt, levels, faults, record
(``build/signoff/run025.log``; the figures went to ``runs/signoff.csv``).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  bench        15 of 15 items passed, 111 s
    PASS  structure    6 of 6 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  antenna      1 of 1 items passed, 447 s
    PASS  grid         7 of 7 items passed, 508 s
    PASS  crossings    5 of 5 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  placement    3 of 3 items passed, 836 s
    PASS  parasitics   3 of 3 items passed, 2294 s
    FAIL  electrical   17 of 19 items passed, 2294 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_tbuf_rd.g_bank[4].u_bank.u_sram/A_CLK 0.6392 ns (at most 0.5952), u_tbuf_rd.g_bank[7].u_bank.u_sram/A_CLK 0.6345 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 4 pins over; (the same pins)
    PASS  corners      12 of 12 items passed, 2304 s
    PASS  slack        42 of 42 items passed, 2304 s
    PASS  lvs          11 of 11 items passed, 3080 s
    PASS  power        4 of 4 items passed, 3556 s
    PASS  macros       11 of 11 items passed, 4554 s
    PASS  exceptions   3 of 3 items passed, 4805 s
    PASS  constrained  19 of 19 items passed, 4807 s
    PASS  clocks       16 of 16 items passed, 4808 s
    PASS  sdc          23 of 23 items passed, 4810 s
    PASS  drc          3 of 3 items passed, 5992 s
    PASS  routing      6 of 6 items passed, 6076 s
    PASS  gatesim      22 of 22 items passed, 6094 s
    PASS  ir           2 of 2 items passed, 6320 s
    FAIL  mutants      1 of 2 items passed, 6800 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 7424 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL rsmp (not signed off): 27 passed; failed: mutants, electrical

Figures from ``report.json``
----------------------------

============================  =========================================================
figure                        value
============================  =========================================================
sustained rate                297.0 Msample/s (at least 294.0)
setup, func                   +0.385 ns slow, +1.302 ns typical, +1.833 ns fast
hold, func                    +0.407 ns slow, +0.244 ns typical, +0.134 ns fast
setup and hold, shift         +4.686 ns setup (slow), +0.134 ns hold (fast)
clock slew at the sinks       60.7 ps at worst, typical corner (150 ps allowed); 0 of
                              23,963 pins over
port registers' clock         0.180 ns from their mean in shift mode at the slow corner
                              (1.2 ns allowed), 0.125 ns in func (0.5 ns allowed)
vclk mean arrival             2.051 ns slow, 1.301 ns typical, 0.867 ns fast; skew
                              0.655 ns
static IR drop                0.182% (2.19 mV) on VDD, 0.120% (1.45 mV) on VSS
coverage                      97.0% of lines, 96.3% of branches
mutants                       25 of 30 caught (83.3%, 85% needed), control 18 of 20 (90%)
die and cell area             6.678 mm2 die, 2.861 mm2 of cells
power                         181.2 mW (the command's own power run)
============================  =========================================================

The clock and SDC misses of run 019 are gone: the enable flops sit on
ungated leaves beside their gates, and the scan ports have their budget in
mode func.

``make current-density`` on this run's IR results and run 024's DEF
(``SIGNOFF_DEF=build/signoff/rsmp/layout/final.def``): every grid layer and
via within the LEF's limits, the worst a Metal1 rail of VSS at 19.27% of its
limit.

The misses
----------

Electrical: the four banks of the read tile buffer's half 1 hung on the top
net of that half's gated branch. Run 026 (commit 0366b79) steps a moved SRAM
clock pin back down while the placement estimate reads it over the pin's
limit; ``signoff run --only electrical`` then passes 19 of 19 on run 026's
layout.

Mutants (``build/signoff/rsmp/mutants/mutants.csv``): survivors 12
(``u_cfg_cdc.u_ack_sync.sync_q1`` never reset), 17
(``g_pos2[0].u_rst_sync.sync_q1`` stuck at 1), 26 (a selection constant of
the reciprocal's stage 5 with bit 0 inverted), 28 (``g_lane1[0]``'s position
FIFO level bit 4 stuck at 0) and 29 (bit 10 of pass 2's column sum in
``u_front`` stuck at 0). At four lanes the same draw rule caught 27 of 30
(run 018). Survivors 28 and 29 point at what the two-lane bench may not do:
hold 16 or more words in a position FIFO, and run a pass-2 frame wider than
1024 columns. The survivors stand in ``signoff/pending``.
