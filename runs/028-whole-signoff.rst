028: whole sign-off run of run 026's layout (stepping 1)
========================================================

``signoff run signoff/rsmp.toml -j 4 --record`` (signoff 1.6d) on run 026's
layout, rebuilt unchanged by ``make gds`` at commit d4869fb (bench of commit
cd9e5bd), from 22:41 to 00:37: 1 h 56 min of wall time, the command's own
process at 14.2 GB at most. It was started first, with no layout run beside
it. For the first 4 minutes ``make views-s1`` and ``make views-s2`` ran beside
it (about 1.5 minutes each at 8 threads), and later three sessions of the
per-corner clock report (under 20 s each).

Verdict: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, rebuilt,
levels, faults, record (``build/signoff/run028.log``; the figures went to
``runs/signoff.csv``). The configuration had no ``[[rebuilt]]`` entry then.
The stepping-1 views were added under ``[[rebuilt]]`` afterwards, and
``signoff run signoff/rsmp.toml --only rebuilt`` passed 7 of 7 on the same
build.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  structure    6 of 6 items passed, 148 s
    PASS  placement    3 of 3 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 420 s
    PASS  crossings    5 of 5 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 512 s
    PASS  antenna      1 of 1 items passed, 1256 s
    PASS  parasitics   3 of 3 items passed, 1590 s
    PASS  electrical   19 of 19 items passed, 1591 s
    PASS  corners      12 of 12 items passed, 1600 s
    PASS  slack        42 of 42 items passed, 1600 s
    PASS  grid         7 of 7 items passed, 1861 s
    PASS  lvs          11 of 11 items passed, 2977 s
    PASS  power        4 of 4 items passed, 3105 s
    PASS  exceptions   3 of 3 items passed, 3846 s
    PASS  constrained  19 of 19 items passed, 3847 s
    PASS  clocks       16 of 16 items passed, 3848 s
    PASS  sdc          23 of 23 items passed, 3852 s
    PASS  macros       11 of 11 items passed, 4450 s
    PASS  gatesim      22 of 22 items passed, 4862 s
    PASS  ir           2 of 2 items passed, 5096 s
    PASS  drc          3 of 3 items passed, 5145 s
    PASS  routing      6 of 6 items passed, 5726 s
    PASS  mutants      2 of 2 items passed, 6353 s
    PASS  rtl          7 of 7 items passed, 6954 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from ``report.json``
----------------------------

============================  =========================================================
figure                        value
============================  =========================================================
sustained rate                297.0 Msample/s (at least 294.0)
setup, func                   +0.346 ns slow, +1.556 ns typical, +2.008 ns fast;
                              worst from a read-tile bank's ``A_DOUT`` to its read
                              register
hold, func                    +0.390 ns slow, +0.243 ns typical, +0.141 ns fast
setup and hold, shift         +4.673 ns setup (slow), +0.141 ns hold (fast)
electrical                    no pin over; worst slew 0.504 ns at an SRAM data input
                              (0.595 allowed), SRAM clocks 0.179 ns at the fast corner
clock slew at the sinks       63.7 ps at worst, typical corner (150 ps allowed)
port registers' clock         0.113 ns from their mean in func (0.5 allowed), 0.177 ns
                              in shift (1.2 allowed), slow corner
vclk mean arrival             2.074 ns slow, 1.317 ns typical, 0.878 ns fast; skew
                              0.545 ns
static IR drop                0.226% (2.72 mV) on VDD, 0.121% (1.45 mV) on VSS
coverage                      97.0% of lines, 96.3% of branches
mutants                       27 of 30 caught (90%, 85% needed), control 18 of 20
                              (90%, 70% needed)
equivalence                   routed netlist against the synthesised one, and against
                              the RTL (``rtl``), with scan held off
die and cell area             6.678 mm2 die, 2.870 mm2 of cells, 66.9% of the core
power                         181.3 mW on the workload, typical corner
============================  =========================================================

The clock slew, SDC and electrical misses of sign-off runs 019 and 025 stay
mended, and the better tests of run 027 give the mutants check its margin.
The IR figure on ``VDD`` is 0.04 points above run 025's, at a hold buffer near
the north-east corner. Run 026's layout differs from run 024's in that
corner's SRAM clock branches, so the extra load there fits.

The project's own checks on the same layout
-------------------------------------------

=================================  ========================================================
check                              result
=================================  ========================================================
``make current-density``           on this run's IR results: no wire or via over its
                                   limit, worst 18.15% (a ``VSS`` rail on Metal1)
``make scan-shift``                16 of 16 chains shift a pattern through unchanged
``make check-floorplan``,          pass; routed setup +0.382 ns, hold +0.324 ns slow and
``check-route``, ``check-scan``    +0.120 ns fast in the flow; 15 vclk chains of 1,580 or
                                   1,581 flops and one pclk chain of 258
``make outline``                   61.6% of the free area on the fixed outline
``make clock-corners``             every SRAM clock ahead of its read flops at the slow,
                                   typical and fast corners, worst lead 0.121 ns (fast);
                                   vclk mean 1.944, 1.254 and 0.846 ns, skew 0.513, 0.313
                                   and 0.182 ns
``make idle-power``                10.70% and 10.69% of full load (run 026, same layout)
``make equiv``                     proved (run 026, same layout)
=================================  ========================================================

Global route still leaves two gcell edges one track over capacity
(``signoff/pending``, row ``groute_overflow``); detailed routing ends with no
violation, and the sign-off ``routing`` check passes.
