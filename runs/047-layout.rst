047: the layout of the RTL of run 046
=====================================

The last RTL commit of run 046, 8ef7241, was laid out by ``make layouts`` in
the main tree (synthesis to GDS, ECO round 1 at 6.4646 ns and the hand-off
views) at the outline and settings of run 038. Its views were committed at
commit b6399b2, and runs 048 and 049 sign it off.

The synthesis has 147,637 cells (the flow's count; 147,617 by the sign-off
command), 24,477 of them flops, with 35 clock gates against 42 in run 042:
the gates follow the enables that synthesis finds in the flat netlist, and
the RTL changes of run 046 moved some of the sequencer's and the read tile
buffer's registers onto other enables. The layout has 173,959 instances
(16 scan chains, 1,614 or 1,615 flops on each ``vclk`` chain and 258 on the
``pclk`` chain) and 9.69 m of wire. The flow took 5 min 24 s from synthesis to
the routed repair (13, 3, 25, 3, 76, 59, 80 and 66 s by stage, on a machine
that also ran bench builds) and 27 s for ECO round 1.

Global route left 20 gcell edges one track over capacity, in 16 gcells, all
vertical, in the centre channel at x 1591 to 1692 um and y 1325 to 1361 um,
the place of run 042's 9 edges, where the read tile buffer's lane-buffer
outputs cross toward pass-2 lane 1. The trial layouts of run 046 gave 3, 6
and 1 edges on the RTL commits before this one, with the same channel and the
corner of the east inner bank column as the hot spots; the count moves with
each placement. Detailed routing ended with no violation and no unrouted
net, and no fix was tried (``signoff/pending``, row ``groute_overflow``).

The flow's routed repair read setup +0.456 ns at 6.734 ns (slow corner, with
sign-off's capacitance factors) and hold +0.386 ns slow, +0.138 ns fast. ECO
round 1 at 6.4646 ns found no endpoint inside its 0.05 ns margins (setup
+0.186 ns slow after the round's own extraction, hold +0.138 ns fast) and
changed no cell, so stepping 2's layout is stepping 1's byte for byte, and the
sign-off command's frozen check refuses to compare the two, as on the
unchanged layouts of runs 029 to 040. ``make eco-unchanged`` stands in for it
again.
