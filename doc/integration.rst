Integration notes
=================

RSMP is delivered as one hardened block, placed twice on the chip, once per
DVE channel. Both copies come from the same database. These notes say what the
chip must provide around it. Ports, registers and transfer rules are in the
interface description (:doc:`interface`), and the arithmetic, stream order and
reset behaviour in the specification (:doc:`plan`).

The block is built with two lanes a pass. Each lane takes one sample a cycle,
so a pass carries 297 Msample/s at 148.5 MHz (297.0 Msample/s measured by the
bench's workload in sign-off run 048) and 309.4 Msample/s at stepping 2's
154.6875 MHz. That covers 4K30 (248.8 Msample/s of active picture) but not
4K60, which needs the four-lane derivative. At two lanes ``vin_tdata`` and
``vout_tdata`` are 96 bits wide, ``pos1_data`` and ``pos2_data`` 64 bits, and
the valid, ready, last and user vectors 2 bits. The frame-store words are
192 bits at any lane count. The block contains 20 SRAMs of the kit: 16 tile
banks (``RM_IHPSG13_1P_256x48_c2_bm_bist``) and 4 position FIFOs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), one for each lane of each pass.

Two revisions are delivered. Stepping 1 runs ``vclk`` at 148.5 MHz
(6.734 ns). Stepping 2 runs it at 154.6875 MHz (6.4646 ns) and is made from
stepping 1's routed layout by timing ECO rounds that keep the outline, the
pins, the SRAMs, the clock tree and the grid above Metal5 where stepping 1
put them (:doc:`stepping2`, What stays frozen). One chip floorplan therefore
serves both.

Placement
---------

The block is a rectangle of 3268.80 x 2042.88 um (6.678 mm2, 1.600:1) with its
long side east-west. The outline was fixed at RTL freeze from the routed cell
area of run 020 and every layout since has used it. Inside, pass 1 takes the
west half and pass 2 the east half, the tile banks stand in a band along the
north edge and the position FIFOs in a row along the south edge
(:doc:`floorplan`).

The chip may place each instance in R0 or in MX, and the two instances may
differ. Every SRAM inside stands in R0 or MX, and these are the only SRAM
orientations that the floorplan allows. An MX block turns an R0 SRAM into MX
and an MX SRAM into R0, so the rule still holds on the chip. MY or R180 would
leave SRAMs in MY and R180, and a quarter turn would also turn the cell rows
and the grid, so the chip uses none of these. Note that MX swaps the north
and south pin edges, so the frame-store ports then face south and the APB,
clock and test pins north. The origin must lie on the kit's manufacturing
grid of 0.005 um.

Most SRAMs stand well inside the outline: the banks 110 um from the north,
west and east edges, and the FIFOs 50 um from the west and east edges. The
FIFO row is the exception. It stands 14 um inside the south edge (10 um of
core margin and 4 um of base), while the block keeps its own cells 20 um from
every SRAM and cuts that halo at the core edge. The chip therefore keeps its
cells at least 6 um off that edge, which is the north edge of an instance in
MX. These notes give no other halo, and the chip's router needs its own room
to reach the pins.

===========  =======  ===============================  ==========================================
edge         layer    span (um)                        ports
===========  =======  ===============================  ==========================================
west         Metal3   170.8 to 1309.7 from the south   ``vin_*``, ``pos1_*``, ``pos2_*``
north        Metal4   west half                        ``fs_wr_*``
north        Metal4   east half                        ``fs_rd_*``
east         Metal3   170.8 to 1309.7 from the south   ``vout_*``
south        Metal4   1535.5 to 1733.0 from the west   ``apb_*``, ``irq``, ``vclk``, ``pclk``,
                                                       ``vrst_n``, ``prst_n``, ``test_mode``,
                                                       ``scan_*``
===========  =======  ===============================  ==========================================

The spans are those of R0. The abstract (``rsmp.lef``) gives every pin's place.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The block uses every metal layer of the kit. Signals route on Metal1 to
Metal5, and the grid uses Metal5 (over the SRAMs only), TopMetal1 and
TopMetal2. The abstract blocks each layer in use over the whole outline, so
the chip routes nothing over the block. Nets that pass from one side of an
instance to the other, and nets between the two instances, must go round it.

Supplies
~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside.

