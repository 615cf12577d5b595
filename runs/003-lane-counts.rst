003: synthesis at two, three and four lanes
===========================================

``make counts`` synthesised the RTL with ``RSMP_LANES`` at 2, 3 and 4, at the
slow corner and a vclk period of 6.734 ns, first at commit b06c937 (with
``rsmp_accum``, ``rsmp_front`` and ``rsmp_lane`` not yet committed) and again
at commit b53fc48. Logic cells are all standard cells but buffers and tie
cells. Areas are of standard cells only, without the 1.90 mm2 of SRAMs,
before the scan swap.

=====  ===========  ===========  ======  ===============  ====================  =======
lanes  all cells    logic cells  flops   cell area (mm2)  without buffers and   runtime
                                                          ties (mm2)
=====  ===========  ===========  ======  ===============  ====================  =======
b06c937
---------------------------------------------------------------------------------------
2      167,701      155,390      26,362  2.618            2.503                 46 s
3      237,052      220,700      35,624  3.631            3.478                 68 s
4      298,710      280,231      44,018  4.546            4.374                 61 s
b53fc48
---------------------------------------------------------------------------------------
2      143,849      134,796      22,225  2.234            2.151                 41 s
3      199,620      187,953      29,426  3.045            2.937                 48 s
4      248,236      226,972      35,776  3.795            3.596                 55 s
=====  ===========  ===========  ======  ===============  ====================  =======

::

    Note: [FLOW-040] 143849 cells, 22225 of them registers, area 3752921.8; the clock of 6.73 ns is missed by 0.07 ns
    Note: [FLOW-040] 199620 cells, 29426 of them registers, area 4756612.1; the clock of 6.73 ns is met with 0.001 ns to spare
    Note: [FLOW-040] 248236 cells, 35776 of them registers, area 5698983.0; the clock of 6.73 ns is missed by 0.28 ns

At b53fc48 a lane pair (one lane of each pass) costs 39,000 to 53,000 logic
cells and 0.75 to 0.81 mm2, against the 25,000 cells that the architecture
plans for a pair (12,500 per lane and pass).

Grown by the scan swap and 15% for the tree and repair, the two-lane build
comes to 2.94 mm2 and the four-lane build to 4.96 mm2, while the largest die
under 7 mm2 holds 2.80 mm2 at 62% (see the floorplan document, Size). So no
lane count fits the area limit yet, though two lanes come within 5% of it.

The synthesis estimate puts the latest path in the divider at every lane
count, from ``u_recip`` stage ``fraction`` to the next stage's ``remainder``,
where each of the first stages does two iterations.
