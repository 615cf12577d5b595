036: global route with Metal2 held back by region, not as a layer (trials)
==========================================================================

Run 026's layout leaves two gcell edges one track over the adjusted capacity
after global route (``signoff/pending``, row ``groute_overflow``). The clean
checkout of run 035 rebuilt it at commit c3dc545 with the same figures:
``Max V 1``, two edges, at x 2282.4 to 2289.6 um and 2311.2 to 2318.4 um,
y 1562.4 to 1569.6 um (capacity 21 and 16, usage 22 and 17).

What the edges are
------------------

Read bank 6 (``u_tbuf_rd.g_bank[6]``) stands at x 1685.76 um, y 1452.36 um,
596.48 um wide and 118.78 um high in FS, so its east side is at x 2282.24 um
and its top at y 1571.14 um; its halo reaches x 2302.24 um. The first edge's
gcell lies wholly in that east halo, beside the SRAM's side and below its
top; the second lies in the gap beyond the halo. Every signal pin of both
SRAMs lies on one long edge (the 532 and 744 signal pins of the kit's LEF
views all lie within 0.26 um of the edge at y = 0), and no standard cell
stands in a halo. The flow holds back 30% of Metal2 everywhere for access to
cell pins; in the halo strips beside an SRAM's two sides there are no pins to
reach.

Trials
------

The trial moved the three copies of the global-route settings (global route,
the routed repair and the ECO rounds) into one file and held Metal2 back by
region: 0.1, as on Metal4 and Metal5, in the 40 side-halo strips cut inwards
to whole gcells, and 0.3 in the rest of the die, cut into columns at every
strip edge. It was judged at global route, in a separate work tree with the
clean checkout's stages up to the clock tree, and not taken.

======  ===========================================  ================  ======================
trial   Metal2 adjustment                            Metal2 capacity   edges over (tracks)
                                                     after adjustment
======  ===========================================  ================  ======================
base    0.3 as a layer (run 026's flow)              926,667           2 (2)
R1      0.1 as a layer, a further 0.222 by region    803,987           52 (140) after global
        outside the strips                                             route
R2      by region only: 0.1 in the strips, 0.3 in    826,860           75 (124) after global
        73 regions elsewhere                                           route, 84 (125) after
                                                                       the repair
======  ===========================================  ================  ======================

Both lost a tenth of Metal2's capacity over the die instead of adding some
in the strips. Four probes read the router's capacity table at the start of
global route, with every adjustment at 0.3 (1,375,535 tracks before any
adjustment):

===========================================================  ================
Metal2 at 0.3 as                                             capacity
===========================================================  ================
a layer                                                      926,667
one region over the whole die                                920,554
two regions, the die cut in two columns                      917,182
two regions, the die cut in two rows                         915,088
the 113 regions of trial R2, drawn 0.01 um inside their      830,132
gcells
the same, drawn 3.5 um inside their gcells                   912,565
===========================================================  ================

So in this router a region also lowers gcells past its own edges, and a set
of regions that tiles the die lowers their borders twice, however far inside
the gcells the regions are drawn; a region over the whole die also gives
0.7% less than the layer adjustment. Capacity in the strips cannot be raised
above the layer's figure, since a region only lowers it. The trial is not
taken; the row ``groute_overflow`` stays, with this attempt added.

The trials ran beside run 035's stepping-1 sign-off run, from 17:36 to
17:47: two global routes at eight threads and eight probes of about 20 s,
four at a time.