==========  ==========  ==========  ==========  ========================
layer       direction   width (um)  pitch (um)  use
==========  ==========  ==========  ==========  ========================
Metal1      horizontal  0.44        cell row    cell rails
Metal5      horizontal  2.0         30          over the SRAMs only
TopMetal1   vertical    2.2         75.6        core grid
TopMetal2   horizontal  2.2         75.6        supply pins
==========  ==========  ==========  ==========  ========================

The supply pins are the TopMetal2 straps. They run east-west across the block,
``VDD`` and ``VSS`` alternating with one pair in every 75.6 um, and they are
extended to the die boundary, so each strap ends on both the west and the east
edge. The chip's grid must join them there, on TopMetal2, on both edges.
TopMetal2 is the top metal of the kit, so nothing can reach the straps from
above and the strap ends are the only connection.

The block's own static drop is held to 2.5% per rail, analysed with its
sources at the strap ends. Sign-off run 048 read 0.172% (2.07 mV) on ``VDD``
and 0.171% (2.05 mV) on ``VSS``. The chip's drop up to the strap ends adds to
the block's and must fit the rest of the chip's budget. The grid meets the
technology LEF's DC current limits, with the worst wire, a Metal1 rail of
``VDD``, at 21.63% of its limit (``make current-density`` on the IR results
of sign-off run 048).

Clocks and resets
-----------------

=========  ==========================  ==========================  ==============
clock      stepping 1                  stepping 2                  scan shift
=========  ==========================  ==========================  ==============
``vclk``   6.734 ns (148.5 MHz)        6.4646 ns (154.6875 MHz)    40 ns (25 MHz)
``pclk``   20 ns (50 MHz)              20 ns (50 MHz)              40 ns (25 MHz)
=========  ==========================  ==========================  ==============

``vclk`` and ``pclk`` enter on the south edge and are asynchronous to each
other. Every crossing between them is inside the block, so the block asks for no
timing relation between the two. The block is timed with 0.2 ns of setup
and 0.05 ns of hold uncertainty and 5% derates, and the jitter of the clocks
that the chip delivers must fit in that uncertainty.

The clock root lies at the foot of the middle column, next to the clock pins,
and the tree reaches the registers well after the pin. In run 047, after
routing, ``vclk`` reached its registers at a mean of 1.753 ns at the slow
corner and 0.792 ns at the fast corner, with 0.375 ns of skew at the slow
corner. ``pclk`` arrived at 1.085 and 0.489 ns. Sign-off run 048, on that
layout, read means of 1.863, 1.207 and 0.832 ns for the port registers'
``vclk`` at the slow, typical and fast corners, each register within 0.118 ns
of its mean. So
the chip balances its own interface flops to the latency that the timing
views give, not to the pin.

Resets
~~~~~~

``vrst_n`` and ``prst_n`` are active low and may be asserted at any time,
asynchronously. Each is released inside the block through its own two-flop
synchroniser, so the chip needs no timed release in functional mode.

Both clocks must run while either reset is asserted. A reset releases only
through clocked synchronisers, and a domain without its clock stays in reset.
After a ``vclk`` reset the block takes a configuration snapshot through the
handshake before any ready rises, and that needs ``pclk``. Each side of
the handshake resets into the end of a handshake and waits for the other side
to finish it, so these notes give no minimum length for a reset.

A reset of one domain alone is allowed, with the other domain running:

===========  ==================================  ===========================================
reset        while asserted                      after release
===========  ==================================  ===========================================
``vrst_n``   every ready and valid of the        the block takes a configuration snapshot,
             ``vclk`` ports low, lanes, tile     raises ``pos1_restart`` and
             buffers and sequencer cleared,      ``pos2_restart``, drops video in up to
             registers kept but ERROR and        the start of the same frame on every
             FRAMES, which are cleared           lane, and takes ``fs_rd`` from the first
                                                 word that the frame store sends after
                                                 ``pos2_restart`` falls (:doc:`plan`,
                                                 Reset, modes and frame synchronisation)
``prst_n``   ``apb_pready`` low, registers at    the ``vclk`` side goes on in its mode until
             their defaults (ENABLE 0,           the handshake brings the defaults, then
             BYPASS 1)                           drains, with the frames of the drain as
                                                 configured before the reset, and changes
                                                 to bypass
===========  ==================================  ===========================================

After a ``pclk`` reset alone, software must therefore configure the block
again before it resamples. The first transfer after a ``vclk`` reset waits
until the readies rise, and an APB access after a ``pclk`` reset waits for
``apb_pready``.

