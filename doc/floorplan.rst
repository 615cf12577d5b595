RSMP floorplan
==============

The block is a rectangle of 1.6:1 with its long side east-west. Pass 1 lives
in the west half and pass 2 in the east half, each as a mirror of the other.
The tile-buffer SRAMs form a band along the north edge, the position-FIFO
SRAMs a band along the south edge, and the lanes fill the space between them,
one vertical strip per lane. The sequencer, the registers and the clock root
sit in a narrow column down the middle. Data enters on the west edge, goes to
the frame store on the north edge, comes back on the north edge and leaves on
the east edge, so no bus crosses the block more than once.

The scripts find every SRAM by its master and then by its instance name, and
compute every position from the die size and the settings in
``flow/settings.tcl``. Nothing is placed by a list of coordinates.

.. code-block:: text

      north:  fs_wr (west half)                        fs_rd (east half)
     +-----------------------------------------------------------------------+
     | wr h0 b0 MX   wr h1 b0 MX    |        |    rd h1 b0 MX   rd h0 b0 MX  |
     | wr h0 b1 R0   wr h1 b1 R0    |        |    rd h1 b1 R0   rd h0 b1 R0  |
     |        pair channel          |  seq   |        pair channel          |
     | wr h0 b2 MX   wr h1 b2 MX    |  apb   |    rd h1 b2 MX   rd h0 b2 MX  |
     | wr h0 b3 R0   wr h1 b3 R0    |        |    rd h1 b3 R0   rd h0 b3 R0  |
     |------------------------------|        |------------------------------|
     | lane  | lane  | lane  | lane |        | lane  | lane  | lane  | lane  |
     | 1.0   | 1.1   | 1.2   | 1.3  |        | 2.3   | 2.2   | 2.1   | 2.0   |
     |------------------------------| clock  |------------------------------|
     | fifo 1.0 MX   fifo 1.2 MX    |  root  |    fifo 2.2 MX   fifo 2.0 MX  |
     | fifo 1.1 R0   fifo 1.3 R0    |        |    fifo 2.3 R0   fifo 2.1 R0  |
     +-----------------------------------------------------------------------+
      south:            apb, irq, clocks, resets, test

   west: vin, pos1, pos2                                          east: vout

SRAMs
-----

=======================================  =====  ===============  ==========
SRAM                                     count  size (um)        area (um2)
=======================================  =====  ===============  ==========
RM_IHPSG13_1P_256x48_c2_bm_bist (bank)   16     596.48 x 118.78  70,851
RM_IHPSG13_2P_256x32_c2_bm_bist (FIFO)   8      702.83 x 136.97  96,267
total                                    24                      1,903,747
=======================================  =====  ===============  ==========

Every signal pin of both SRAMs lies on the south edge of the macro on Metal2,
so an SRAM in R0 faces south and one in MX faces north. Only
these two orientations are used. The origins are on the placement grid of
0.48 um by 0.42 um, which is also on the manufacturing grid of 0.005 um.

The banks stand in two back-to-back row pairs. From the north edge, row 0 is
in MX and faces the north channel, row 1 in R0 and row 2 in MX face each other
across the pair channel, and row 3 in R0 faces the lanes. A bank's row is its
index within its half, which is the lane that writes it when four lanes are
enabled, and its column is its half, with half 0 on the outside. So lane j's
48-bit output bus runs north to row j of both columns. The two backs of a pair
are 4 um apart. Their halos overlap there, so no cell can sit between them.

The FIFOs stand in one back-to-back pair per column. The upper row is in MX
and faces the lanes, the lower row is in R0 and faces the south channel, where
its write and prefetch registers sit. Lane j of a pass has its FIFO in column
j div 2, upper row for even j, counted from the outer edge.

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
each half. A gap of 160 um offers 333 vertical tracks on each of Metal2 and
Metal4, so these buses take about two thirds of it, and the 100 um gap at the
outer edge takes the rest of the outer column's wires.

