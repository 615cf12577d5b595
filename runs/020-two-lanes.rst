020: lane counts at the frozen RTL, and the first two-lane layout
=================================================================

Lane counts
-----------

``make counts`` at commit 4efd0de synthesised the frozen RTL (commit 5c0e308's
``rtl/``) with ``RSMP_LANES`` at 2, 3 and 4, at the slow corner and a vclk
period of 6.734 ns. Cells and registers are the synthesis summary's; cell
area is of standard cells only (the SRAMs add 1.519 mm2 at two lanes, 16
tile banks and 4 position FIFOs, and 1.904 mm2 at four); logic cells leave out
buffers and tie cells.

=====  =======  ===========  =========  ===============  ================  ==========  ========
lanes  cells    logic cells  registers  cell area (um2)  with SRAMs (um2)  slack (ns)  time (s)
=====  =======  ===========  =========  ===============  ================  ==========  ========
2      148,425  138,619      23,963     2,334,030        3,852,695         +0.09       23
3      206,544  191,670      31,632     3,199,663        4,910,861         +0.26       32
4      255,463  237,539      38,451     3,938,278        5,842,009         +0.11       36
=====  =======  ===========  =========  ===============  ================  ==========  ========

The slack is synthesis' own estimate of the layout. The specification sets
the lane count to the value, within 2 to 4, whose cell count comes nearest
the planned size of about 105,000 cells: two lanes. At four lanes the routed
block needed a die of 10.33 mm2 (run 017) against the limit of under 7 mm2.

First two-lane layouts
----------------------

``make gds`` took the two-lane netlist to GDS twice on the outline that the
floorplan estimates (3278.40 x 2048.76 um, 6.72 mm2, 62% of the free area for
the synthesised cells grown by the scan swap and 7.5% for the tree and
repair). The whole flow takes under ten minutes at two lanes (synthesis 22 s,
floorplan 5, placement 42, stitching 5, tree 119, global route 88, detailed
route 138, ``8_fix`` 92, GDS 55).

Layout A is commit 4efd0de, whose tree moved each enable flop onto the
nearest ungated leaf after the tree builder had moved its gate. Layout B is
commit 5abdb8c, which holds each gate and its flop in place while the tree is
built. Slack in ns at the slow corner for setup, at the fast corner for hold:

==============  =========  ==========  ==========  ==========
stage           A, 6.734   A, hold     B, 6.734    B, hold
==============  =========  ==========  ==========  ==========
tree            +0.473     +0.080      n/a         n/a
global route    +0.341     +0.093      n/a         n/a
detailed route  +0.331     +0.066      n/a         n/a
``8_fix``       +0.329     +0.134      +0.521      +0.118
``8_fix``, 6.4646  +0.095  +0.134      +0.252      +0.118
==============  =========  ==========  ==========  ==========

Layout B's stage reports before ``8_fix`` were not kept. In layout A the
tree builder still moved the gates (up to 1.4 mm), and the flops, placed
beside the moved gates, found a leaf with room 264 to 474 um away, with up to
0.316 ns of clock slew at the slow corner. In layout B every gate stayed put
and every enable flop became an ordinary sink beside it, 7 to 13 um away, with
at most 0.084 ns of slew, arriving at 1.59 to 1.68 ns at the slow corner
against a sink mean of 1.67 ns (skew 0.36 ns). Every SRAM clock arrived ahead
of its read flops at both corners in both.

Global route left 12 gcell edges one track over capacity in both (14 and 16
before the incremental pass): vertical edges in the 60 um gaps between each
pass's two FIFOs, carrying lane logic that the placer had put in the south
channel under the FIFOs up to the lanes, one at the inner edge of the west
port strip, and at the junction of the east bank column gap with the channel
under the bank band. Detailed routing ended with no violation and no
unrouted net, and no antenna violation.

``make outline`` on layout B counted 173,502 cells of 2,889,496 um2 and one
antenna diode of 5 um2 after scan, tree and repair (fill and decap cells left
out), 2,889,501 um2 in all, at 62.1% of the free area. That cell area fixes the outline: with the FIFO row moved onto the core's
south edge the SRAMs and halos keep 1,911,952 um2 out of the core, and 62% of
the free area at 1.6:1 gives a die of 3268.80 x 2042.88 um (6.678 mm2,
1.600:1), held in ``flow/settings.tcl`` from commit 15e2c39.
