032: global-route trials at the read column corner, and the frozen check again
==============================================================================

Run 026's layout, which signed off in run 028, leaves two gcell edges one
track over the adjusted capacity after global route. Both sit on Metal2 just
east of the inner read column, at the top of bank 6 where the column meets
the pair channel (x 2282 to 2318 um, y 1562 um). The router's report lists
the nets through them: 17 of the 22 on the first edge and 7 of the 17 on the
second are outputs of the read tile buffer's lane buffers
(``u_tbuf_rd.g_buffer[*].u_buffer.out_data``), and two more on the second
are next-state nets of their head registers. Lane buffer 1 sits in the
pair channel over the inner column (its output registers from x 1758 to
2355 um, half of them west of 2095 um) and drives pass-2 lane 1, whose region
lies under the inner column. Its outputs take the shortest way down, round
the column's corner into the east gap, and bunch along the gap's west side.
Lane buffer 0 already sits in the gap (outputs around x 2394 um).

Each trial below started from run 026's committed flow at 08aa680 in a
separate work tree, rebuilt from the first stage that it changed, and was
judged at global route. None was taken.

=====  ==================================================  ================  ===================================================
trial  change                                              edges over        where
=====  ==================================================  ================  ===================================================
base   run 026                                             2 (2 tracks)      Metal2, x 2282 to 2318 um, y 1562 um
A      lane-buffer outputs held to Metal3 to Metal5        2 (2 tracks)      Metal5, x 2275 um, y 1613 to 1627 um
       (``set_net_routing -layers``), from global route
B      routability-driven timing placement                 1 (1 track)       Metal2, x 2282 um, y 1562 um
       (``global_placement -routability_driven``)
A+B    both                                                1 (1 track)       Metal2, x 2304 um, y 1562 um
E      both lane buffers fenced into the east gap          285 (601 tracks)  over the whole gap, tightest at x 2246 um, y 1570 um
       between the read columns, through placement
=====  ==================================================  ================  ===================================================

Trial A moved the overflow rather than removing it. With Metal2 closed to
the 412 output nets, their way down the gap went to Metal4, and the
horizontal run from the pair channel to the gap went to Metal3 and Metal5,
where two edges beside the column's corner ended over instead. Metal5 also
carries the power grid's horizontal straps there.

Trial B let placement read the global routes and swell cells where they were
crowded. Its routing estimates found the top 1% of gcells at 1.058 and then
0.988 of the target, so it had little to swell, and the corner kept one edge
one track over. Its final HPWL was 7.34 m against 7.30 m.

Trial A+B kept one edge, five gcells further east. Setup at global route, in
the repair's own view at 6.734 ns, was +0.391 ns before repair and +0.493 ns
after it, against +0.387 and +0.519 ns in run 026.

Trial E is the opposite of what was expected. A placement region works as a
fence here, so the 838 named lane-buffer cells took the whole gap and pushed
out every other cell that had used it. Placement HPWL rose from 7.30 m to
7.96 m, global-route wire from 12.19 m to 12.84 m, and 285 edges were over.

Why the corner stays full
-------------------------

The routed wires of run 026 (``8_fix.def``) were counted where they cross
y = 1569.6 um, the edge that overflows, in gcells of 7.2 um (15 tracks on
Metal2 or Metal4). Over the inner read column no wire crosses at all: the
SRAMs' own Metal4 power pins and obstructions close Metal4 above them, and
Metal2 and Metal3 are closed too, so every wire from the pair channel to the
lanes below goes down a column gap. In the east gap the west third, from x
2280 to 2380 um, carries 8 to 13 wires a gcell on Metal2 and 11 to 15 on
Metal4, while the middle of the gap carries 1 to 7 and 5 to 12. The middle
gap, 103 um wide at the other end of the column, carries up to 14 on each,
and the global router names it the tightest area of the die (115% of what
detailed routing can fill). Lane buffer 1 sits above the inner column and its
lane mostly below it, so its outputs take the east gap's near side, and the only ways round
the column are full near it. The trials above change where the cells stand
or which layers the bus takes, and none changes that.

Together with the attempts of runs 021 to 026 (column gaps of 200, 240 and
280 um, lane buffers held under the bank band, and a soft placement blockage
at the gap's mouth), every change so far has left the corner at one edge or
more, or moved the crowding elsewhere. The best of them, trial B, saves one
track and would need a new layout and both whole sign-off runs again, so run
026's layout stays. The row ``groute_overflow`` in ``signoff/pending`` keeps
the figure, the cause and these attempts. Detailed routing of run 026 ends
with no violation, and sign-off run 028 passed its routing and DRC checks.

The frozen check of stepping 2
------------------------------

``signoff run signoff/rsmp_s2.toml --only frozen,goals --out
build/signoff/retry_tool`` (signoff 1.6d, the version of runs 029 to 031) on
ECO round 1's layout, 75 s:

::

    OPEN  frozen       0 of 1 items passed, 75 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        0 of 3 items passed, 0 s
            error eco_changed_pct: this run measured no figure cells_resized; it has none [open: tool: ...]

The check still refuses to compare a layout with an identical start, so both
``tool:`` rows stay. The other two goals had no figures in this run because
``--only`` left out the bench and size checks that measure them; run 030
shows them passing.
