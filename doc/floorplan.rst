RSMP floorplan
==============

The block is a rectangle of 1.6:1 with its long side east-west. Pass 1 lives
in the west half and pass 2 in the east half, each as a mirror of the other.
The tile-buffer SRAMs form a band along the north edge, the position-FIFO
SRAMs a row along the south edge, and the lanes fill the space between them,
one vertical strip per lane. The sequencer, the registers and the clock root
sit in a narrow column down the middle, and the APB, clock and test pins enter
on the south edge between the two passes. Data enters on the west edge, goes
to the frame store on the north edge, comes back on the north edge and leaves
on the east edge, so no bus crosses the block more than once.

The block is built with two lanes in each pass. The scripts also place three
and four, and the text notes where those differ. They find every SRAM by its
master and then by its instance name, and compute every position from the die
size and the settings in ``flow/settings.tcl``. Nothing is placed by a list of
coordinates.

.. code-block:: text

      north:  fs_wr (west half)                        fs_rd (east half)
     +-----------------------------------------------------------------------+
     | wr h0 b0 MX   wr h1 b0 MX    |        |    rd h1 b0 MX   rd h0 b0 MX  |
     | wr h0 b1 R0   wr h1 b1 R0    |        |    rd h1 b1 R0   rd h0 b1 R0  |
     |        pair channel          |  seq   |        pair channel           |
     | wr h0 b2 MX   wr h1 b2 MX    |  apb   |    rd h1 b2 MX   rd h0 b2 MX  |
     | wr h0 b3 R0   wr h1 b3 R0    |        |    rd h1 b3 R0   rd h0 b3 R0  |
     |------------------------------|        |-------------------------------|
     |               |              |        |               |               |
     |   lane 1.0    |   lane 1.1   |        |   lane 2.1    |   lane 2.0    |
     |               |              |        |               |               |
     |------------------------------| clock  |-------------------------------|
     | fifo 1.0 MX   fifo 1.1 MX    |  root  |    fifo 2.1 MX   fifo 2.0 MX  |
     +-----------------------------------------------------------------------+
      south:           apb, irq, clocks, resets, scan, test
                               (between the passes)

   west: vin, pos1, pos2                                          east: vout

SRAMs
-----

=======================================  =====  ===============  ==========  ===========
SRAM                                     count  size (um)        area (um2)  in all (um2)
=======================================  =====  ===============  ==========  ===========
RM_IHPSG13_1P_256x48_c2_bm_bist (bank)   16     596.48 x 118.78  70,850      1,133,598
RM_IHPSG13_2P_256x32_c2_bm_bist (FIFO)   4      702.83 x 136.97  96,267      385,067
total                                    20                                  1,518,665
=======================================  =====  ===============  ==========  ===========

Every signal pin of both SRAMs lies on the south edge of the macro on Metal2,
so an SRAM in R0 faces south and one in MX faces north. Only
these two orientations are used. The origins are on the placement grid of
0.48 um by 0.42 um, which is also on the manufacturing grid of 0.005 um.

The banks stand in two back-to-back row pairs. From the north edge, row 0 is
in MX and faces the north channel, row 1 in R0 and row 2 in MX face each other
across the pair channel, and row 3 in R0 faces the lanes. A bank's row is its
index within its half, and its column is its half, with half 0 on the outside.
Pass 1 writes tile row r to bank row r mod 4. At two lanes lane j takes tile
rows j, j + 2 and so on, so its 48-bit output bus runs north to rows j and
j + 2 of both columns (at four lanes, to row j alone). The two backs of a pair
are 4 um apart. Their halos overlap there, so no cell can sit between them.

At two lanes the four FIFOs stand in one row on the core's south edge, each in
MX so that its pins face the lane above it. Lane j of a pass has its FIFO in
column j, counted from the outer edge. No register of a FIFO needs the south
side, so the row has no channel under it. It stands on the core's south
edge, 4 um above the core margin because the first cell row starts up to a
row height above the margin, and its halo is cut at the core edge. A channel
under the FIFOs only drew lane logic, which then climbed back to the lanes
through the gaps between the FIFOs and overflowed them at global route
(run 020). At three
and four lanes the FIFOs stand in one back-to-back pair per column instead.
The upper row is in MX and faces the lanes, the lower row is in R0 and faces a
south channel, where its write and prefetch registers sit. Lane j then has its
FIFO in column j div 2, upper row for even j.

Channels and gaps
~~~~~~~~~~~~~~~~~

