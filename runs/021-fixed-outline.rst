021: the fixed outline, the FIFO row on the south edge
======================================================

Commit 15e2c39: the outline fixed at 3268.80 x 2042.88 um (6.678 mm2), the
four position FIFOs in one row on the core's south edge with no channel under
them, the south pins in the span between the passes, and bank column gaps of
200 um. ``make gds`` took 9 min 27 s (synthesis 22 s, floorplan 6, placement
47, stitching 4, tree 123, global route 120, detailed route 184, ``8_fix`` 123,
GDS 38).

==============  ============  ============  ============  ============
stage           setup 6.734   setup 6.4646  hold, slow    hold, fast
==============  ============  ============  ============  ============
placement       +0.337        n/a           -0.706        n/a
tree            +0.393        +0.123        +0.163        +0.095
global route    +0.499        +0.230        +0.144        +0.096
detailed route  +0.502        n/a           +0.133        +0.054
``8_fix``       +0.501        +0.232        +0.298        +0.130
==============  ============  ============  ============  ============

Placement's hold figure is with ideal clocks, before any hold repair.
``8_fix`` changed 1,226 cells and routed 207 nets again. Global route left six
gcell edges one track over capacity, all where the east bank column gap
meets the pair channel, on the read tile buffer's 384 word wires to its
banks (``u_tbuf_rd.g_buffer[*].u_buffer.out_data``); the FIFO gaps and the west
port strip were clear.

Each root gate stayed where placement had left it, up to 1.3 mm from the
registers it clocks (``g_lane2[0]``'s gate at (1727, 1213) um, its 6,173
sinks centred on (2560, 757) um). At the tree stage, on placement estimates,
the vclk tree read 2.306 ns mean insertion delay and 0.704 ns of skew at the
slow corner; after routing, extracted, 2.040 ns and 0.401 ns (1% to 99%:
1.973 to 2.217 ns), and 1.005 ns for pclk. Every enable flop sat on a leaf of
its own 8 to 13 um from its gate with at most 0.081 ns of slew, arriving at
1.97 to 2.07 ns. Every SRAM clock arrived ahead of its read flops at both
corners.

Trial: gates at their registers' centres
----------------------------------------

From run 021's stitched layout, the tree stage with each root gate moved to
the centre of the registers it clocks and its enable flop beside it read
2.162 ns mean and 0.116 ns of skew before repair. Run through ``8_fix`` (same
commit otherwise) it gave +0.443 ns of setup at 6.734 ns, +0.247 ns at
6.4646 ns, +0.137 ns of hold at the fast corner, and a routed tree of
2.007 ns mean and 0.396 ns of skew; the same six edges stayed over. The gates
at their registers' centres went into commit f9f37a0 with bank column gaps
of 240 um.
