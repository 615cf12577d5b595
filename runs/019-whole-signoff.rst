019: the whole sign-off run on run 017's layout, rebuilt
========================================================

``signoff run signoff/rsmp.toml -j 4 --record`` (signoff 1.6d) on commit
0b4ecc0, in modes func and shift at the slow, typical and fast corners, with
the kit's extra DRC rules left out (``[decks] extra_rules = false``) as a
release leaves them out above 10,000 cells. The build folder was empty, so
``make gds`` on the clean tree rebuilt the layout from the committed files
first (17 min: synthesis 41 s, floorplan 11, placement 85, stitching 9, tree
244, global route 174, detailed route 261, repair 189, GDS 55). The rebuilt
layout is run 017's: its repair stage reads the same slacks (setup +0.242 ns
at 6.734 ns and +0.121 ns at 6.4646 ns, hold +0.179 ns slow and +0.023 ns
fast), and the sign-off command's timing reports give run 018's figures to
the picosecond.

Nothing else heavy ran beside it. The command's own process held 20 to
22 GB; the machine's memory in use peaked at 45.6 GB of 47 while the two DRC
decks ran together (about 13 and 6 GB), 1 h 10 min in. From the second hour
on the command ran one job at a time.

Results
-------

The command's verdict and check lines (``build/signoff/run019.log``), notes
left out but for the failures::

    signoff 1.6d: rsmp (block, ihp-sg13g2); logs in /var/cache/rsmp-build/signoff/rsmp
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  bench        15 of 15 items passed, 124 s
    PASS  structure    6 of 6 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  placement    3 of 3 items passed, 596 s
    PASS  equiv        6 of 6 items passed, 789 s
    PASS  crossings    5 of 5 items passed, 1340 s
    PASS  gatesim      22 of 22 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 5396 s
    PASS  mutants      2 of 2 items passed, 5564 s
    PASS  lvs          11 of 11 items passed, 8158 s
    PASS  rtl          7 of 7 items passed, 8201 s
    PASS  grid         7 of 7 items passed, 9554 s
    PASS  antenna      1 of 1 items passed, 10310 s
    PASS  power        4 of 4 items passed, 10624 s
    PASS  macros       11 of 11 items passed, 10850 s
    PASS  ir           2 of 2 items passed, 11831 s
    PASS  electrical   19 of 19 items passed, 12592 s
    PASS  parasitics   3 of 3 items passed, 12606 s
    PASS  corners      12 of 12 items passed, 12628 s
    PASS  slack        42 of 42 items passed, 12629 s
    PASS  exceptions   3 of 3 items passed, 17064 s
    PASS  constrained  19 of 19 items passed, 17067 s
    FAIL  clocks       13 of 16 items passed, 17068 s
            fail slew/func/typ_1p20V_25C: 325.49 ps (at most 150), u_tbuf_rd.g_half[0].cg_en_q$_DFF_PP0_/CLK; 2 of 38451 pins over
            fail port_skew/shift/slow_1p08V_125C/vclk: 1.4831 ns (at most 1.2), g_lane2[0].cg_en_q$_DFF_PP1_/CLK at 0.9769, mean 2.46; 2 of 8351 port registers over
            fail slew/shift/typ_1p20V_25C: 325.49 ps (at most 150), u_tbuf_rd.g_half[0].cg_en_q$_DFF_PP0_/CLK; 2 of 38451 pins over
    FAIL  sdc          21 of 23 items passed, 17070 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns (the SDC has [0, 1.347] ns against the mean clock arrival at slow_1p08V_125C); scan_in[15]: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns against the mean clock arrival at slow_1p08V_125C)
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 12 more: no [[timing.port]] gives output_ns (the SDC has [0, 1.347] ns against the mean clock arrival at slow_1p08V_125C); scan_out[15]: no [[timing.port]] gives output_ns (the SDC has [0, 4] ns against the mean clock arrival at slow_1p08V_125C)
    PASS  routing      6 of 6 items passed, 18308 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0328e+07 (at most 7e+06) [open: 10.33 mm2 against under 7 mm2 (run 017): 295,231 cells of 4.83 mm2 after scan, tree and repair fill 62% of the free area; a die under 7 mm2 holds at most 2.80 mm2 of cells; the lanes hold 86% of the logic (run 008)]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rsmp (not signed off): 26 passed; failed: clocks, sdc; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The four new misses stand in ``signoff/pending`` with their figures and
