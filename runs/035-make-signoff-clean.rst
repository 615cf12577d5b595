035: make signoff from a clean checkout, in one piece
=====================================================

``make signoff`` in a fresh clone of commit c3dc545 with an empty ``build/``
(signoff 1.6d, ``SIGNOFF_JOBS`` = 8), run under ``/usr/bin/time -v``, the
system's used memory read with ``free`` every 10 s. Nothing had been built
in that clone before.

- Start 17:13:42, end 18:39:35: **1 h 25 min 53 s**, exit status 2, as
  ``make signoff`` is written to give while stepping 2 is not SIGNOFF PASS.
- Layouts (synthesis to the GDS, ECO round 1, the views of both
  revisions): 17:13:42 to 17:21:18, 7 min 36 s. The flow's stages took
  10 s (synthesis), 3, 22, 2, 89 (clock tree), 51 (global route), 82
  (detailed route), 60 (routed repair) and 22 s (GDS), and the ECO round
  14 s.
- Stepping 1's whole run (``signoff/rsmp.toml``), 17:21 to 17:56, 2,100 s:
  **SIGNOFF PASS rsmp: 30 passed; not applicable: lock, frozen, levels,
  faults**. The lock check said that there was no locked copy to compare
  with from the clone's folder; in the working checkout it passes 2 of 2
  (run 034).
- Stepping 2's whole run (``signoff/rsmp_s2.toml``), 17:56 to 18:30, 2,034
  s, with stepping 1's own checks beside it until 18:07: **SIGNOFF OPEN
  rsmp_s2 (not signed off): 29 passed; open: frozen, goals; not applicable:
  lock, levels, faults**. Both open lines carry the ``tool:`` rows of
  ``signoff/pending``: the frozen check stopped with "frozen.start is the
  final layout itself", and the goal ``eco_changed_pct`` had no
  ``cells_resized`` figure. Every check of the layout passed.
- Own checks: every one passed, for stepping 1 (floorplan, scan chains,
  scan shift with 16 chains and 3,170 shifts, the four-state reset check on
  RTL and netlist, the routed-stage check, equivalence with exit 0, idle
  power, current density, outline, clock corners) and for stepping 2
  (equivalence with exit 0, idle power at 6.4646 ns, current density, clock
  corners), 18:30 to 18:39.
- Memory: the system's used memory peaked at **36,581 MB** of 48,330 MB, at
  18:20 during stepping 2's run with stepping 1's own checks beside it. From
  17:36 to 17:47 the global-route trials of run 036 ran beside stepping 1's
  run, and the system read 36,993 MB at most then. The largest single
  process held 14.4 GB (``time -v``).

Run 034 took 2 h 20 min for the two whole runs and the own checks alone
(4,039 s and 3,487 s for the two whole runs); here they took 2,100 s and
2,034 s on this machine (15 cores, 48,330 MB), with the same job count
and the same inputs. Why the times differ so much was not found out; the record of each
check's time is in the logs of both runs.

The clean build gave the same files as run 034: netlist ``cf5cc4f6...``,
GDS ``e7a94874...`` for both revisions, and each whole run's figures equal
those of sign-off runs 028 (stepping 1) and 029 (stepping 2):

=======================  ==========================  ==========================
figure                   stepping 1 (6.734 ns)       stepping 2 (6.4646 ns)
=======================  ==========================  ==========================
setup, func              +0.346 slow, +1.556 typ,    +0.076 slow, +1.435 typ,
                         +2.008 fast                 +1.887 fast
hold, func               +0.390 slow, +0.243 typ,    the same
                         +0.141 fast
shift mode               setup +4.673 slow, hold     the same
                         +0.141 fast
power (workload)         181.3 mW                    188.8 mW
static IR drop           0.226% (2.72 mV)            0.236% (2.83 mV)
throughput               297.0 Msample/s             309.4 Msample/s
mutants                  27 of 30, control 18 of 20  the same
coverage                 97.0% of lines, 96.3% of    the same
                         branches
idle power (own check)   10.70% in, 10.69% out       10.67% in, 10.68% out
current density          18.15% of the limit         18.90% of the limit
=======================  ==========================  ==========================

Excerpt of stepping 1's log, in full but for the lock line, which names
where the locked copy is looked for::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 183 s
    PASS  grid         7 of 7 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  placement    3 of 3 items passed, 366 s
    PASS  crossings    5 of 5 items passed, 522 s
    PASS  gatesim      22 of 22 items passed, 532 s
    PASS  macros       11 of 11 items passed, 553 s
    PASS  parasitics   3 of 3 items passed, 749 s
    PASS  electrical   19 of 19 items passed, 750 s
    PASS  slack        42 of 42 items passed, 757 s
    PASS  corners      12 of 12 items passed, 757 s
    PASS  power        4 of 4 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1551 s
    PASS  exceptions   3 of 3 items passed, 1551 s
    PASS  clocks       16 of 16 items passed, 1552 s
    PASS  constrained  19 of 19 items passed, 1552 s
    PASS  sdc          23 of 23 items passed, 1555 s
    PASS  mutants      2 of 2 items passed, 1680 s
    PASS  ir           2 of 2 items passed, 1724 s
    PASS  routing      6 of 6 items passed, 1910 s
    PASS  rtl          7 of 7 items passed, 2100 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rsmp: 30 passed; not applicable: lock, frozen, levels, faults

Stepping 2's open lines::

    OPEN  frozen       0 of 1 items passed, 47 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        2 of 3 items passed, 0 s
            error eco_changed_pct: this run measured no figure cells_resized [open: tool: ...]
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN rsmp_s2 (not signed off): 29 passed; open: frozen, goals; not applicable: lock, levels, faults

The clone and its build were on a cache disk and were removed after this
record was written.
