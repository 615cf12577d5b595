043 and 044: whole sign-off runs of run 042's layout
====================================================

Run 042's layout (RTL of commit 45afd9a, views committed at 88c1fd1) was
judged, at commit 0c1606b for stepping 1 and at 01e62b9 (stepping 2's rows of
``signoff/pending`` taken out) for stepping 2, by both revisions' whole runs with the commands
of ``make signoff`` after its layouts, started by a script so that each could
take ``--record``: stepping 1's run (``signoff/rsmp.toml``, ``-j 8``), then
stepping 2's (``signoff/rsmp_s2.toml``) with stepping 1's own checks beside
it, then stepping 2's own checks. The ``--record`` renewed
``runs/signoff.csv`` with this layout's figures, so the record check was not
applicable in either run.

- 043, stepping 1, 08:27 to 09:01 (2,017 s): **SIGNOFF PASS rsmp: 30
  passed; not applicable: frozen, levels, faults, record**.
- 044, stepping 2, 09:01 to 09:37 (2,145 s): **SIGNOFF PASS rsmp_s2: 31
  passed; not applicable: levels, faults, record**. ECO round 1 added one
  hold buffer, so the frozen check compared a changed layout with stepping
  1's for the first time and passed all ten items (logic, clock tree, pins,
  pin order, outline, placement and the four layers above Metal5, 0 changes
  each). The goal ``eco_changed_pct`` read 0.00058% (at most 3). The two
  ``tool:`` rows of ``signoff/pending`` that stood for this check on the
  unchanged layouts of runs 029 to 040 were taken out before the run.
- Own checks: every one passed, for stepping 1 (floorplan, scan chains,
  scan shift with 3,226 shifts, the four-state reset check on RTL and
  netlist, the routed-stage check, equivalence, idle power, current density,
  outline, clock corners) and for stepping 2 (equivalence, idle power at
  6.4646 ns, current density, clock corners). ``make eco-unchanged``, which
  stood in for the frozen check while the round changed nothing, now fails
  as it must, since the two DEFs differ by the buffer.

===========================  ==========================  ==========================
figure                       stepping 1 (6.734 ns)       stepping 2 (6.4646 ns)
===========================  ==========================  ==========================
setup, func                  +0.432 slow, +1.358 typ,    +0.311 slow, +1.236 typ,
                             +1.883 fast                 +1.762 fast
hold, func                   +0.421 slow, +0.246 typ,    the same
                             +0.134 fast
shift mode                   setup +4.444 slow, hold     the same
                             +0.134 fast
power (workload)             187.4 mW                    195.2 mW
static IR drop               0.174% VDD, 0.117% VSS      0.181% VDD, 0.121% VSS
current density, worst       21.24% (Metal1, VSS)        22.13% (Metal1, VSS)
idle power                   10.91%, 10.91%              10.88%, 10.89%
mutants, control mutants     27 of 30, 19 of 20          the same
coverage, lines, branches    97.2%, 96.5%                the same
clock slew, port skew        64.7 ps; 0.140 ns func,     the same
                             0.189 ns shift (slow)
===========================  ==========================  ==========================

Against run 039 (release 1.1's layout) setup at stepping 1 fell from +0.521
to +0.432 ns, and at stepping 2 rose from +0.252 to +0.311 ns after the
round; the worst setup path at every corner now ends at the clock gate of the
``fs_wr`` port slice, from ``fs_wr_ready``. The synthesis has 147,061 cells
(the sign-off command's count) against 146,658, the layout 173,648 instances
against 172,963, and the wires 9.55 against 9.51 m. The same four mutants
survived as in run 039, which the bench README explains. The equivalence
check's notes say that 288 of 78,258 compare points of the ``rtl`` check rest
on 20,000 random cycles rather than a proof.

Run 045: ``make signoff`` in one piece from a clean checkout of commit
111fba7 (its own build folder, 10:05 to 11:28, 5,009 s, exit 0). The layouts
came out byte for byte equal (GDS and routed DEF), both whole runs ended
**SIGNOFF PASS** (rsmp: 30 passed; rsmp_s2: 31 passed), their record checks
passed against the figures that runs 043 and 044 wrote (23 and 25 items),
and every own check passed. The lock check was not applicable there, since a
checkout elsewhere has no locked limits beside it. The system's used memory
peaked at 40,559 MB.