Each channel must hold the interface registers of the SRAMs that face it. A
bank needs about 108 flops (48 read data, 48 write data, 8 address and a few
controls) of 63.5 um2 after the scan swap, and about as much again in muxes,
so roughly 14,000 um2. The pair channel holds two banks of each column, and
at 62% over the 596 um of a column that takes 76 um of rows, plus two halos of
20 um, which gives 120 um (the architecture asks for at least 80). The north channel
holds one bank per column and a share of the 216 flops of the frame-store
write slice, about 24,000 um2, which takes 65 um of rows plus one halo. We
give it 100 um (at least 60) so that the slice and its pins have room.

The gaps between bank columns carry the write buses of rows 0 to 2 and the
read buses of rows 1 to 3 north to the frame-store slice, about 450 wires in
each half, and the 100 um gap at the outer edge takes the rest of the outer
column's wires. A gap of 240 um offers 500 vertical tracks on each of Metal2
and Metal4, so the buses take less than half of it. The width is set by the
corners where a gap meets a channel. At 160 um the junction of the east gap
with the channel under the bank band was one track short on four gcell edges
(run 017 at four lanes, and run 020). At 200 um the read tile buffer's 384
word wires to its banks still left six edges one track short where the east
gap meets the pair channel (run 021). At 240 um global route ends with no edge
over capacity (run 022).

===============  ===========  ====================================================
space            size (um)    holds
===============  ===========  ====================================================
core margin      10           nothing (die edge to rows)
north channel    100          row 0 bank registers, ``fs_wr`` and ``fs_rd`` slices
bank back gap    4            nothing
pair channel     120          row 1 and row 2 bank registers
outer edge gap   100          row 0 to 2 buses of the outer column
bank column gap  240          buses of both columns
FIFO base        4            nothing (core margin to the FIFO row)
FIFO outer gap   40           FIFO write data from the west pins
FIFO column gap  60           little at two lanes, lower-row FIFO buses at three
                              and four
south channel    60           lower-row FIFO registers, at three and four lanes
                              only
middle column    100 or more  sequencer, APB, clock root, south pins
halo             20           nothing, round every SRAM
===============  ===========  ====================================================

On the fixed outline the middle column is 183 um wide between the inner bank
columns and 237 um between the inner FIFOs.

Size
----

The die is sized so that the cells fill 62% of the free area, which is the
core less the union of all SRAMs grown by their halos. Until RTL freeze the
floorplan sized it from the synthesised netlist. We take the cell area of the
netlist, grow each flop from 49.0 to 63.5 um2 for the scan swap, and add 7.5%
for the clock tree and repair. That share is what run 015 routed over its
synthesis (4,827,124 um2 of cells from 3,940,127 um2 with 38,451 flops, 7.3%
over the scan swap), where the 15% used before had overestimated it. Since the
freeze the outline is fixed in ``flow/settings.tcl`` (``die_outline``), and the
floorplan only reports its estimate beside it.

The halo-grown SRAM blocks do not overlap, and every SRAM keeps its distance
from the core edge nearest to it, so the area they keep out of the core does
not change with the die:

=================================  ==============================  ===============
block                              size (um)                       area (um2)
=================================  ==============================  ===============
bank row pair, with halos          636.48 x 281.56 (8 of them)     1,433,658
FIFO, with its halo in the core    742.83 x 160.97 (4 of them)     478,293
kept out                                                           1,911,952
=================================  ==============================  ===============

A FIFO stands 4 um above the core margin, so with its halo it keeps
4 + 136.97 + 20 = 160.97 um of the core's height.

The outline comes from the cells of the first routed two-lane layout (run 020,
layout B), 2,889,501 um2 after scan, tree and repair, with fill and decap cells
left out. At 62% they need 2,889,501 / 0.62 = 4,660,485 um2 of free area, and
with the 1,911,952 um2 kept out a core of 6,572,437 um2. With the margin of
10 um, (1.6 h - 20) (h - 20) = 6,572,437 gives h = 2043.02 um and
w = 3268.83 um, which the floorplan rounds, in steps of 0.96 and 0.84 um, to
3268.80 x 2042.88 um (6.678 mm2, 1.600:1). Its core of 3248.80 x 2022.88 um is
6,571,933 um2 and its free area 4,659,981 um2. Run 020's cells fill 62.0% of
it, and run 022's routed cells (2,884,065 um2) fill 61.9%.