Port timing
-----------

Each port has one flop inside the block, next to its pin. The logic outside
the block gets a share of the clock period, counted from the clock edge at
the block's port registers, not at the clock pin. For a block input, the
chip's launching flop, its logic and the wire to the pin must deliver the data
within the outside share after that edge (maximum delay), and the data must
not change before that edge (minimum delay 0). For a block output, the chip's
path from the pin to its capturing flop, with that flop's setup, must fit in
the outside share, and the block guarantees no change before the edge, so the
chip's capturing path covers its own flop's hold.

==============  ===  ===============================================  =======  ========  =========
interface       dir  ports                                            outside  6.734 ns  6.4646 ns
==============  ===  ===============================================  =======  ========  =========
video in        in   ``vin_tvalid``, ``vin_tdata``, ``vin_tlast``,    40%      2.69 ns   2.59 ns
                     ``vin_tuser``
video in        out  ``vin_tready``                                   40%      2.69 ns   2.59 ns
positions       in   ``pos1_valid``, ``pos1_data``, ``pos2_valid``,   45%      3.03 ns   2.91 ns
                     ``pos2_data``
positions       out  ``pos1_ready``, ``pos1_restart``,                45%      3.03 ns   2.91 ns
                     ``pos2_ready``, ``pos2_restart``
frame store     in   ``fs_wr_ready``, ``fs_rd_valid``,                55%      3.70 ns   3.56 ns
                     ``fs_rd_data``, ``fs_rd_addr``, ``fs_rd_last``
frame store     out  ``fs_wr_valid``, ``fs_wr_data``,                 55%      3.70 ns   3.56 ns
                     ``fs_wr_addr``, ``fs_wr_last``, ``fs_rd_ready``
video out       in   ``vout_tready``                                  45%      3.03 ns   2.91 ns
video out       out  ``vout_tvalid``, ``vout_tdata``,                 45%      3.03 ns   2.91 ns
                     ``vout_tlast``, ``vout_tuser``
APB (``pclk``)  in   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   50%      10.0 ns   10.0 ns
                     ``apb_paddr``, ``apb_pwdata``
APB (``pclk``)  out  ``apb_prdata``, ``apb_pready``,                  50%      10.0 ns   10.0 ns
                     ``apb_pslverr``, ``irq``
scan, ``vclk``  in   ``scan_in[14:0]``                                20%      1.35 ns   1.29 ns
scan, ``vclk``  out  ``scan_out[14:0]``                               20%      1.35 ns   1.29 ns
scan, ``pclk``  in   ``scan_in[15]``                                  20%      4.0 ns    4.0 ns
scan, ``pclk``  out  ``scan_out[15]``                                 20%      4.0 ns    4.0 ns
==============  ===  ===============================================  =======  ========  =========

Every input is timed as driven by ``sg13g2_buf_4``, so the chip must drive each
input pin at least as strongly. Every output is timed with a load of 20 fF,
and the frame-store outputs (``fs_wr_valid``, ``fs_wr_data``, ``fs_wr_addr``,
``fs_wr_last`` and ``fs_rd_ready``) with 50 fF, because the memory controller
sits across the die. The chip must keep each load within these, or buffer near
the pin.

The scan rows apply in functional mode. There the chip holds ``scan_en`` and
``test_mode`` at 0, and the block is timed that way. The resets have no
clocked budget in functional mode. In scan shift every port, the resets
included, gets 20% of the 40 ns test clock (8.0 ns) outside.

The shares above count from the register clock, whose arrival differs by
corner. The per-corner SDC of the hand-off views (``rsmp_slow.sdc``,
``rsmp_typ.sdc``, ``rsmp_fast.sdc``) gives each budget as a plain delay from
the clock pin, with that corner's arrival added in. An input's maximum delay
gains the late arrival of the reference register's clock and its minimum the
early one, and an output's maximum delay loses the early arrival and its
minimum the late one. For example, video in at stepping 1 and the slow corner
gets the 2.69 ns budget plus the late clock arrival at a port register, about
1.9 ns (the mean at the port registers was 1.863 ns in sign-off run 048). The chip's timer should read those
numbers, or the Liberty views, which are written from them, rather than
recompute them.

Configuration
-------------