===============  ===========  ====================================================
space            size (um)    holds
===============  ===========  ====================================================
core margin      10           nothing (die edge to rows)
north channel    100          row 0 bank registers, ``fs_wr`` and ``fs_rd`` slices
bank back gap    4            nothing
pair channel     120          row 1 and row 2 bank registers
outer edge gap   100          row 0 to 2 buses of the outer column
bank column gap  160          buses of both columns
FIFO outer gap   40           FIFO write data from the west pins
FIFO column gap  60           lower-row FIFO buses to the lanes
south channel    60           lower-row FIFO registers, south pins
middle column    100 or more  sequencer, APB, clock root
halo             20           nothing, round every SRAM
===============  ===========  ====================================================

Size
----

The die is sized from the trial synthesis, so the outline follows the RTL
until it is frozen. We take the cell area of the netlist, grow each flop from
49.0 to 63.5 um2 for the scan swap, and add 15% for the clock tree and
repair. The free area is the core less the union of all SRAMs grown by their
halos, and the die is made large enough that the grown cell area fills 62% of
it.

The halo-grown SRAM blocks do not overlap, so the area they keep out is fixed
by the arrangement:

==========================  ==============================  ===============
block                       size (um)                       area (um2)
==========================  ==============================  ===============
bank row pair, with halos   636.48 x 281.56 (8 of them)     1,433,654
FIFO row pair, with halos   742.83 x 317.94 (4 of them)     944,702
kept out                                                    2,378,356
==========================  ==============================  ===============

The arrangement also sets the smallest die. Across the FIFO band each half
needs 40 + 2 x 702.83 + 60 = 1505.66 um, so with the middle column and the
margins the die is at least 3131.5 um wide, and 1957.2 um high at 1.6:1. That
die has a core of 6.03 mm2 and a free area of 3.65 mm2, which holds 2.26 mm2
of grown cell area at 62%. The 2.2 mm2 that the architecture estimates
(Nowcasta-RSMP architecture, Floorplan) therefore fits the smallest
die, about 3.13 x 1.96 mm (6.13 mm2). The limit of 7 mm2 (3346 x 2091 um)
holds at most 2.80 mm2 of grown cell area.

For example, a netlist of 1.80 mm2 of cells with 25,000 flops grows to
(1.80 + 25,000 x 14.5e-6) x 1.15 = 2.49 mm2, which at 62% needs a free area of
4.01 mm2 and a core of 6.39 mm2, so a die of about 3223 x 2015 um. The sizes of
each build are written to ``reports/floorplan.txt`` in the floorplan stage's
folder, and those of each run that decided something stand in the runs table.

Lanes
-----

Each lane has a region, a vertical strip between the FIFO band and the bank
band, each with its halo and the 40 um channel of the SRAM row that faces the
lanes. Lane 0 of each pass is at the outer edge, so pass-1 lane j sits above
its FIFO and below bank row j's column pair. At the smallest die a strip is
376 um wide and 776 um high.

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

``scan_en`` reaches all 38,478 scan flops, and the reset nets behind the
synchronisers' test bypass reach up to 1,891 reset pins each. Left to the
timing-driven placement's repair, these became chains: 52 buffers deep on
``scan_en`` and 27 on the write banks' reset in run 015, which led the placed
slack at -1.900 and -0.457 ns. ``flow/fanout_trees.tcl`` now builds their
trees from the first placement's spread, before the timing-driven placement.
Every net of more than 64 loads, at least 95% of them ``RESET_B`` or ``SCE``
pins and not driven by a tie cell, is split by recursive bisection into
clusters of at most 8 pins, each cluster driven by a buffer at its centre,
and the buffers are clustered in the same way, level by level, until the
driver has at most 8 loads. Every pin therefore sees the same number of
buffers, and the fanout limit of 8 holds at each level. Buffers are
``sg13g2_buf_4`` at the two lowest levels, ``buf_8`` at the third and
``buf_16`` above. The timing-driven placement then moves them with the pins
they drive. The 16 nets get 6,599 buffers: ``scan_en`` 5,500 in 5 levels, the
reset nets 21 to 271 in 2 or 3 levels.

