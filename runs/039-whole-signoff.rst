039 and 040: whole sign-off runs of the mended RTL's layout
===========================================================

Run 038's repaired layout (commit 5b224b5, views committed there) was judged
by both revisions' whole runs with the commands of ``make signoff`` after its
layouts, started by a script so that each whole run could take
``--record``: stepping 1's run (``signoff/rsmp.toml``, ``-j 8``), then
stepping 2's (``signoff/rsmp_s2.toml``) with stepping 1's own checks beside
it, then stepping 2's own checks. The ``--record`` renewed
``runs/signoff.csv`` with this layout's figures (the record check of run 038
compared release 1.0's), so the record check was not applicable in either
run.

- 039, stepping 1, 03:50 to 04:30 (2,401 s): **SIGNOFF PASS rsmp: 30
  passed; not applicable: frozen, levels, faults, record**.
- 040, stepping 2, 04:30 to 05:08 (2,255 s): **SIGNOFF OPEN rsmp_s2 (not
  signed off): 29 passed; open: frozen, goals; not applicable: levels,
  faults, record**. The frozen check stopped again with "frozen.start is the
  final layout itself" (ECO round 1 changed no cell), and the goal
  ``eco_changed_pct`` had no figures from it; both are the ``tool:`` rows of
  ``signoff/pending``. ``make eco-unchanged`` passed: the round's DEF equals
  stepping 1's and its record counts no change.
- Own checks: every one passed, for stepping 1 (floorplan, scan chains,
  scan shift, the four-state reset check on RTL and netlist, the
  routed-stage check, equivalence, idle power, current density, outline,
  clock corners) and for stepping 2 (equivalence, idle power at 6.4646 ns,
  current density, clock corners). All done at 05:19, 1 h 28 min after the
  start; the system's used memory peaked at 37,191 MB (04:18, during
  stepping 1's run).

===========================  ==========================  ==========================
figure                       stepping 1 (6.734 ns)       stepping 2 (6.4646 ns)
===========================  ==========================  ==========================
setup, func                  +0.521 slow, +1.536 typ,    +0.252 slow, +1.414 typ,
                             +2.014 fast                 +1.893 fast
hold, func                   +0.355 slow, +0.235 typ,    the same
                             +0.135 fast
shift mode                   setup +4.677 slow, hold     the same
                             +0.135 fast
power (workload)             186.3 mW                    194.0 mW
static IR drop               0.198% VDD, 0.169% VSS      0.206% VDD, 0.176% VSS
current density, worst       25.17% (Metal1, VSS)        26.12%
idle power                   10.84%, 10.84%              10.80%, 10.82%
mutants, control mutants     27 of 30, 19 of 20          the same
coverage, lines, branches    97.3%, 96.6%                the same
===========================  ==========================  ==========================

Against release 1.0's layout (sign-off runs 028 and 029), setup rose from
+0.346 to +0.521 ns at stepping 1 and from +0.076 to +0.252 ns at stepping 2,
since the routed repair now works from sign-off's capacitance. The synthesis
has 146,658 cells against 143,448, the placed layout 172,963 instances
against 170,485, and the wires 9.51 against 9.05 m.

The mutants' draws survived as follows. In the main draw, the same three
changes as before, which no port shows (bench README, Changes that the ports
cannot show). In the control draw, mutant 100, the read enable of a tile bank
fixed at 1: made by hand in every bank of a copy of the RTL, it passed all
twelve bench runs, and the bench README now lists it with its reason. The
equivalence check's notes say that 287 of 78,147 compare points of the
``rtl`` check rest on 20,000 random cycles rather than a proof, in both runs.

Not done: ``make signoff`` was not run in one piece from a clean checkout on
the mended RTL, as run 035 did for release 1.0.