The arrangement also sets the smallest die. At two lanes the bank band is the
wider: each half needs 100 + 2 x 596.48 + 240 = 1532.96 um across the banks,
against 40 + 2 x 702.83 + 60 = 1505.66 um across the FIFO row. With the middle
column and the margins the die is at least 3185.92 um wide, and 1991.20 um
high at 1.6:1. That die has a core of 6.24 mm2 and a free area of 4.33 mm2,
which holds 2.68 mm2 of cells at 62%. The routed two-lane cells (2.89 mm2) do
not fit it, so the cell area, not the SRAMs, sets the die. The largest die
under 7 mm2 at 1.6:1 is 3346 x 2091 um. Its core of 6.89 mm2 leaves
6.89 - 1.91 = 4.98 mm2 free, which holds at most 0.62 x 4.98 = 3.09 mm2 of
cells (``make outline`` reports 3,088,103 um2, with the SRAMs at their places
on the placement grid). Run 022's routed cells are 0.93 of that.

For example, run 022's netlist of 2,335,129 um2 of cells with 23,963 flops
grows to (2,335,129 + 23,963 x 14.5) x 1.075 = 2,883,787 um2, which at 62%
needs a free area of 4,651,269 um2 and a core of 6,563,221 um2, so a die of
about 3266.9 x 2041.2 um. On the fixed outline the same grown area plans
2,883,787 / 4,659,981 = 61.9%. The sizes of each build are written to
``reports/floorplan.txt`` in the floorplan stage's folder, and those of each
run that decided something stand in the runs table.

Lanes
-----

Each lane has a region, a vertical strip between the FIFO row and the bank
band, each with its halo and the 40 um channel of the SRAM row that faces the
lanes. Each half, from the core margin to 50 um short of the middle, is split
into one strip per lane. Lane 0 of each pass is at the outer edge, so lane j
sits above its own FIFO and below bank column j. On the fixed outline a half
is 1634.40 - 50 - 10 = 1574.40 um wide, so each of its two strips is 787.20 um
wide. Above the die's south edge a strip runs from
10 + 4 + 136.97 + 20 + 40 = 210.97 um (margin, FIFO base, FIFO, halo and
channel) to 2042.88 - 10 - 100 - 4 x 118.78 - 2 x 4 - 120 - 20 - 40 =
1269.76 um (margin, north channel, banks, back gaps, pair channel, halo and
channel), so it is 1058.79 um high.

Each SRAM also has a region, 40 um deep along its pin edge just outside its
halo, for its own interface cells: every cell on a net with a signal pin of
exactly one SRAM, unless it belongs to a lane. This is the channel of the
SRAM, and it keeps the read flops beside the macro, which the read budget at
6.4646 ns needs (run 004).

All these regions act as fences, and cells that join no group, such as the buffers
of the reset and scan-enable trees, are kept out of them. With the strips
filling the lane band, such a tree would run from strip to strip through the
gaps (run 001 lost 30 ns that way). So the regions shape only the first,
wire-length placement, and the timing-driven placement goes on from there
without them. The lanes stay compact, because that placement moves cells only
as far as timing asks.

Reset and scan-enable trees
---------------------------

``scan_en`` reaches every scan flop and clock gate, 23,985 pins at two lanes
(run 022), and the reset nets behind the synchronisers' test bypass reach up
to 1,084 reset pins each. Left to the timing-driven placement's repair, these
became chains: at four lanes, 52 buffers deep on ``scan_en`` and 27 on the
write banks' reset in run 015, which led the placed slack at -1.900 and
-0.457 ns. ``flow/fanout_trees.tcl`` now builds their
trees from the first placement's spread, before the timing-driven placement.
Every net of more than 64 loads, at least 95% of them ``RESET_B`` or ``SCE``
pins and not driven by a tie cell, is split by recursive bisection into
clusters of at most 8 pins, each cluster driven by a buffer at its centre,
and the buffers are clustered in the same way, level by level, until the
driver has at most 8 loads. Every pin therefore sees the same number of
buffers, and the fanout limit of 8 holds at each level. Buffers are
``sg13g2_buf_4`` at the two lowest levels, ``buf_8`` at the third and
``buf_16`` above. The timing-driven placement then moves them with the pins
they drive. In run 022 the 12 nets get 4,228 buffers: ``scan_en`` 3,427 in 4
levels, the reset nets 16 to 156 in 2 or 3 levels. At four lanes (run 017) 16
nets got 6,599.