The block comes out of reset in off mode, in which no port transfers. The
registers reset to bypass (CTRL = 0x2, since BYPASS wins over ENABLE), and the
block moves to bypass as soon as the first configuration snapshot arrives.
In bypass, video-in lane ``j`` goes to video-out lane ``j`` through two
register stages, ``vin_tready`` follows ``vout_tready``, ``vout_tlast`` and
``vout_tuser`` copy ``vin_tlast`` and ``vin_tuser``, and the lanes, tile
buffers, position ports and frame-store ports are idle with their clocks
gated. In bypass every video lane passes, whatever LANE_EN holds. A channel
that does not resample can stay there.

To start resampling, software goes through these steps over APB:

1. Read ID, which holds 0x5253_4D02 (``LANES`` = 2 in the low byte).
2. Write P1_SIZE and P2_SIZE, each whole in one write. They reset to 3840
   wide and 2160 high. A zero width or height is refused, and so is a P1_SIZE
   height or a P2_SIZE width below the number of lanes that LANE_EN enables.
3. Write LANE_EN with 0x3 (both lanes, the reset value) or 0x1. Any other
   value gives ``apb_pslverr`` and is not written, and so does 0x3 while
   P1_SIZE's height or P2_SIZE's width is 1. For such a frame LANE_EN = 0x1 is
   therefore written before the sizes.
4. Write IRQ_MASK for the errors that should raise ``irq``.
5. Write CTRL = 0x1 (ENABLE 1, BYPASS 0).
6. Wait until STATUS reads 2 (resampling) in bits [3:2] and 0 in bit 4 (no
   change pending).

Before streaming, the chip's position generators wait for ``pos1_restart`` and
``pos2_restart``. Both are high from reset and while the block enters
resampling, and they fall only after two more configuration handshakes have
completed in the new mode, so size registers written just after CTRL are in
force for the first frame. After a restart falls, its generator sends from the
first word of the frame that the pass begins. The frame-store controller restarts its read
stream with ``pos2_restart`` in the same way, because with fewer lanes than
built the tile address cannot show which column group, and so which frame
start, a word belongs to. The input formatter needs no such hold, since the
block drops video in up to a frame start itself.

BYPASS, ENABLE and LANE_EN take effect only when both passes are idle. On a
change every lane stops at the start of the same frame, both passes drain, and
the sequencer switches and raises ready again, so a change costs up to two
frames. The sizes are
separate. Each pass takes its own size register at its own frame start, so a
zoom may change them frame by frame, but no pass takes a new size while a
change waits. A zoom writes each frame's size while the frame before it is
under way in its pass, with two configuration handshakes to spare at each end:
for pass 1 after the last video-in lane has begun the previous frame and
before the last lane finishes it, and for pass 2 before its lanes finish the
previous frame. After a ``vclk`` reset, which clears FRAMES, pass 2 takes
P2_SIZE with the frame store's first word, which can be two frames after the
one that pass 2 was reading (:doc:`plan`, Reset, modes and frame
synchronisation). With LANE_EN at 0x1 the frame store must send each tile column
twice, once for each group of columns (:doc:`plan`, Tile order and column
groups).

Errors never stop the block. Each sets a sticky bit in ERROR (write 1 to
clear), and ``irq`` is a level in the ``pclk`` domain, the OR of ERROR and
IRQ_MASK. STATUS, ERROR and FRAMES are a few ``pclk`` cycles old when read.

Sources and sinks
-----------------

The input formatter, the position generators, the frame-store controller and
the keyer are outside the block and sit in the same ``vclk`` domain.

- The position generators watch ``pos1_restart`` and ``pos2_restart``. While
  one is high, its generator discards its current frame. After it falls, the
  generator starts from the first word of the frame that the pass begins: for
  pass 1 the first frame that no video-in lane had begun, for pass 2 the frame
  that the frame-store controller sends first (:doc:`plan`, Reset, modes and
  frame synchronisation).
- The input formatter cuts each source row into tile-row segments, resends a
  straddling sample at the start of the next segment and marks each segment's
  last sample with ``vin_tlast``. Its lanes are separate streams, and the
  specification bounds how far apart they may run (:doc:`plan`, Reset, modes
  and frame synchronisation).
- The frame-store controller stores ``fs_wr`` words at their addresses and
  answers pass 2 in tile-column order, once per column group when fewer lanes
  are enabled than built. While ``pos2_restart`` is high it discards the rest
  of the frame that it is reading, and after it falls it sends from word 0 of
  tile (0, 0) of the next whole frame (a frame that pass 1 was writing when
  ``vrst_n`` came is not whole). A word holds four samples and the two lanes of a
  pass handle at most two samples a cycle, so in steady streaming each
  frame-store port carries one word every other cycle at most, on average.
