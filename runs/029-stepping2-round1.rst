029: stepping 2, ECO round 1 and its sign-off
=============================================

Stepping 2 runs ``vclk`` at 6.4646 ns. ECO round 1 (``make eco ROUND=1``,
``flow/eco_round.tcl``) read the signed-off stepping-1 database (run 026's
``8_fix.odb``, sign-off run 028) with its parasitics at the slow and fast
corners, held the 3,928 cells and 3,930 nets of the clock tree, and repaired
setup and hold towards 0.05 ns of slack each. It found nothing to repair and
changed nothing.

What the round read
-------------------

The worst setup endpoint at 6.4646 ns was an address pin of a write-side tile
bank, ``u_tbuf_wr.g_bank[7]`` ``A_ADDR[4]``, at +0.126 ns in the repair's own
view, and the worst path of the report a read-side bank's ``A_DOUT`` to its
read register at +0.113 ns. The stepping-1 repair had left 0.35 ns of setup
margin at 6.734 ns for this (review finding 9), and 0.27 ns of it goes to the
shorter period. Hold does not depend on the period.

==========  ======  ========================  ========================
check       corner  before (failing, WNS)     after (failing, WNS)
==========  ======  ========================  ========================
setup       slow    0, +0.113 ns              0, +0.113 ns
setup       fast    0, +1.868 ns              0, +1.868 ns
hold        slow    0, +0.324 ns              0, +0.324 ns
hold        fast    0, +0.126 ns              0, +0.126 ns
==========  ======  ========================  ========================

The flow times the slow and fast corners. Sign-off run 029 gives all three:

==========  ===========  ===========  ===========
check       slow         typical      fast
==========  ===========  ===========  ===========
setup       +0.076 ns    +1.435 ns    +1.887 ns
hold        +0.390 ns    +0.243 ns    +0.141 ns
==========  ===========  ===========  ===========

=========================  ==============  ================
instances                  this round      since stepping 1
=========================  ==============  ================
resized                    0               0
added                      0               0
moved                      0               0
share of 170,485           0.000%          0.000% (3% allowed)
=========================  ==============  ================

The round's DEF, ``eco_1.def``, equals ``8_fix.def`` byte for byte, and its
netlist equals stepping 1's. ``make eco-equiv`` proved the round's netlist
equal to the RTL (exit 0, scan held off), ``make eco-unchanged`` passes, and
``make clock-corners-s2`` gives the same clock figures as stepping 1 (every
SRAM clock ahead of its read flops at the slow, typical and fast corners,
worst lead 0.121 ns). ``make idle-power-s2`` ran the bench at 6.4646 ns on the
round's routed netlist: 242.9 mW of standard-cell power at full load, 10.67%
of it with the inputs stalled and 10.68% with the outputs stalled (15%
allowed); ``make idle-power-s2-test`` fails as it should when the bench runs
at 6.734 ns.

Sign-off run 029
----------------

``signoff run signoff/rsmp_s2.toml -j 4 --record`` (signoff 1.6d) at commit
5f0c321, from 00:38 to 02:33: 1 h 55 min, the command's own process at
14.1 GB at most. Beside it ran
``make idle-power-s2``, ``make eco-equiv``, ``make scan-shift``, the
stepping-1 own checks and a global-route trial (``signoff/pending``, row
``groute_overflow``).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 7 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 49 s
    ERROR frozen       0 of 1 items passed, 68 s
            error run: frozen.start is the final layout itself
    PASS  bench        15 of 15 items passed, 125 s
    PASS  structure    6 of 6 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  placement    3 of 3 items passed, 382 s
    PASS  crossings    5 of 5 items passed, 522 s
    PASS  antenna      1 of 1 items passed, 614 s
    PASS  equiv        6 of 6 items passed, 654 s
    PASS  grid         7 of 7 items passed, 1458 s
    PASS  electrical   19 of 19 items passed, 1922 s
    PASS  parasitics   3 of 3 items passed, 1925 s
    PASS  corners      12 of 12 items passed, 1934 s
    PASS  slack        42 of 42 items passed, 1934 s
    PASS  lvs          11 of 11 items passed, 2864 s
    PASS  exceptions   3 of 3 items passed, 4282 s
    PASS  constrained  19 of 19 items passed, 4283 s
    PASS  clocks       16 of 16 items passed, 4283 s
    PASS  sdc          23 of 23 items passed, 4286 s
    PASS  power        4 of 4 items passed, 4483 s
    PASS  drc          3 of 3 items passed, 4845 s
    PASS  macros       11 of 11 items passed, 5042 s
    PASS  gatesim      22 of 22 items passed, 5449 s
    PASS  ir           2 of 2 items passed, 5792 s
    PASS  routing      6 of 6 items passed, 5836 s
    PASS  mutants      2 of 2 items passed, 6447 s
    PASS  rtl          7 of 7 items passed, 6875 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        2 of 3 items passed, 0 s
            error eco_changed_pct: this run measured no figure cells_resized
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rsmp_s2 (not signed off): 29 passed; failed: frozen, goals

