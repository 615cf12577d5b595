022: global route with no overflow, the closing candidate at two lanes
======================================================================

Commit f9f37a0: run 021's floorplan with bank column gaps of 240 um, and each
root gate moved to the centre of the registers it clocks, with its enable flop
beside it, both held while the tree is built. ``make gds`` took 10 min 38 s
(synthesis 22 s, floorplan 6, placement 48, stitching 5, tree 123, global
route 96, detailed route 166, ``8_fix`` 135, GDS 37).

==============  ============  ============  ============  ============
stage           setup 6.734   setup 6.4646  hold, slow    hold, fast
==============  ============  ============  ============  ============
placement       +0.383        +0.114        -0.673        n/a
tree            +0.502        +0.232        +0.107        +0.066
global route    +0.414        +0.144        +0.191        +0.047
detailed route  +0.389        +0.120        +0.140        +0.073
``8_fix``       +0.389        +0.120        +0.323        +0.076
==============  ============  ============  ============  ============

Placement's hold figure is with ideal clocks, before any hold repair. The
worst setup path after ``8_fix`` is above the repair's margin of 0.35 ns, so
that stage repaired hold alone: 1,096 cells new, resized or moved, 158 nets
routed again, no router violation, no antenna violation, no unrouted net and
no slew, capacitance or fanout violation. Its hold repair left the fast
corner at +0.076 ns, short of its 0.1 ns margin on the paths it could not
mend without costing setup.

Global route ends with no gcell edge over capacity (the router wrote no
congestion report; its final table reads 0 over capacity on every layer,
23.5% of the resources used, and the tightest spot at 112% of what detailed
routing can fill, 0.1% of the die above 100%). ``doc/images/rsmp_congestion.png``
is the congestion picture and ``doc/images/rsmp_route.png`` the routed layout.

The vclk tree after routing: 23,696 sinks from 1.931 to 2.305 ns at the slow
corner, mean 2.052 ns, skew 0.374 ns (1% to 99%: 1.980 to 2.263 ns); at the
fast corner 0.849 to 1.006 ns, mean 0.901 ns. pclk: 258 sinks at a mean of
1.007 ns (slow) and 0.434 ns (fast). The four-lane tree of run 017 had 2.1 to
3.2 ns at the slow corner. Every SRAM clock arrives ahead of its read flops at
both corners.

Root gates (``reports/root_gates.rpt`` of ``8_fix``; arrival in ns at the
slow and fast corners, slew in ns at the worse corner):

=====================  ========  =============  ==========  =============  ==========
unit                   distance  gate arrival   gate slew   flop arrival   flop slew
=====================  ========  =============  ==========  =============  ==========
g_lane1[0]             12.5 um   1.010, 0.456   0.049       1.939, 0.869   0.054
g_lane1[1]             8.2 um    1.009, 0.454   0.048       1.938, 0.860   0.061
g_lane2[0]             13.0 um   0.930, 0.414   0.028       1.969, 0.854   0.054
g_lane2[1]             13.9 um   0.872, 0.403   0.100       1.989, 0.884   0.054
u_seq                  14.3 um   1.245, 0.567   0.066       2.043, 0.911   0.082
u_tbuf_rd.g_half[0]    25.0 um   1.131, 0.516   0.048       2.043, 0.907   0.084
u_tbuf_rd.g_half[1]    13.9 um   1.251, 0.559   0.027       2.050, 0.910   0.081
u_tbuf_wr.g_half[0]    15.4 um   1.261, 0.559   0.062       2.040, 0.909   0.078
u_tbuf_wr.g_half[1]    7.6 um    1.129, 0.504   0.028       2.035, 0.903   0.074
=====================  ========  =============  ==========  =============  ==========

Every enable flop is on an ungated leaf of its own beside its gate, within
the sinks' spread.

Own checks on this layout: ``make check-floorplan`` meets every target
(placed utilisation 0.600 before the tree; the outline holds the routed cells
at 61.9% of the free area), ``make check-route`` passes, ``make check-scan``
passes (15 vclk chains of 1,580 or 1,581 flops, the pclk chain of 258, 22
clock gates), and ``make outline`` counts 173,273 cells of 2,884,027 um2 and
7 antenna diodes of 38 um2 (500,754 fill and decap cells left out).