After placement, ``repair_design`` runs twice, once after legalisation as
well, since legalisation moves cells off the places that repair priced, and
``repair_timing`` repairs setup with ideal clocks and no margin, keeping the
logic's form. Without it, gates left at their smallest size on long wires led
the placed slack (-1.107 ns on a port slice's ``a22oi_1`` driving 0.11 pF).

Synthesis names most gates by number, so a lane's cells are found in two
steps. Every named cell carries its module in its name
(``g_lane1[1].u_lane...`` for a lane, ``u_tbuf_rd...`` for the pass-2 tile
buffer). Each numbered gate then takes the module of its neighbours when every
neighbour that has a module agrees, and this repeats until nothing changes. A
gate between two modules joins none, and cells named at the top, such as the
clock gates that synthesis adds, take no side. Only the lanes become regions.
The FIFO's own cells (``u_posfifo``) stay free to sit by their SRAM. Each cell
keeps its module as a property of the database, so that the timing reports can
file the gates of a failing path under their modules.

Pins
----

==================================================  =============  =========
ports                                               side           layer
==================================================  =============  =========
``vin_*``, ``pos1_*``, ``pos2_*``                   west           Metal3
``fs_wr_*``                                         north, west    Metal4
``fs_rd_*``                                         north, east    Metal4
``vout_*``                                          east           Metal3
``apb_*``, ``irq``, clocks, resets, ``test_mode``,  south, middle  Metal4
``scan_*``
==================================================  =============  =========

At two lanes the west edge carries 242 pins, which need about 203 um at two
tracks (0.84 um) apiece, so the placer can keep them beside the lanes. The
pins are placed a first time at the floorplan and again after a first
wire-length placement, within the same sides. On the west and east edges
they keep to the span between the SRAM rows, from the halo above the FIFO
row to the halo below the bank row (170.8 to 1309.7 um on the fixed outline).
A pin beside an SRAM that stands near the edge routes through the narrow gap
between them, and in run 013 those gaps overflowed at global route.

The south pins keep to the span between the SRAMs that stand near the south
edge on either side of the middle, less their halos, and never more than
500 um from the middle. At two lanes the FIFO row leaves no channel along the
south edge, and the span is the gap between the passes' inner FIFOs, 1535.5 to
1733.0 um. Its 120 pins need about 115 um there at two tracks (0.96 um)
apiece.

The port slices (``g_vin``, ``g_pos1``, ``g_pos2`` and ``g_vout``) are held
to a strip along their pins' edge, 200 um deep, during the timing-driven
placement, and released afterwards. Without the strips the placer pulled a
slice toward the lane that reads it, and the pin's path to the slice's flop
crossed hundreds of microns through unsized gates (run 012: -1.645 ns at
placement from ``pos1_valid[2]``). Other cells may share the strips.

Power grid
----------

==========  ==========  ==========  ===========  =========================
layer       direction   width (um)  pitch (um)   purpose
==========  ==========  ==========  ===========  =========================
Metal1      horizontal  0.44        row          cell rails
Metal5      horizontal  2.0         30           over the SRAMs only
TopMetal1   vertical    2.2         75.6         core grid
TopMetal2   horizontal  2.2         75.6         block supply pins
==========  ==========  ==========  ===========  =========================

The stock grid does not reach an SRAM. Its supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) are upright Metal4 stripes over the full height of
the macro, so a macro grid lays Metal5 stripes across them, with vias to the
Metal4 pins below and to TopMetal1 above. ``VDD!`` and ``VDDARRAY!`` both join
``VDD``. The TopMetal2 straps run to the die edge, where the chip's grid
joins them, and are the block's supply pins. Signals stay on Metal1 to Metal5,
with Metal5 shared with the SRAM stripes.

Clocks
------