causes: the two clock-gate enable flops of the read tile buffer lie up to
1.4 mm from their gates, on a leaf net across the bank band (slew), the
early enable flops count as port registers in shift mode, where the reset
ports drive every set and reset pin (port skew), and the configuration
gives the scan ports no budget in mode func (sdc). ``runs/signoff.csv``
holds the run's 21 figures.

Timing
------

Worst slacks from the command's timing reports (``timing/MODE/CORNER/sta.tsv``),
with parasitics extracted by the command at each corner:

======  =====================  ===========  ===========
mode    corner                 setup (ns)   hold (ns)
======  =====================  ===========  ===========
func    slow, 1.08 V, 125 C    +0.331       +0.226
func    typical, 1.2 V, 25 C   +1.298       +0.120
func    fast, 1.32 V, -40 C    +1.833       +0.056
shift   slow                   +3.321       +0.226
shift   typical                +4.426       +0.120
shift   fast                   +5.058       +0.056
======  =====================  ===========  ===========

Supply
------

``ir``, static, at the workload's power (0.341 W), with the supplies ideal at
each rail's 99 pin shapes on TopMetal2::

    VDD  worst drop 2.69 mV  0.22 %   average 0.71 mV
    VSS  worst rise 2.15 mV  0.18 %   average 0.71 mV

``make current-density`` on this run's ``ir/*.current.csv`` and the routed
DEF (limits: the technology LEF's average DC current density, applied as
given, since the LEF states no temperature)::

    layer       items   over  worst %  net  where
    Metal1    2761450      0    28.97  VDD  rail at (465.135, 1791.720), 0.0753 mA of 0.260
    Via1        27575      0     4.15  VDD  5 cuts at (3336.480, 2086.560)
    Metal4       8448      0     1.15  VSS  stripe at (121.205, 2371.490)
    Metal5      12734      0     2.04  VDD  stripe at (2882.880, 1880.340)
    TopVia1     29247      0     3.77  VDD  2 cuts at (161.280, 2211.960)
    TopMetal1   29665      0     0.99  VSS  stripe at (2618.280, 2468.340)
    TopVia2      3534      0     4.20  VSS  1 cut at (2467.080, 2468.340)
    CURRENT DENSITY PASS, worst 28.97 %

Routing check
-------------

With signoff 1.6d the routing check ran its five strips on a 37 um tile
(1,920 markers: 1,665 Metal spacing, 255 Metal1 to Metal4 minimum width),
then again on a 46 um tile, where no marker of the first grid came back
(strip 1: 417 and 221, none in common), and passed 6 of 6 items. The tool
row ``rsmp:routing`` is therefore removed from ``signoff/pending``.

Notes from the run
------------------

- ``rtl``: 584 of 121,906 compare points (accumulator products) rest on
  20,000 random cycles, not on a proof.
- ``equiv`` and ``rtl``: compared with ``scan_en`` and ``test_mode`` at 0,
  without the scan outputs.
- ``drc``: the kit's extra rules and the density rules were not run; the
  SRAMs are black boxes.
- ``crossings``: shift mode only shifts the chains and was not searched;
  structure only.
- ``corners``: the kit's extraction rules are nominal; the command takes max
  and min RC as their capacitance times 1.12 and 0.88.
- ``power``: activity from a run without cell delays, so glitch power is
  left out.
- ``mutants``: the same draw and the same six survivors as run 018, whose
  record gives the reason for each.
