042: the layout of the RTL of run 041
=====================================

Each RTL commit of run 041 was laid out by ``make layouts`` in the main tree
(synthesis to GDS, ECO round 1 at 6.4646 ns and the hand-off views), at the
outline and settings of run 038. The last one, commit 45afd9a, is the layout
that runs 043 and 044 sign off; its views were committed at commit 88c1fd1.

=======  ==============================  =======  ========  ==========  ============
commit   RTL                             cells    groute    setup       round 1 at
                                         (synth)  edges     6.734 (ns)  6.4646 (ns)
=======  ==============================  =======  ========  ==========  ============
7222808  release 1.1 (run 038)           146,658  10        +0.500      no change
d20cf0e  first mends                     147,853  15        n/a         no change
0e54cd5  broken frame ends at a start    146,853  25        n/a         no change
c4f6a37  after the design review         146,512  21        +0.433      no change
45afd9a  failing word dropped            147,081  9         +0.445      1 hold buffer
=======  ==============================  =======  ========  ==========  ============

Setup is the flow's figure after the routed repair, read with sign-off's
capacitance factors; n/a where the run was not read before the next RTL
replaced it. Every layout routed with no violation. The gcell edges over
capacity move with each placement: in run 042 all of them lie in the centre
channel (x 1591 to 1685 um, y 1332 to 1361 um), where 28 of the nets are the
read tile buffer's lane-buffer outputs crossing toward pass-2 lane 1, which
the placer left partly in the centre. No fix was tried on this RTL;
``signoff/pending`` keeps the row with the earlier attempts.

Run 042's layout has 173,648 instances (24,390 scan flops in 16 chains, 1,608
or 1,609 on each ``vclk`` chain and 258 on the ``pclk`` chain, 42 clock
gates) and 9.55 m of wire. The flow took 5 min 33 s from synthesis to the
routed repair (11, 3, 24, 2, 77, 57, 73 and 61 s by stage) and 25 s for
ECO round 1.

ECO round 1 found two endpoints at the fast corner whose hold slack lay inside
its 0.05 ns margin, and put one hold buffer (``hold41676``, sg13g2_buf_1) on
them, rerouting two nets: 1 of 173,648 instances added (0.001%). The
round's slack after it: setup +0.199 ns slow, hold +0.136 ns fast. So for the
first time stepping 2's layout differs from stepping 1's, and the sign-off
command's frozen check has a changed layout to judge (run 044).
