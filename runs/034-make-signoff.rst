034: make signoff as one command, both revisions one after the other
=====================================================================

``make signoff`` at commit 736b154 (signoff 1.6d, ``SIGNOFF_JOBS`` = 8), in
a checkout whose flow, ECO round 1 and views had been rebuilt from the
committed files just before by ``make gds``, ``make eco ROUND=1`` and
``make views`` (so the ``layouts`` step of ``make signoff`` found every
stage up to date). Measured with ``/usr/bin/time -v``, the system's used
memory read with ``free`` every 10 s.

- Start 11:42:06, end 14:02:42: **2 h 20 min 40 s**, exit status 0.
- Stepping 1's whole run (``signoff/rsmp.toml``, eight jobs) took 4,039 s
  (1 h 7 min) and ended **SIGNOFF PASS rsmp: 31 passed; not applicable:
  frozen, levels, faults** (lock 2/2, rebuilt 7/7, record 23/23, drc at
  3,097 s, lvs at 2,976 s, rtl at 4,039 s).
- Stepping 2's whole run (``signoff/rsmp_s2.toml``, eight jobs), with
  stepping 1's own checks beside it, took 3,487 s (58 min) and ended
  **SIGNOFF OPEN rsmp_s2 (not signed off): 30 passed; open: frozen, goals**.
  Both open lines carry the ``tool:`` rows of ``signoff/pending``: the
  frozen check again stopped with "frozen.start is the final layout itself",
  and the goal ``eco_changed_pct`` again had no ``cells_resized`` figure.
  Every check of the layout passed (slack 42/42, corners 12/12, drc 3/3, lvs
  11/11, routing 6/6, ir 2/2, record 24/24).
- Own checks of stepping 1 (``build/signoff/own_checks_s1.log``): floorplan
  ("all targets met", utilisation 0.5930 before the tree), scan chains, scan
  shift (16 chains, 3,170 shifts), four-state reset check on RTL and netlist,
  routed-stage check, equivalence (EQUIVALENT, exit 0), idle power, current
  density, outline and clock corners: all passed. Own checks of stepping 2:
  equivalence (EQUIVALENT, exit 0), idle power, current density and clock
  corners: all passed.
- Memory: the system's used memory peaked at **38,380 MB** of 48,330 MB, at
  12:24 during stepping 1's run; the largest single process held 15.3 GB.
  The monitor's per-tree figure summed threads as processes and is not
  given.

The exit status 0 with stepping 2 open showed that the sign-off command
exits 0 on SIGNOFF OPEN; ``make signoff`` now passes a whole run only when
its log ends in SIGNOFF PASS (commit d77a924), checked against this run's
two logs (``grep`` found SIGNOFF PASS in stepping 1's and not in stepping
2's).

The rebuild of the layouts just before this run gave the same netlist
(``cf5cc4f6...``) and SPEF (``178635dc...``) as run 026, and, with the GDS
now written without dates, the same GDS for both revisions:
``e7a948740e15d9a521a6208ec2f38127c8d47544f89e3bc1ddf36907ba27ca0c``.

The layouts step was not timed here. From a clean checkout it took 21 min
14 s (synthesis to ECO round 1 and the views, the clean-checkout run of
commit 08aa680 the session before). That run's two whole runs side by side
at four jobs each took all 48 GB at DRC and LVS, and the system stopped the
stepping-2 run; its stepping-1 run ended SIGNOFF PASS with 31 passed in 2 h
12 min beside other load. Its logs were on a cache disk that did not
survive the machine's restart, so only these figures remain.

After this run, a dry run of ``make signoff-s1`` started stepping 1's whole
run again (``make -n`` runs recipe lines that call ``$(MAKE)``); it was
stopped at once, but it had overwritten ``build/signoff/rsmp.log``. The
stepping-1 lines above were read from that log before it was overwritten.
