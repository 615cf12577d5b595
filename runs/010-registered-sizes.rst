010: frame sizes registered beside their consumers
==================================================

Commit 838fbd2 through ``make groute``. The pass-2 frame's last tile row and
column are registered in the sequencer, and each lane and the read tile
buffer keep their own copies, so no path runs from a size register through
logic across the die; the pass-2 epoch follows two cycles later. The pass-2
sample queue's words no longer shift, which removes the high fanout of its
select.

Figures
-------

=============  ==============  ==============  ============  ============
stage          setup 6.734     setup 6.4646    hold, slow    hold, fast
=============  ==============  ==============  ============  ============
placement      -1.943 ns (15)  not noted       -0.586 ns     not reported
clock tree     -0.618 ns (3)   not noted       not noted     not noted
global route   -0.017 ns (1)   -0.138 ns (2)   +0.138 ns     +0.094 ns
=============  ==============  ==============  ============  ============

Against run 009, global route goes from -0.183 to -0.017 ns at 6.734 ns and
from -0.304 to -0.138 ns at 6.4646 ns. Seven gcell edges stay over capacity,
at the bank pins in the column gaps. Synthesis gave 252,358 cells and 37,348
registers; the die at 62% is 10.70 mm2. The scan check passes (vclk chains
of 2,472 or 2,473 flops, the pclk chain of 262), and every SRAM clock
arrives ahead of its read flops. Sign-off's mutants check on this commit
catches 27 of 30 and 17 of 20.

Failing paths
-------------

After global route the one failing endpoint at 6.734 ns is a recovery
check::

    Startpoint: u_vrst_sync.sync_q2
    Endpoint:   g_lane1[1].cg_en_q  (recovery check)

The gate-enable flops are reset by the block's own synchronised reset, and
they sit beside their gates, far from the synchroniser. At placement the
worst path is ``u_tbuf_wr.fill_tile_q`` into the pass-1 banks' address pins
through 13 to 15 cells (-1.943 ns), which repair shortens after the tree; the
next RTL change drives those pins from flops, as the pass-2 tile buffer's
already are.
