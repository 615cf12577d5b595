007: scan stitching, clock trees and global route
=================================================

The flow's first stages past placement, run by ``make groute`` on the placed
database of run 005's RTL (commit b53fc48, 35,776 flops), with the scan and
layout scripts uncommitted. Each stage has its own folder under
``build/flow``: ``4_stitch``, ``5_cts`` and ``6_groute``.

Scan
----

Stitching took 11 s. ``make check-scan`` passes on the stitched netlist and
``make check-scan-test`` refuses all four broken netlists::

    stitch: 35514 vclk and 262 pclk scan flops
    check_scan: 35776 scan flops, vclk chains 2367 to 2368, pclk chain 262
    check_scan: PASS

Neighbours in a chain lie 17 um apart at the median and 30 um at the 90th
percentile, 713 mm of wire in all. The repair after stitching added 416
buffers on 414 nets, for the long wires to the scan pins and flop outputs
that went over a fanout of 8.

Clock tree
----------

The first tree was built with a distance of 150 um between buffers (as
``CTS_BUF_DISTANCE``) and a skew bound of 0.15 ns. It grew 57 levels deep,
with 5.84 to 5.93 ns of vclk latency and 7,660 buffers, and setup missed by
2.33 ns after repair. Without the distance the tree builder places its own
buffers. These trials ran on an earlier build of the same placement:

==========================  ============  ============  ==========  ==========  ================
tree                        vclk levels   vclk latency  tree skew   buffers     setup at 6.734
==========================  ============  ============  ==========  ==========  ================
150 um, skew 0.15 ns        51 to 57      5.84 to 5.93  92 ps       7,660       -2.330 ns
skew 0.15 ns                not noted     2.69 to 2.80  103 ps      not noted   -0.215 ns (43)
skew 0.3 ns                 10 to 13      2.29 to 2.52  230 ps      5,567       -0.177 ns (1)
==========================  ============  ============  ==========  ==========  ================

The flow keeps the bound of 0.3 ns. The stage took 234 s (tree 49 s, repair
66 s, reports at both periods the rest). As built, before repair:

=====  ======  ========  =================  ==========  ===============  =========
clock  sinks   levels    latency            tree skew   slew at a sink   buffers
=====  ======  ========  =================  ==========  ===============  =========
vclk   35546   12 to 15  2.336 to 2.588 ns  252 ps      94 ps            5,567
pclk   262     7         1.297 to 1.356 ns  59 ps       74 ps            75
=====  ======  ========  =================  ==========  ===============  =========

Register clock arrivals after repair, without the enable flops and SRAMs:

=====  ======  =====  ========  ======  =====  =============
clock  corner  sinks  earliest  latest  mean   1% to 99%
=====  ======  =====  ========  ======  =====  =============
vclk   slow    35501  2.457     3.319   2.675  2.503 to 3.025
vclk   fast    35501  1.186     1.849   1.361  1.218 to 1.633
pclk   slow    262    1.284     1.344   1.312  1.284 to 1.343
pclk   fast    262    0.614     0.647   0.631  0.619 to 0.647
=====  ======  =====  ========  ======  =====  =============

The latest vclk registers are the read flops of the pass-2 banks, which
repair delays on purpose to give the SRAM read more time. The root gates sit
6 to 9 buffers below the ``vclk`` port, on the same trunk that clocks the
5,060 ungated flops (846 buffers in the ungated tree). The enable flops
launch 1.24 to 1.72 ns after the clock edge at the slow corner, about 1 ns
ahead of the registers.

SRAM clocks
-----------

The first version of the SRAM clock move walked up through inverters as well
as buffers. It hung the SRAMs on the inverted clock, so every read launched
on the falling edge, and setup missed by 3.07 ns. The move now keeps the
leaf's polarity. With one buffer of lead, two tile banks were late at the
fast corner, and with two buffers of lead two others still are, by a few
picoseconds:

==================================  ======  =========  =================  ========
SRAM                                corner  SRAM clk   read flops         margin
==================================  ======  =========  =================  ========
``u_tbuf_rd.g_bank[3]``             fast    1.358 ns   1.347 to 1.558 ns  -11 ps
``u_tbuf_rd.g_bank[7]``             fast    1.532 ns   1.520 to 1.848 ns  -12 ps
==================================  ======  =========  =================  ========

The other 22 SRAMs arrive no later than their earliest read flop at both
corners.

Global route
------------

Signals and clocks route on Metal1 to Metal5. The adjustments that the
sign-off tool's closing notes give for IHP at size (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) left overflow at the SRAM pins. Trials on the tree of the skew-0.3 trial, 100
rounds each:

==================================  ======================
adjustment (Metal2, Metal3, above)  gcell edges over
==================================  ======================
0.65, 0.5, 0.15                     823 (early end)
0.5, 0.4, 0.15                      92
0.4, 0.3, 0.1                       39
0.3, 0.25, 0.1                      11
0.25, 0.2, 0.05                     4
==================================  ======================

The flow keeps 0.3, 0.25 and 0.1. The overflow is local, at the bank pins
in the column gaps, and moves little with the adjustment. On the flow's own
tree the route took 6 s, and repair with the routed wires and the
incremental route 53 s, 159 s for the stage with its reports. The route ends
with 6 tracks over capacity on 5 gcell edges. Its tightest area, at (806,
2002) to (835, 2030) um in the gap between the pass-1 bank columns, needs 116%
of what detailed routing can fill there. The global routes show 32 antenna
violations, which the detailed-routing trial repairs first.

The congestion picture is ``build/flow/6_groute/rsmp_congestion.png``. The
five edges lie in the gap between the pass-2 bank columns, beside rows 1 and
2.

Timing
------

Setup at the slow corner, hold at the slow and fast corners, with parasitics
from placement after the tree and from the global routes after global route:

========================  ================  ================  ================  ================
figure                    tree, 6.734 ns    tree, 6.4646 ns   route, 6.734 ns   route, 6.4646 ns
========================  ================  ================  ================  ================
setup WNS                 -0.093 ns         -0.219 ns         +0.009 ns         -0.242 ns
setup TNS                 -0.093 ns         -10.4 ns          0.0 ns            -11.4 ns
failing setup endpoints   1                 160               0                 128
hold WNS, slow            +0.204 ns         +0.204 ns         +0.122 ns         +0.122 ns
hold WNS, fast            +0.054 ns         +0.054 ns         +0.102 ns         +0.102 ns
========================  ================  ================  ================  ================

After the tree the one miss at 6.734 ns is ``fs_wr_ready`` into
``u_tbuf_wr.g_half[1].cg_en_q``. The enable flop is now clocked about 1 ns
early, and the port's budget counts from the mean register arrival, so a
port that feeds an enable flop directly loses that much. At 6.4646 ns the
misses are the pass-2 dividers' two-iteration stages (``fraction`` to
``remainder``), which the RTL of commit c308a62 cuts at half iterations.

Cell area grew from 4.47 mm2 at placement to 4.68 mm2 after global route
(clock tree, hold buffers and repair), 64% of the core.

Unchecked
---------

No detailed routing was tried, since the global route leaves five edges over
capacity. ``make route`` holds the trial (antenna repair, fill cells without
decaps, detailed route), and its steps up to the detailed route were run once
without error. The fast corner uses the same wire values as the slow one,
and no parasitics are extracted yet. The root gates are not yet one level
below a hand-built root, and the RTL of commit c308a62 has not been through
these stages.