Every check of the layout passed at 6.4646 ns: slack at every corner in both
modes, electrical, clocks (63.7 ps of slew, port registers within 0.113 ns in
func), SDC, IR (0.236% on VDD, 0.126% on VSS), DRC, LVS, the committed views
(``rebuilt``, 7 of 7), the throughput goal (309.4 Msample/s, at least 306.3)
and the die area. The power check ran the workload at 6.4646 ns: 188.8 mW.

The frozen check stopped because the round changed nothing: it compares the
last round's DEF with the start, and refuses when they are the same file's
content. Pointed at ``8_fix.odb`` instead, it stopped on a database of a newer
schema than it reads (0.139 against 0.129). The 3% goal is computed from that
check's figures, so it had none. These are the command's limits, not the
layout's, so both stand in ``signoff/pending`` as ``tool:`` rows, and ``make
eco-unchanged`` takes the frozen check's place: it proves the two DEFs equal
and the round's record at no change, and fails on a copy with one cell moved
by a site (``make eco-unchanged-test``).

Run 030 (``--only bench,size,placement,frozen,goals``, 1 min 46 s) with the
two rows in place shows frozen and goals open under them, and the rest of the
goals passing.

Sign-off run 031
----------------

``signoff run signoff/rsmp_s2.toml -j 8`` at commit d5f7298, the whole run
again with the two rows in place, from 02:40 to 04:03: 1 h 22 min with eight
jobs, the command's own process at 14.6 GB at most, with nothing heavy beside
it. Verdict: **SIGNOFF
OPEN**, 30 checks passed and only the two listed items open. Its ``record``
check found all 24 figures within 2% of run 029's, so the two runs agree.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 7 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 61 s
    OPEN  frozen       0 of 1 items passed, 80 s
    PASS  structure    6 of 6 items passed, 183 s
    PASS  antenna      1 of 1 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  crossings    5 of 5 items passed, 579 s
    PASS  grid         7 of 7 items passed, 656 s
    PASS  placement    3 of 3 items passed, 1074 s
    PASS  gatesim      22 of 22 items passed, 1112 s
    PASS  macros       11 of 11 items passed, 1161 s
    PASS  power        4 of 4 items passed, 1415 s
    PASS  electrical   19 of 19 items passed, 1506 s
    PASS  parasitics   3 of 3 items passed, 1511 s
    PASS  slack        42 of 42 items passed, 1530 s
    PASS  corners      12 of 12 items passed, 1531 s
    PASS  exceptions   3 of 3 items passed, 2907 s
    PASS  constrained  19 of 19 items passed, 2908 s
    PASS  clocks       16 of 16 items passed, 2909 s
    PASS  sdc          23 of 23 items passed, 2911 s
    PASS  mutants      2 of 2 items passed, 3138 s
    PASS  lvs          11 of 11 items passed, 3321 s
    PASS  drc          3 of 3 items passed, 3561 s
    PASS  ir           2 of 2 items passed, 3851 s
    PASS  routing      6 of 6 items passed, 4270 s
    PASS  rtl          7 of 7 items passed, 4911 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN rsmp_s2 (not signed off): 30 passed; open: frozen, goals; not applicable: levels, faults

``make current-density-s2`` on this run's IR results: no wire or via over
its limit, worst 18.90%.
