011: the first detailed route
=============================

Commit 016fa2c through ``make route``, on a machine that was later lost, so
the logs of this run are gone and the figures below are those noted while
it ran. The pass-1 bank pins are driven from flops, the entry-queue select
is one-hot and the half-gate enables are short. This is the first run that
went through detailed routing.

=============  ==============  ==============  ============  ============
stage          setup 6.734     setup 6.4646    hold, slow    hold, fast
=============  ==============  ==============  ============  ============
placement      -0.677 ns (17)  not noted       not noted     not noted
clock tree     +0.463 ns       +0.193 ns       not noted     not noted
global route   +0.468 ns       +0.198 ns       +0.175 ns     +0.081 ns
=============  ==============  ==============  ============  ============

Synthesis gave 253,201 cells and 37,903 registers; the die is 10.76 mm2
(4149.12 by 2593.08 um). Three gcell edges stayed over capacity after global
route. Detailed routing took 78 s of a 111 s stage and ended with no router
violation and no antenna violation, 15.7 m of signal wire and 2.19 million
vias, with 981,520 fill cells. The scan check passed (vclk chains of 2,509
or 2,510 flops, the pclk chain of 262), and every SRAM clock arrived ahead
of its read flops. Stage times were 39 s for synthesis, 11 s floorplan, 63 s
placement, 11 s stitching, 307 s clock tree, 142 s global route and 111 s
detailed route.

The placement's worst paths ended at the position FIFO's read address, at
the accumulator's ``d_k`` behind the read select, and at slices of the
pass-2 position port. Commit 5c0e308 takes the FIFO's read decision and next
address from flops and prefetches the engine's head entry for the first two.

``runs/011-route.png`` is the routed layout, drawn from the routed DEF by
``flow/picture.tcl``. No timing was taken on extracted parasitics, no GDS
was written and no sign-off check ran on the routed database.