``vclk`` and ``pclk`` enter on the south edge between the passes, so the clock
root lies at the foot of the middle column, at about the same distance from
both halves. The root gates sit one level below the root. There are
2 LANES + 5 of them, nine at two lanes: one for each lane of each pass (4),
one for each half of each tile buffer (4, which also clock that half's banks)
and one for the sequencer's frame logic. Each gate is enabled by a flop
(``cg_en_q``) beside it. The trees themselves are built after placement.

Clock trees
~~~~~~~~~~~

The trees are built after scan stitching (``flow/cts.tcl``). Before the tree,
each root gate moves to the centre of the registers it clocks, and its enable
flop goes beside it. Placement leaves a gate where its enable logic pulls it,
up to 1.3 mm from its registers in run 021, and the gated branch then carries
that distance. There the vclk tree read 2.31 ns of mean insertion delay and
0.70 ns of skew at the tree stage, against 2.16 ns and 0.12 ns before repair
in a trial with the gates at their registers' centres. Gate and flop are then
held (FIRM) while the tree is built, because the tree builder moves a free
gate toward its sinks (1.4 mm in run 017) and leaves the flop behind. Held beside its gate, the flop is an
ordinary sink of the ungated tree and takes a leaf next to the gate. A flop
that the tree leaves elsewhere is moved beside its gate onto the nearest
ungated leaf with room under the fanout limit, that is a net reached from the
root through buffers and an even number of inverters that clocks only
registers.

The enable flop is not clocked from the net that clocks its gate. That net is
the earliest of the tree, and a flop on it can sit far from its driver. In
the sign-off of run 019 such a flop read 325 ps of clock slew against the
limit of 150 ps, and in shift mode, where the reset ports make it a port
register, it came 1.48 ns ahead of the port registers' mean against a window
of 1.2 ns. A leaf comes at about the sinks' mean, later than the gate's edge,
so the enable still reaches the gate a cycle later with most of the period to
spare, and changes only after the gate's latch has closed.

IHP's Liberty limits every net to a fanout of 8, clock nets included, so the
tree builder gets a cluster size of 8 and a bound of 0.3 ns on skew. It gets
no distance between buffers. At 150 um the vclk tree grew 57 levels deep, with
5.9 ns of latency (run 007), and without it the vclk tree is 9 to 14 levels
deep at two lanes (run 022). ``pclk`` gets its own tree of 5 levels for its
258 flops.

The tree builder balances an SRAM clock pin with the flops beside it, while
a read needs the SRAM clocked no later than the flops that take its read data.
Each SRAM clock pin (``A_CLK``, and ``B_CLK`` on the FIFOs) therefore moves up
its branch by three buffers where it can, onto a net with room under the fanout
limit and of the same polarity, since the tree also uses inverters. It never
moves onto a net that a clock gate drives (in run 015 two banks hung on a root
gate's own output read 1.35 ns of clock slew). An early SRAM clock also helps
hold at the SRAM inputs. Setup on the address and write data, which have about
5 ns to spare, pays for it.

After the tree, the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean register clock arrival, and
timing is repaired with 0.35 ns of setup margin and 0.1 ns of hold margin at
both corners. The setup margin is what stepping 2 takes from every path
(0.269 ns) plus some room for routing. The hold margin is what IHP's SRAM
inputs needed at the fast corner.

Every stage from the tree on writes these reports into its ``reports``
folder:

=======================  =================================================================
report                   content
=======================  =================================================================
``summary_PERIOD.rpt``   setup at the slow corner, hold at the slow and fast corners
``clock_arrival.rpt``    register clock arrival by clock and corner: earliest, latest,
                         mean, 1% and 99% points
``sram_clock.rpt``       each SRAM's clock arrival against the earliest and latest clock
                         of its read flops, at both corners, with SRAMs that are late
                         marked ``LATE``
``root_gates.rpt``       each root gate and its enable flop: their distance, the clock
                         arrival at both corners and the worst clock slew of each, and
                         the net that clocks the flop
=======================  =================================================================

Clock arrivals are taken midway between the early and late arrival, as
sign-off takes them. The enable flops and the SRAM clocks are left out of the
register spread, since they are early on purpose. The read flops of an SRAM
are the flops whose D pin its read data reaches through buffers and
inverters alone.

The routed trees of run 022 (``clock_arrival.rpt`` of ``8_fix``, in ns):

======  ======  ======  ========  ======  ======  ======  ===========
clock   corner  sinks   earliest  latest  mean    skew    1% to 99%
======  ======  ======  ========  ======  ======  ======  ===========
vclk    slow    23,696  1.931     2.305   2.052   0.374   1.980-2.263
vclk    fast    23,696  0.849     1.006   0.901   0.157   0.864-0.969
pclk    slow    258     0.975     1.034   1.007   0.060   0.975-1.034
pclk    fast    258     0.421     0.444   0.434   0.023   0.421-0.444
======  ======  ======  ========  ======  ======  ======  ===========

Every enable flop there sits on an ungated leaf beside its gate, 7.6 to
25.0 um away, with at most 0.084 ns of clock slew. The flops' clocks arrive
at 1.938 to 2.050 ns at the slow corner, within the sinks' spread, and the
gates' at 0.872 to 1.261 ns. Every SRAM clock arrives ahead of its read flops
at both corners.

Scan chains
-----------

Every flop is swapped for its scan twin ``sg13g2_sdfrbpq_1`` after the
floorplan, with its scan input on its own output until stitching. After
placement, ``flow/stitch.tcl`` finds each flop's clock by following its clock
pin back through clock gates and buffers to ``vclk`` or ``pclk``, and builds
16 chains:

=======  ===========  ==========================================================
chain    clock        flops
=======  ===========  ==========================================================
0 to 14  ``vclk``     vertical bands of equal count, west to east, 1,580 or
                      1,581 flops each at two lanes (run 022)
15       ``pclk``     the whole ``pclk`` domain, 258 flops
=======  ===========  ==========================================================

At two lanes that makes 23,963 scan flops. Within its band a chain runs up the
first of eight strips of equal count, down the next and so on, so it starts
and ends on the south side near the scan pins. In run 007 the median distance
between neighbours in a chain was 17 um. A chain may cross the clock-gate
domains of its own clock, since every gate is open while ``scan_en`` is high,
but no chain mixes ``vclk`` and ``pclk``. A synchroniser's first stage (``sync_q1``) never ends a chain: where it would,
it swaps places with the flop before it.

Each ``scan_in`` pin gets a buffer at the pin. The RTL drives ``scan_out`` low
through a buffer from a tie cell, and the stitch moves that buffer's input
onto the chain's last flop and removes the tie cell once nothing else uses
it. ``scan_en`` already has its buffer tree from placement (see above).

``make check-scan`` traces the chains in the stitched netlist
(``scripts/check_scan.py``) and fails unless there are exactly 16 chains from
``scan_in[k]`` to ``scan_out[k]``, the vclk chains are within 10% of each
other, chain 15 holds every ``pclk`` flop and no other, no chain ends on a
``sync_q1`` and every scan flop lies in exactly one chain. It also fails when
the test enable (``SCE``) of a scan flop or a clock gate does not come from
``scan_en`` through buffers and pairs of inverters. ``make check-scan-test``
feeds it five broken netlists (a chain cut in the middle, a ``pclk`` flop in
a ``vclk`` chain, a chain that ends on a ``sync_q1``, half of chain 1 moved
onto chain 0, and a clock gate's test enable on a tie cell) and passes only
if each is refused.

``make scan-shift`` simulates the routed netlist in four states with
``test_mode`` and ``scan_en`` high and both resets inactive
(``scripts/scan_shift.py`` with ``tb/scan/rsmp_scan_tb.sv``). Every chain
shifts a pattern of repeated 0011 with an inverted bit at gaps that differ
from chain to chain, and each chain must give X until exactly its length
and then every bit as it went in. ``make scan-shift-test`` runs a copy with
two faults (two neighbours in chain 7 with their scan inputs swapped, and
chain 11 cut) and passes only if exactly those chains fail.

Besides the root gates, whose test enables the RTL ties to ``scan_en``, there
are leaf clock gates of two kinds. Synthesis adds gates on register enables,
and the output slices (``rsmp_out_slice``) gate their head and each queue slot
in the RTL, so that a stalled or empty slice takes no clock edge. Both come
with their test enable tied low, and the scan swap joins the test enable of
every ``sg13g2_slgcp`` gate to ``scan_en``, since otherwise their registers
get no clock in shift (run 012). ``make check-scan`` counted 22 clock gates
in run 022, the nine root gates and 13 from synthesis. That layout was built
before the output slices had gates of their own.

Checks
------

``make check-floorplan`` reads the placed DEF with the LEFs and the settings
in ``flow/settings.tcl`` and fails on any of these:

=====================  ===============================================================
target                 rule
=====================  ===============================================================
outline                aspect 1.6 +- 0.02, long side east-west, die under 7 mm2
utilisation            cell area over the free area within 0.62 +- 0.03 once the tree
                       is built, and from 0.547 (0.62 / 1.075 - 0.03) to 0.65 before it
halos                  no standard cell within 20 um of an SRAM
SRAMs                  placed in R0 or MX, on the 0.005 um grid
pins                   every port on its side (and half, for the frame store), on
                       Metal3 or Metal4
layers                 signal wiring on Metal1 to Metal5, and the settings agree
=====================  ===============================================================

``make check-floorplan-test`` feeds the check broken inputs made from the
placed DEF and the settings (a video-in pin moved to the east edge, an SRAM
turned to R90, a halo setting of 10 um, signals allowed on TopMetal1, a cell
whose master no LEF sizes) and a small hand-made layout, once as drawn, whose
cell and free areas must equal figures worked out by hand, and once at 0.2%
utilisation. It passes only if each broken input is refused.
