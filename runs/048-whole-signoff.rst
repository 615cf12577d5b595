048 and 049: whole sign-off runs of run 047's layout
====================================================

Run 047's layout (RTL of commit 8ef7241, views committed at b6399b2) was
judged at commit 7ef2106 by both revisions' whole runs with the commands of
``make signoff`` after its layouts, started by a script so that each could
take ``--record``: stepping 1's run (``signoff/rsmp.toml``, ``-j 8``), then
stepping 2's (``signoff/rsmp_s2.toml``) with stepping 1's own checks beside
it, then stepping 2's own checks. The ``--record`` renewed
``runs/signoff.csv`` with this layout's figures, so the record check was not
applicable in either run.

- 048, stepping 1, 18:00 to 18:43 (2,580 s): **SIGNOFF PASS rsmp: 30
  passed; not applicable: frozen, levels, faults, record**.
- 049, stepping 2, 18:43 to 19:25: **SIGNOFF OPEN rsmp_s2 (not signed off):
  29 passed; open: frozen, goals; not applicable: levels, faults, record**.
  ECO round 1 changed no cell, so the frozen check stopped with "frozen.start
  is the final layout itself" and the goal ``eco_changed_pct`` had no figure
  (``tool:`` rows of ``signoff/pending``, as on the unchanged layouts of runs
  029 to 040). The other two goals passed (309.4 Msample/s, 6.678 mm2).
- Own checks: every one passed, for stepping 1 (floorplan, scan chains,
  scan shift with 3,238 shifts, the four-state reset check on RTL and
  netlist, the routed-stage check, equivalence, idle power, current density,
  outline, clock corners) and for stepping 2 (equivalence, ``eco-unchanged``
  and its test, idle power at 6.4646 ns, current density, clock corners).

===========================  ==========================  ==========================
figure                       stepping 1 (6.734 ns)       stepping 2 (6.4646 ns)
===========================  ==========================  ==========================
setup, func                  +0.620 slow, +1.537 typ,    +0.351 slow, +1.416 typ,
                             +2.003 fast                 +1.882 fast
hold, func                   +0.426 slow, +0.250 typ,    the same
                             +0.142 fast
shift mode                   setup +3.581 slow, hold     the same
                             +0.142 fast
power (workload)             188.7 mW                    196.5 mW
static IR drop               0.172% VDD, 0.171% VSS      0.179% VDD, 0.177% VSS
current density, worst       21.63% (Metal1, VDD)        22.53% (Metal1, VDD)
idle power                   11.23%, 11.25%              11.23%, 11.21%
mutants, control mutants     26 of 30, 19 of 20          the same
coverage, lines, branches    97.0%, 96.2%                the same
clock slew, port skew        76.1 ps; 0.118 ns func,     the same
                             0.151 ns shift (slow)
===========================  ==========================  ==========================

Against run 043 (release 1.2's layout) setup at stepping 1 rose from +0.432
to +0.620 ns, and at stepping 2 from +0.311 to +0.351 ns; the worst path at
the slow corner now runs inside pass-1 lane 0's divider, and at the typical
and fast corners still ends at the clock gate of the ``fs_wr`` port slice.
Shift-mode setup fell from +4.444 to +3.581 ns; its worst path now runs
from the configuration snapshot's ``pclk`` register to its ``vclk`` copy
(``u_cfg_cdc``). The synthesis has
147,617 cells against 147,061 and the layout 173,959 instances against
173,648. Idle power rose from 10.91% to 11.23%, with 35 clock gates against
42. The equivalence check's notes say that 294 of 78,519 compare points of the
``rtl`` check rest on 20,000 random cycles rather than a proof.

Four mutants of the ``all`` draw and one of the ``control`` draw survived.
Three of them and the control one are the changes that the bench README
explains (the acknowledge synchroniser's reset, a reset synchroniser's first
stage, bit 4 of a position FIFO's level, the tile banks' read enable). The
new one fixes lane 0's enable at 1 in the sequencer's largest part of a share;
LANE_EN accepts only the low lanes, so lane 0 is enabled whenever the parts
are formed, and the twelve runs at two lanes passed on a copy of the RTL with
the change made by hand. The bench README lists it.

The bench check ran the twelve runs of the bench at commit 7ef2106, which
holds the steps of run 046 but for order_twice, order_short and zoom_pass2;
those were merged after both runs, and the twelve runs with them were run in
Verilator and in the project's simulator only (run 046).
