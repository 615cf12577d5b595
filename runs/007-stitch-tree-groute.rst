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

In a trial stitch of an earlier build of the same placement, neighbours in
a chain lay 17 um apart at the median and 30 um at the 90th percentile, 713 mm
of wire in all. The repair after stitching added 416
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

The flow keeps the bound of 0.3 ns. The stage took 240 s (tree 46 s, repair
64 s, reports at both periods the rest). As built, before repair:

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
vclk   slow    35501  2.456     4.752   2.730  2.508 to 3.948
vclk   fast    35501  1.186     2.236   1.396  1.222 to 1.841
pclk   slow    262    1.285     1.345   1.312  1.285 to 1.344
pclk   fast    262    0.614     0.647   0.631  0.619 to 0.647
=====  ======  =====  ========  ======  =====  =============

The tail of the vclk spread is made by repair, not by the tree: it delays
the clocks of the pass-2 banks' read flops (``u_tbuf_rd.g_bank[k].rd_data_q``)
by up to 2 ns, so that the slow SRAM read gets more of the cycle. The root
gates sit 6 to 9 buffers below the ``vclk`` port, on the same trunk that
clocks the 5,060 ungated flops (846 buffers in the ungated tree). The enable
flops launch 1.24 to 1.72 ns after the clock edge at the slow corner, about
1 ns ahead of the registers.

SRAM clocks
-----------

The first version of the SRAM clock move walked up through inverters as well
as buffers. It hung the SRAMs on the inverted clock, so every read launched
on the falling edge, and setup missed by 3.07 ns. The move now keeps the
leaf's polarity. With a lead of one or two buffers, two tile banks were late
at the fast corner by a few picoseconds:

==================================  ======  =========  =================  ========
SRAM, two buffers of lead           corner  SRAM clk   read flops         margin
==================================  ======  =========  =================  ========
``u_tbuf_rd.g_bank[3]``             fast    1.358 ns   1.347 to 1.558 ns  -11 ps
``u_tbuf_rd.g_bank[7]``             fast    1.532 ns   1.520 to 1.848 ns  -12 ps
==================================  ======  =========  =================  ========

With three buffers of lead, every SRAM clock arrives before the earliest of
its read flops at both corners, by 99 ps at least (``u_tbuf_rd.g_bank[3]``,
fast corner). The cost is in hold: repair after the tree added 4,873 hold
buffers, against 2,447 with two buffers of lead, and setup at 6.734 ns after
the tree moved from -0.093 to -0.283 ns on the enable path below.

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
tree the route took 7 s, and repair with the routed wires and the
incremental route 102 s, 254 s for the stage with its reports. The route
ends with 11 tracks over capacity on 11 gcell edges (5 with two buffers of
SRAM clock lead). Its tightest area, at (734, 1987) to (763, 2016) um in the
gap between the pass-1 bank columns, needs 117% of what detailed routing can
fill there, and 0.4% of the die is over 100%. The global routes show 38
antenna violations, which the detailed-routing trial repairs first.

The congestion picture is ``build/flow/6_groute/rsmp_congestion.png``, with
each gcell over capacity drawn 20 um wide. Six of the nine marked gcells lie
in the bank column gaps of both halves beside rows 1 and 2, and three near
the middle of the south edge, by the scan and clock pins.

Timing
------

Setup at the slow corner, hold at the slow and fast corners, with parasitics
from placement after the tree and from the global routes after global route:

========================  ================  ================  ================  ================
figure                    tree, 6.734 ns    tree, 6.4646 ns   route, 6.734 ns   route, 6.4646 ns
========================  ================  ================  ================  ================
setup WNS                 -0.283 ns         -0.405 ns         -0.043 ns         -0.312 ns
setup TNS                 -0.298 ns         -7.0 ns           -0.043 ns         -4.9 ns
failing setup endpoints   3                 64                1                 60
hold WNS, slow            +0.141 ns         +0.141 ns         +0.142 ns         +0.142 ns
hold WNS, fast            +0.016 ns         +0.016 ns         +0.101 ns         +0.101 ns
========================  ================  ================  ================  ================

After the tree the worst miss at 6.734 ns is ``fs_wr_ready`` into
``u_tbuf_wr.g_half[1].cg_en_q``. The enable flop is now clocked about 1 ns
early, and the port's budget counts from the mean register arrival, so a
port that feeds an enable flop directly loses that much. The architecture
takes the enables from the port slices' registered readys, which would
avoid it. Repair after global route closes that path. The other misses, and
all of them at 6.4646 ns, are the dividers' two-iteration stages
(``fraction`` to ``remainder``), which the RTL of commit c308a62 cuts at half
iterations.

Cell area grew from 4.47 mm2 at placement to 4.70 mm2 after global route
(clock tree, hold buffers and repair), 64% of the core.

Unchecked
---------

No detailed routing was tried, since the global route leaves 11 edges over
capacity. ``make route`` holds the trial (antenna repair, fill cells without
decaps, detailed route), and its steps up to the detailed route were run once
without error. The fast corner uses the same wire values as the slow one,
and no parasitics are extracted yet. The root gates are not yet one level
below a hand-built root, and the RTL of commit c308a62 has not been through
these stages.