After placement, ``repair_design`` runs twice, once after legalisation as
well, since legalisation moves cells off the places that repair priced, and
``repair_timing`` repairs setup with ideal clocks and no margin, keeping the
logic's form. Without it, gates left at their smallest size on long wires led
the placed slack (-1.107 ns on a port slice's ``a22oi_1`` driving 0.11 pF).

Synthesis names most gates by number, so a lane's cells are found in two
steps. Every named cell carries its module in its name
(``g_lane1[2].u_lane...`` for a lane, ``u_tbuf_rd...`` for the pass-2 tile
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
``scan_*``                                          1000 um
==================================================  =============  =========

At four lanes the west edge carries 482 pins, which need about 405 um at two
tracks (0.84 um) apiece, so the placer can keep them beside the lanes. The
pins are placed a first time at the floorplan and again after a first
wire-length placement, within the same sides. On the west and east edges
they keep to the span between the SRAM rows, from the halo above the FIFO
row to the halo below the bank row. A pin beside an SRAM that stands near
the edge routes through the narrow gap between them, and in run 013 those
gaps overflowed at global route.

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

``vclk`` and ``pclk`` enter on the south edge near the middle, so the clock
root lies at the foot of the middle column, at about the same distance from
both halves. The root gates sit one level below the root: one for each lane
of each pass (8), one for each half of each tile buffer (4, which also clock
that half's banks) and one for the sequencer's frame logic. Each lane's gate
is placed at the foot of its strip and each tile-half gate in the gap beside
its column. The trees themselves are built after placement.

Clock trees
~~~~~~~~~~~

The trees are built after scan stitching (``flow/cts.tcl``). IHP's Liberty
limits every net to a fanout of 8, clock nets included, so the tree builder
gets a cluster size of 8 and a bound of 0.3 ns on skew. It gets no distance
between buffers. At 150 um the vclk tree grew 57 levels deep, with 5.9 ns of
latency (run 007), and without it the tree is 12 to 15 levels deep. ``pclk``
gets its own tree of 7 levels for its 262 flops.

Each root gate's enable flop (``cg_en_q``) is first placed beside its gate.
Once the tree stands, its clock pin moves onto the net that clocks the gate,
so the flop launches on the gate's own early edge and reaches the gate one
cycle later with no skew between them. The logic in front of the flop pays
for this with the gate's lead, about 1 ns at the slow corner.

The tree builder balances an SRAM clock pin with the flops beside it, while
a read needs the SRAM clocked no later than the flops that take its read data.
Each SRAM clock pin (``A_CLK``, and ``B_CLK`` on the FIFOs) therefore moves up
its branch by three buffers where it can, onto a net with room under the fanout
limit and of the same polarity, since the tree also uses inverters. An early
SRAM clock also helps hold at the SRAM inputs. Setup on the address and write
data, which have about 5 ns to spare, pays for it.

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
=======================  =================================================================

Clock arrivals are taken midway between the early and late arrival, as
sign-off takes them. The enable flops and the SRAM clocks are left out of the
register spread, since they are early on purpose. The read flops of an SRAM
are the flops whose D pin its read data reaches through buffers and
inverters alone.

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
0 to 14  ``vclk``     vertical bands of equal count, west to east, 2367 or 2368
                      flops each at four lanes
15       ``pclk``     the whole ``pclk`` domain, 262 flops
=======  ===========  ==========================================================

Within its band a chain runs up the first of eight strips of equal count,
down the next and so on, so it starts and ends on the south side near the
scan pins. The median distance between neighbours in a chain is 17 um. A
chain may cross the clock-gate domains of its own clock, since every gate is
open while ``scan_en`` is high, but no chain mixes ``vclk`` and ``pclk``. A
synchroniser's first stage (``sync_q1``) never ends a chain: where it would,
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
chain 11 cut) and passes only if exactly those chains fail. Synthesis adds
leaf clock gates on register enables with their test enable tied low; the
scan swap connects them to ``scan_en``, since otherwise their registers get
no clock in shift (run 012).

Checks
------

``make check-floorplan`` reads the placed DEF with the LEFs and the settings
in ``flow/settings.tcl`` and fails on any of these:

=====================  ===============================================================
target                 rule
=====================  ===============================================================
outline                aspect 1.6 +- 0.02, long side east-west, die under 7 mm2
utilisation            cell area over the free area within 0.62 +- 0.03 once the tree
                       is built, and from 0.509 (0.62 / 1.15 - 0.03) to 0.65 before it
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