- The keyer places ``vout`` outputs by the same geometry that fed the pass-2
  positions, since one lane's outputs interleave its columns segment by
  segment.

Scan test
---------

Full scan uses 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``:

=======  ========  =====================  ===================================
chain    clock     flops (run 047)        shift at 25 MHz
=======  ========  =====================  ===================================
0 to 14  ``vclk``  1,614 or 1,615 each    1,615 cycles, 64.60 us a load
15       ``pclk``  258                    within the same load
=======  ========  =====================  ===================================

For shift the tester sets ``test_mode`` and ``scan_en`` to 1 and runs both
clocks at 25 MHz. ``test_mode`` bypasses every reset synchroniser, so each
reset port drives its domain's reset pins directly. The tester therefore
drives ``vrst_n`` and ``prst_n`` on the test clock like any other input and
holds them high (inactive) while ``scan_en`` is 1, so that shifting loses no
bit. ``scan_en`` also opens the test enable of every clock gate, 35 of them in
run 047. No chain mixes the two clocks, and none ends on a synchroniser's
first stage. The chains begin and end near the south pins.

The shift path is proven by ``make scan-shift``, a four-state simulation of
the routed netlist in which all 16 chains passed a pattern through unchanged
(run 047, 3,238 shifts). These notes give no test patterns and no fault coverage. Those
belong to the chip's test flow. With two instances the chip has 32 chains to
connect or multiplex.

Power management
----------------

The block gates its own clocks. Nine root gates sit one level below the clock
root, one for each lane of each pass, one for each half of each tile buffer
(which also clock that half's SRAMs) and one for the sequencer's frame logic,
and each opens only when some stage of its unit can move. With the streams
stalled and APB accesses going on, only the root tree, the root gates and
their enable flops, the leaf-gated port slices, the sequencer and the
``pclk`` domain are clocked.

=================================  =====================  =====================  ==============
window                             stepping 1, 6.734 ns   stepping 2, 6.4646 ns  limit
=================================  =====================  =====================  ==============
full load (workload)               239.9 mW               249.9 mW
inputs stalled, APB live           26.95 mW, 11.23%       28.06 mW, 11.23%       at most 15%
outputs stalled, APB live          26.99 mW, 11.25%       28.02 mW, 11.21%       at most 15%
=================================  =====================  =====================  ==============

These are the standard-cell power of the routed netlist at the typical
corner, from ``make idle-power`` and ``make idle-power-s2`` on run 047's
layout (beside sign-off runs 048 and 049). The SRAMs are not in them.

The chip's power management can therefore leave both clocks running on an
idle channel and simply stop its streams, and the block keeps its standard
cells near a tenth of their full-load power. A channel that only passes video
through should be in bypass, where the lanes and tile buffers are gated, but
these notes give no power figure for bypass with video flowing. They give no
figure and no tested sequence for stopping ``vclk`` or ``pclk`` either, and
neither may stop while a reset is asserted (see Clocks and resets).

Hand-off views
--------------

``make views ROUND=N`` builds the views of both revisions, stepping 1's from
its routed database into ``build/views/s1/`` and stepping 2's from ECO round
N into ``build/views/s2/`` (``make views-s1`` and ``make views-s2`` build one
each). The stepping-2 document (:doc:`stepping2`, Hand-off views) gives each
file and how it is made.

=========================  ==================================================
view                       use
=========================  ==================================================
``rsmp.gds``               layout, with the kit's SRAMs merged
``rsmp.lef``               abstract for the chip's floorplan and router, with
                           every layer in use blocked
``rsmp_CORNER.lib``        timing view at ``slow``, ``typ`` and ``fast``, each
                           written in a run with its corner alone
``rsmp.v``                 routed netlist with the scan chains
``rsmp_CORNER.spef``       parasitics at each corner
``rsmp_CORNER.sdc``        the block's functional-mode constraints with numeric
                           port delays, one per corner, since the budgets count
                           from that corner's clock arrival
=========================  ==================================================

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) libraries, with the SRAMs' fast library at 1.32 V and
-55 C. Every corner's SPEF carries the same extraction, made with the flow's
single calibrated model, so the chip's sign-off applies its own RC corners.
The Liberty views are written from the numeric SDC, which names no driving
cell, so their arcs carry no input buffer's delay.

