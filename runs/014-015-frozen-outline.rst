014 and 015: the port strips on the old outline, and the frozen outline
=======================================================================

Run 014 took commit 92843df (the port strips and the side pins between the
SRAM rows, run 013's trial c) through ``8_fix`` on the outline sized from
the trial synthesis (4167.36 by 2604.84 um). After detailed routing the
extracted parasitics read -0.358 ns at 6.734 ns on 19 endpoints, where global
route's estimate had read +0.464 ns::

    Startpoint: u_tbuf_wr.fill_tile_q[8]
    Endpoint:   u_tbuf_wr.g_bank[2].bank_addr_q[5]
    -0.357   slack (VIOLATED)

``8_fix`` then repaired hold alone, so the miss stayed. The stage now
repairs setup with 0.1 ns of margin before it repairs hold.

Run 015 is commit 7b54e83, the layout that the whole sign-off run of this
commit reads. The outline is fixed at 4064.64 by 2541.00 um (10.33 mm2),
which ``scripts/outline.py`` proposed for 62% of the free area at 1.6:1 from
run 012's routed cell area. Placement, tree, global route, detailed route
and ``8_fix`` gave:

==============  ==============  ==============  ============  ============
stage           setup 6.734     setup 6.4646    hold, slow    hold, fast
==============  ==============  ==============  ============  ============
placement       -1.900 ns       -1.900 ns       -0.643 ns     not reported
clock tree      +0.450 ns       +0.180 ns       +0.163 ns     +0.068 ns
global route    +0.406 ns       +0.185 ns       +0.219 ns     +0.084 ns
detailed route  +0.439 ns       +0.173 ns       -0.021 ns     +0.002 ns
8_fix           +0.439 ns       +0.173 ns       +0.265 ns     +0.084 ns
==============  ==============  ==============  ============  ============

The worst placed path is the flow's 6.0 ns bound on the ``scan_en`` tree,
which placement repair built as a chain of 52 buffers into the position
FIFO of pass-2 lane 0; the tree's repair meets it. Sign-off does not time
that bound, since its modes hold ``scan_en`` by case analysis. The worst
functional check at placement is a reset recovery into a bank enable
(-0.457 ns, through 27 buffers of the reset tree), and the worst data path
is -0.073 ns. ``8_fix`` added 614 hold buffers and routed 72 nets again with
no router violation, no antenna violation and no unrouted net.

Global route left 17 gcell edges over capacity, 11 of them where the
north-east bank columns' gap meets the channel under the first bank row.
Wire is 15.53 m with 2.16 million vias, and 844,391 fill cells fill the
rows. The vclk chains hold 2,545 or 2,546 flops and the pclk chain 262.
Every SRAM clock arrives ahead of its read flops at both corners; vclk
sinks arrive between 2.106 and 3.173 ns at the slow corner (1% to 99%:
2.151 to 2.908 ns). Stage times: synthesis 42 s, floorplan 9 s, placement
65 s, stitching 10 s, tree 195 s, global route 111 s, detailed route 191 s,
``8_fix`` 155 s, GDS 53 s.

Cell area at RTL freeze
-----------------------

``make outline`` on run 015's routed DEF counts 294,598 cells of
4,827,124 um2 after scan, tree and repair, with 844,391 fill cells left out.
The SRAMs and their halos keep 2,376,845 um2 out of the core, so the frozen
outline holds the cells at 61.7% of the free area. The formula alone gives
4058.38 by 2536.49 um for exactly 62%; the SRAM arrangement needs at least
3131.32 by 1401.06 um and does not bind. A die under 7 mm2 would hold at most
2,799,169 um2 of cells, 58% of what the layout holds.