The abstract and the timing and constraint views are committed. ``views/s1/``
and ``views/s2/`` each hold ``rsmp.lef``, ``rsmp_slow.lib``, ``rsmp_typ.lib``,
``rsmp_fast.lib``, ``rsmp_slow.sdc``, ``rsmp_typ.sdc`` and ``rsmp_fast.sdc``,
and sign-off holds each committed file to the one that the build makes
(``[[rebuilt]]``). The layout, the netlist and the parasitics are not
committed and are handed over from ``build/views/``.

The views of both revisions were written by ``make views`` at commit
b6399b2, from run 047's layout (stepping 1, sign-off run 048) and from its ECO
round 1 (stepping 2, sign-off run 049). ECO round 1 changed no cell, so the
two revisions have the same GDS, netlist, parasitics and abstract. Their
timing views are equal but for two table values of the fast corner that
differ by 0.01 ps, and their constraint views differ in the period and the
port budgets that follow from it.

Checksums
~~~~~~~~~

The files that are not committed are identified by their SHA-256 sums. The
three SPEF files of a revision are equal, since they carry one extraction.
The GDS is written without dates, so a rebuild of the same commit gives the
same sums.

=======================  ==================================================================
file                     SHA-256
=======================  ==================================================================
``s1/rsmp.gds``          ``d5d76f2344afaf0bf78cda461514e550eb9c43fb4b7f43fd11a31b6741edef4c``
``s2/rsmp.gds``          ``d5d76f2344afaf0bf78cda461514e550eb9c43fb4b7f43fd11a31b6741edef4c``
``s1/rsmp.v``            ``b9d92d031a4111b7cb7c1e4640ba8d4f1b68e841d37a00433cf0d36c3f754281``
``s2/rsmp.v``            ``b9d92d031a4111b7cb7c1e4640ba8d4f1b68e841d37a00433cf0d36c3f754281``
``s1/rsmp_CORNER.spef``  ``77be8e3689f1c49fcddab9f32dbd7f3645e8a1970ae789651de148825071122a``
``s2/rsmp_CORNER.spef``  ``77be8e3689f1c49fcddab9f32dbd7f3645e8a1970ae789651de148825071122a``
=======================  ==================================================================

Open items
----------

Stepping 1 is signed off: the whole sign-off run 048 ended SIGNOFF PASS (30
checks) on run 047's layout. Stepping 2's run 049 passed 29 checks and ended
SIGNOFF OPEN on the frozen check and the goal written from its figures, which
refuse a layout that ECO round 1 left unchanged; ``make eco-unchanged`` stands
in for them. These items stay open:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - figure
     - run
   * - stepping 2's frozen check
     - ECO round 1 changed no cell, so the sign-off command's frozen check
       refuses to compare the two equal layouts, and the 3% goal has no
       figures. ``make eco-unchanged`` proves the DEFs equal and the round's
       record at 0 changes, which holds every frozen item.
     - run 049 (029 to 040 before)
   * - global route overflow
     - Twenty gcell edges are one track over capacity, all in the centre
       channel where the read tile buffer's lane-buffer outputs cross toward
       pass-2 lane 1. Detailed routing ends with no violation, and the
       sign-off routing check passes. The count and place move with each
       placement (1 to 20 edges on this release's RTL commits), and earlier
       placement and layer trials left one edge at best.
     - run 047 (026, 032, 036, 038 and 042 before)
   * - limits of the frame rules
     - The specification (Reset, modes and frame synchronisation; Tile order
       and column groups) states what the restart and order-recovery rules
       ask of the chip and cannot do: the video source's lanes within half a
       frame less one run of the smallest lane share (in frames of few rows a
       run is a large part of it), each size written in its pass's window, a
       frame-store controller that sends a whole frame first after a restart
       and does not go on with the frame that it was sending, and two
       frame-store faults that are not found (a frame cut short right after
       its first word and, with column groups, inside tile column 0), which
       pair the frames after them with the wrong positions until the next
       restart.
     - design review rows 31, 48, 49 and 53
   * - three or more column groups
     - Only a block built with three or four lanes has them. There a
       repeated word 255 of a copy's last tile puts the block a group off
       until the next restart. The block as delivered, with two lanes, is
       not affected.
     - design review row 71
