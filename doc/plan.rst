RSMP specification
==================

RSMP is the two-pass, area-accumulating resampler of one channel of a 4K
broadcast DVE processor. Pass 1 resamples rows and writes its result in 32x32
tiles to an outside frame store. Pass 2 reads those tiles back, column by
column, and resamples columns. Each pass has ``LANES`` identical lanes, each of
which takes one source sample per cycle of ``vclk``. The block is built with
two lanes, so at 148.5 MHz a pass carries 297 Msample/s, against the
249 Msample/s of 4K30's active picture. 4K60 needs four lanes, which are left
to a later derivative (see Size and lane count).

The block is built once on IHP SG13G2 and placed twice by the chip, one copy
per DVE channel. Stepping 1 is signed off at 148.5 MHz. Stepping 2 runs ``vclk``
at 154.6875 MHz (25/24) and reaches it by timing ECO rounds on the routed
stepping-1 database.

The ports and registers are specified in the interface description
(:doc:`interface`). This document gives the arithmetic, the stream formats and
their order, the error cases, the clocking and the floorplan.

Samples and positions
---------------------

A sample is 48 bits of 4:4:4:4 video with four 12-bit unsigned components.

=========  ======
bits       field
=========  ======
[11:0]     Y
[23:12]    Cb
[35:24]    Cr
[47:36]    key
=========  ======

A lane works on runs. A run is a sequence of source samples on the lane's
sample stream together with a sequence of position words on its position
stream. Source sample ``i`` of a run (counted from 0) covers the interval
``[i, i+1)``. The positions are the edges of the run's output intervals, in
source-sample units from the left edge of sample 0, unsigned 12.12 fixed point.
Output ``k`` of a run covers ``[p(k-1), p(k))``.

Position word
~~~~~~~~~~~~~

=======  ========  ====================================================
bits     name      meaning
=======  ========  ====================================================
[23:0]   EDGE      edge, 12.12 unsigned
[24]     FIRST     the run's left edge, which closes no output
[25]     LAST      the run's last right edge
[26]     EOF       on the LAST word of the frame's last run on this lane
[27]     SEGEND    pass 2: the last word of a column's segment in the
                   current tile
[28]     EMPTY     pass 2: a segment in which no edge lies; EDGE and SEGEND
                   are ignored and the word ends the segment
[29]     START     the run's first right edge, with the left edge at 0.0
                   and no FIRST word ahead of it
[31:30]  --        reserved, written as zero, ignored
=======  ========  ====================================================

A run opens with either a FIRST word, which gives the left edge ``p(-1)``, or
with a START word, which is the first right edge ``p(0)`` of a run whose left
edge is 0.0. START exists for throughput: a pass-1 run at 1:1 with aligned
edges has 32 source samples and 32 outputs, and with a FIRST word it would need
33 position words, one more than the lane can take in 32 cycles. A word with
both FIRST and START is taken as FIRST.

Edges within a run rise strictly. Widths therefore range from 1/4096 up to the
whole format.

Ownership of an edge that lies on a sample boundary follows from the
half-open intervals. A right edge at integer ``n`` closes inside sample
``n-1``, and a left edge (FIRST) at integer ``n`` opens in sample ``n``. The
same rule places edges in pass-2 segments, forms the front end's tag and drives
the engine. In general, a right edge ``e`` falls in sample ``ceil(e) - 1`` and
a left edge ``l`` in sample ``floor(l)``.

Source samples that lie wholly before the left edge, or wholly after the LAST
edge, are taken and dropped.

Output arithmetic
-----------------

The output is defined by the normalizer's arithmetic, bit for bit. The
reference model computes exactly these bits.

Sum
~~~

The coverage of sample ``i`` by output ``k`` is
``c = |[i, i+1) ∩ [p(k-1), p(k))|`` in units of 2^-12, an integer from 1 to
4096. For each component the lane forms

``S = sum over covered samples of (s_i * c_i)``

which is exact. With ``W = p(k) - p(k-1)`` in units of 2^-12, ``S <= 4095 W <
2^36``, so each sum is 36 bits.

Reciprocal
~~~~~~~~~~

``W`` is an integer from 1 to 2^24 - 1. Let ``n`` be its count of leading zeros
in 24 bits (0 to 23) and ``M = W << n``, so that ``2^23 <= M < 2^24``. The
reciprocal is

``R = floor(2^40 / M)``

an 18-bit integer with ``2^16 <= R <= 2^17``. It is the exact quotient, rounded
down, that nine radix-4 SRT iterations with a final remainder correction give
for 0.25 / (M / 2^24) (radix-4 SRT with a redundant digit set, after the
textbook treatment in "SRT and Restoring Algorithm Based Double-Precision
Floating-Point Divider Design", section 1.2; the normalisation of the divisor
to [0.5, 1) follows "From Algorithm to Hardware: Non-Restoring and Radix-2 SRT
Division", section 3.1).

Output
~~~~~~

Each component's output is formed from a 24-bit window of the sum. Because
``S <= 4095 W``, the product ``S * 2^n`` stays below ``4095 * 2^24``, so

``T = (S << n) >> 12``

fits in 24 bits. It keeps the sum's top significant bits and drops at most
its low ``12 - n`` bits. The output is then

``y = min(4095, (T * R + 2^27) >> 28)``

that is, the 42-bit product ``T * R`` with the half-LSB added (round half up),
shifted right by 28 bits and clamped to 12 bits. A 24x18 multiplier takes
about two thirds of the cells of a 36x18 one, and the normalizer has four of
them in each lane.

Bound against the exact average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``a = S / W`` be the exact area average. Because ``R`` is rounded down,
``2^40 / M - 1 < R <= 2^40 / M``. The window drops less than one unit of
``T``, which is worth at most ``R / 2^28 <= 2^-11`` of an output step. So

``a - a * 2^-16 - 2^-11 < T * R / 2^28 <= a``.

With ``a <= 4095`` the scaled product lies at most 0.0630 below ``a``, and
after rounding

``a - 0.563 < y <= a + 0.5``.

The clamp never acts on a well-formed run. Two examples show what the
definition settles. The interval ``[1/4096, 3 + 1/4096)`` over the samples
1000, 4000, 4001, 3047 has ``S = 36870143`` and ``W = 12288``, so ``n = 10``,
``R = 87381``, ``T = 9217535``, and the output is 3000 against the exact
average of 3000.49992. A reciprocal rounded up (87382) would give 3001, so
the rounding of ``R`` must be fixed for the model and the RTL to agree on such
cases. The model's test holds the bound over random widths from 1/4096 to 4095
and random sample values.

Lane operation
--------------

A lane contains, in pipeline order, the position FIFO, the front end with the
SRT divider, the engine and the normalizer. The input skid buffers and the
output queue sit at the lane's edge.

Front end
~~~~~~~~~

The front end takes one position word a cycle from the FIFO and issues one
entry a cycle to the divider. An entry describes one output interval: its right
edge, its width, and, where it opens a run, its left edge. A FIRST word alone
issues no entry; its left edge travels with the next word's entry. In pass 2 a
FIRST word that is also the segment's last word issues an entry of its own,
with no right edge.

Each right edge gets a tag, which says whether the next edge of the run lies
beyond the sample in which this edge falls:

``tag = (next edge > ceil(e))``.

The front end holds each word until the next word of the run has arrived, to
form the tag. A LAST word and a pass-2 SEGEND word need no look-ahead: their
tag is 1, since the next edge, if any, lies in a later segment.

Engine
~~~~~~

Each cycle the engine compares the current entry's right edge with the right
edge of the current sample and does one of three things:

- take the sample whole into the open output, when the edge lies beyond the
  sample;
- split the sample, when the edge falls inside it and the tag is 1: the part
  up to the edge closes the open output, which is emitted, and the rest opens
  the next output;
- emit and hold, when the edge falls inside the sample and the tag is 0: the
  part up to the edge closes the open output, and the sample stays for the
  next edge, as in magnification.

Because the edge can never lie before the current sample, the compare reduces
to an equality of ``ceil(e)`` with the sample's right edge, a 12-bit compare.
The engine takes at most one sample and emits at most one output in a cycle,
so a lane sustains one source sample per cycle when compressing and one output
per cycle when magnifying. The split-or-hold tag exists because one compare
cannot choose between the two. Without it a 1:3 magnification from phase 0.5
would put 0.8333 of a sample into a 1/3-wide output, and holding on every
straddle would cost a cycle per straddle at 2:1.

The engine needs one product per component a cycle. For each component it
keeps an accumulator ``A``: the open output's sum up to the left boundary of
the current sample, less the part of the current sample that lies before the
open output's left edge. With ``s`` the current sample and ``ef`` the closing
edge's place inside it (1 to 4096), ``m = s * ef`` and

=======================  ==================  ================================
action                   emitted sum         next ``A``
=======================  ==================  ================================
take whole               none                ``A + (s << 12)``
split                    ``A + m``           ``(s << 12) - m``
emit and hold            ``A + m``           ``-m``
=======================  ==================  ================================

``A`` is 36 bits and wraps, since every emitted sum lies between 0 and
``2^36``. A run starts from ``A = 0`` (START, or a left edge on a sample
boundary), or, for a left edge with fraction ``lf``, from
``(s << 12) - s * lf`` when the first right edge lies in a later sample. When
the left edge and the first right edge fall in the same sample, the engine
spends one cycle setting ``A = -s * lf`` before it closes the output. This is
the one exception to one sample or one output a cycle, and it costs at most
one cycle a run. In pass 2 the context stores ``A``, which at a segment end
equals the open sum, because a segment ends on a sample boundary.

Normalizer
~~~~~~~~~~

The normalizer takes each emitted output's four sums with the entry's ``R``
and ``n`` and forms the four 12-bit results as defined above. It is a fixed
pipeline and never stalls. The engine emits only with a credit from the lane's
output queue, which holds every output that the normalizer has in flight.

Pass 1
------

Pass 1 resamples the rows of the source frame into the intermediate frame of
``DW x SH`` samples, where ``DW`` is the destination width and ``SH`` the
source height. Both are taken from the pass's own size register at the pass's
frame start (:doc:`interface`). The intermediate frame has
``TC = ceil(DW/32)`` tile columns and ``TR = ceil(SH/32)`` tile rows.

A pass-1 run is the segment of one source row that makes one tile row's 32
outputs, or ``DW - 32 (TC-1)`` at the right edge of the frame. The outside
input formatter sends the segment's source samples, with ``vin_tlast`` on its
last sample and a straddling sample sent again at the start of the next
segment. The runs are stateless.

Runs arrive tile by tile, in raster order of tiles
(``(0,0), (0,1), ... (0,TC-1), (1,0) ...``). Within a tile, row ``r`` (0 to
31) goes to lane ``r mod L``, where ``L`` is the number of enabled lanes, so
each lane takes its rows in rising order. A row of the last tile row that lies
below ``SH`` has no run. The first sample of a frame on each lane carries
``vin_tuser``. The last run of the frame on each lane ends with a position word
that has both LAST and EOF.

Tile buffer, pass 1
~~~~~~~~~~~~~~~~~~~

Eight 256x48 banks form two halves of four. Output ``x`` of tile row ``r`` is
written to bank ``r mod 4`` of the filling half at address
``32 (r div 4) + x``. The lane counts its outputs in a run. An output past the
run's expected count is dropped and sets the lane's run error; a run that ends
early leaves its remaining places to be read as zero. Each half keeps, for
each of its 32 rows, the count of outputs written, and the draining half reads
every place at or beyond that count as zero. Rows below ``SH`` read as zero in
the same way, and so do columns at or beyond ``DW`` in the last tile column. A
half is complete when every row of the tile that lies inside the frame has
ended its run.

The draining half is read at one address across its four banks, which gives
four rows of one column. The frame store receives each tile as 256 words in
column order: word ``w = 8x + q`` holds rows ``4q`` to ``4q+3`` of column
``x``, row ``4q`` in bits [47:0]. This is the transpose. ``fs_wr_addr`` is
``{tile row [21:15], tile column [14:8], word [7:0]}`` and ``fs_wr_last``
marks word 255. Tiles leave in the order in which they were filled.

The halves swap when the filling half is complete and the draining half has
sent its word 255. With four or two lanes no two lanes ever write one bank in
the same cycle. With three, each bank's write port grants one lane a cycle by
fixed priority (lowest lane first), and a losing lane holds its output in a
one-entry register and stalls until it is written.

Pass 2
------

Pass 2 resamples the columns of the intermediate frame. A pass-2 run is a whole
column, from its FIRST (or START) word to its LAST word, so an output may span
any number of tiles.

Tile order and column groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has ``C = ceil(32/LANES)`` column contexts. Column ``x`` of a tile
goes to lane ``x mod L``. With ``L = LANES`` the lanes hold all 32 columns of
a tile column. With fewer lanes enabled the frame store sends each tile column
``G = LANES / L`` times, once for each group of ``L*C`` columns; group ``g``
holds columns ``g L C`` to ``(g+1) L C - 1``. ``L`` must divide ``LANES``.

The frame store sends tiles in this order: for each tile column ``c`` from 0,
for each group ``g`` from 0, for each tile row ``t`` from 0, the 256 words of
tile ``(t, c)`` in word order, with ``fs_rd_last`` on word 255 and
``fs_rd_addr`` as on the write port. Between frames the word expected is
word 0 of tile (0, 0).

Between frames any word is the next frame's first word. A wrong one is a
broken first word: it sets the frame-store order error, tile (0, 0) of the new
frame is taken as complete, and the frame goes on. Within a frame, a word whose
address is not the one expected, or whose ``fs_rd_last`` does not match its
word index, sets the error. The tile being filled, which at a tile boundary is
the tile expected next, is then taken as complete, and the block drops words,
the failing one first, up to the next word 0 whose tile comes later in the
frame's order. The tiles skipped on the way are taken as complete as well, and
places that a broken or skipped tile did not receive hold unspecified values.
Dropped words are not checked and do not set the error again, and the number
and flags of the outputs do not change.

Because the address carries no group, a word 0 is taken at its tile's first
place in the order after the break. A later group's copy of tile column ``c``
begins only with a word 0 of tile (0, ``c``) that follows word 255 of tile
(``TR-1``, ``c``), so a single broken address inside a copy does not put the
block a group off. In tile column 0 such a word begins the next copy while the
frame has one left. Otherwise a word 0 of tile (0, 0) ends the frame under way
only if it follows word 255 of tile (``TR-1``, ``TC-1``), and the frame's
remaining tiles are then taken as complete. A word 255 that was checked and
failed (a repeated one, for example) counts as no such word for the frame's
end. It does still count as the end of its tile column, so with three or more
column groups (a block built with three or four lanes) a repeated word 255 of
a copy's last tile makes the block take the next copy's tile (0, ``c``) a
group late and stay a group off, without a further error, until the next
restart. A block built with two lanes has two groups at most.

Any other word 0 of tile (0, 0) is dropped, so one broken address never ends a
frame early, except inside the frame's last tile (below). If word 1 of tile
(0, 0) follows the dropped word at once, the frame store has cut the frame
short and gone on with the next one. The block then takes the frame's
remaining tiles as complete and begins the next frame with word 1 as a broken
first word, without setting the error again. This needs a frame that has taken
a word in order after its first word, because before that the two words may be
the frame's real start after a broken first word, or a repeated word 0. It
does not apply in tile column 0 with column groups, where the two words may
begin a group's copy of tile (0, 0) that the block has not reached yet.

Once the frame's last tile has been taken as complete after a break, the block
looks for the next frame's first word. The word that follows word 255 of tile
(``TR-1``, ``TC-1``) is that word, and a wrong one is a broken first word.
Elsewhere a word 0 of tile (0, 0) is held and begins the next frame only if
word 1 of tile (0, 0) follows it. A later word 0 of tile (0, 0) takes the
place of a held one, and other words are dropped. A word 0 of tile (0, 0) that
fails inside the frame's last tile, where the frame store has cut that tile
short, is judged in the same way and not dropped with the error. A frame that
has taken no word in order after its first (a one-tile frame begun by a stray
word, for example) holds no word 0: its words are dropped up to the word after
word 255 of tile (``TR-1``, ``TC-1``), so that the frames after it stay paired
with their positions.

The next frame's first tile can fill before pass 2's frame start, since that
needs no size. Once it is full, ``fs_rd_ready`` stays low until the frame
start, when the tile buffer has the new frame's size.

The frames after a broken one are exact where the frame store sends them
intact. The cost of one fault is the broken tile, the tiles that it skips and,
at a frame's end, the next frame's tile (0, 0), or the next frame where the
broken one had taken nothing after its first word. Two faults can cost more.
Some faults are not found: a frame cut short right after its first word, and,
with column groups, a frame cut short inside tile column 0 before its last
tile. The block then takes the next frame's words as the rest of the broken
frame, and the frames that follow are paired with the wrong positions, or a
group off, until the next restart.

Tile buffer, pass 2
~~~~~~~~~~~~~~~~~~~

Each word from ``fs_rd`` is stored across the four banks of the filling half at
the word's index, so a read of one address returns four rows of one column. A
round-robin reader hands one whole word (four samples) a cycle to a lane whose
8-sample input queue has room. A lane reads its columns in context order, one
32-sample segment each. The halves swap when the filling half has received
word 255 and every enabled lane has finished its segments of the draining
half.

Column contexts
~~~~~~~~~~~~~~~

A lane processes, for each tile row, the segments of its columns in context
order (context ``j`` holds column ``l + jL`` of the current group, for
``j = 0 .. C-1``, where that column exists). Each context keeps the column's
four open sums, its last edge, and its run state. The lane swaps contexts at
each segment end.

The pass-2 position stream follows the same order: for each tile row, for each
context in order, the words of the column's edges that fall in the segment's
rows ``32t`` to ``32t+31``, with SEGEND on the last, or a single EMPTY word
where no edge falls in the segment. By the ownership rule, a right edge ``e``
belongs to tile row ``t`` when ``32t < e <= 32t+32``, and a left edge when
``32t <= e < 32t+32``. A pass-2 edge never exceeds ``SH``, so every edge lies
in a tile row of the frame. EOF is on the LAST word of the frame's last run on
the lane, which is usually in the last group of the last tile column. In a
narrow frame a lane may have no column there, and its EOF then comes on the
last LAST word that it has.

Outputs leave on ``vout`` in the order in which they close, so one lane's
stream interleaves its columns by segment. ``vout_tlast`` marks a run's last
output and ``vout_tuser`` the lane's first output of a frame.

Errors
------

Each error sets a sticky bit (:doc:`interface`) and never stops the block.

=================================  ==========================================
case                               outcome
=================================  ==========================================
edge that does not rise            the open output is emitted as zero, as the
                                   run's last output; words are dropped up to
                                   the next FIRST or START, and (pass 1)
                                   samples up to the run's ``vin_tlast``
``vin_tlast`` before the LAST      the open output is emitted as zero, as the
edge (pass 1)                      run's last output; words are dropped up to
                                   the next FIRST or START
pass-1 output past the run's       dropped at the tile buffer
expected count
pass-2 edge outside its segment,   that column's context alone fails: its open
or an edge that does not rise      output is emitted as zero, as the run's last
                                   output, and its words are consumed to
                                   SEGEND or EMPTY in each segment, without
                                   output, until it gets a new FIRST or START.
                                   A FIRST outside its segment opens the run,
                                   whose output 0 is emitted as zero, as the
                                   run's last output. A START ends a failed
                                   context and opens a new run, whose first
                                   output is emitted as zero, because its left
                                   edge (0.0) lies in samples that the failed
                                   run has already consumed.
pass-2 column still open at the    as above
end of its last tile row
``fs_rd`` word out of order        see Tile order and column groups
=================================  ==========================================

Other lanes and, in pass 2, the other columns of the lane are not disturbed.

Reset, modes and frame synchronisation
--------------------------------------

The modes are off, bypass and resampling, chosen by CTRL.ENABLE and
CTRL.BYPASS. BYPASS wins. In bypass, video-in lane ``j`` goes to video-out lane
``j`` through two register stages, with ``vin_tready`` following the video-out
ready, and the lanes, tile buffers, position and frame-store ports are idle
with their clocks gated. In bypass every video lane passes, whatever LANE_EN
holds. In off mode no port transfers.

BYPASS, ENABLE and LANE_EN take effect only when both passes are idle. Each
lane counts the frames that it has begun, by the ``vin_tuser`` samples that it
has taken in resampling or passed in bypass. On a change the sequencer stops
taking frames at video in, at the start of the same frame on every lane. A
lane holds ``vin_tready`` low on the ``vin_tuser`` sample of a frame that no
lane has begun yet, and a frame that some lane has already begun is finished
on every lane. For example, if lane 1 has taken the first sample of frame 5
while lane 0 is still in frame 4, both lanes finish frame 5 and stop at the
start of frame 6. In bypass a lane is idle in a cycle in which its
``vin_tvalid`` is low. A lane that has been idle for 31 cycles also counts as
stopped if it has carried no frame since the last change, so that a lane
without video never holds a change. A lane that has carried a frame counts as
stopped only once it has been idle for 16,383 cycles (110 us at 148.5 MHz,
106 us at 154.69 MHz), because a rest
between rows and the end of a frame look the same at video in, and then
whatever frames the other lanes have begun. A rest inside a bypass frame must
therefore be shorter than that, as line blanking is, a lane that pauses that
long inside a frame ends it there, and a source that stops for good, or a lane
that loses its video, holds a change for no longer.
In resampling, pass 1 then finishes the
frames begun and pass 2 every frame that pass 1 has written. Leaving bypass, the two bypass
register stages empty, so no bypass sample is lost. The sequencer then
switches and raises ready again. While a change waits, neither pass takes a
new size, so the frames that the drain finishes keep the sizes in force. A
change costs up to two frames.

The frame sizes are separate. Each pass takes its own size register at its
own frame start, so a zoom can change sizes frame by frame while the two
passes work on different frames. Pass 1's frame start is the cycle in which
every enabled lane has finished the previous frame with its EOF run. Pass 2's
is the cycle in which every enabled lane has finished its last segment of the
frame (its last context in the frame's last tile row, in the last group and
tile column in which it has a column) and the tile buffer has taken the
frame's last tile, the last group's copy of tile (``TR-1``, ``TC-1``). Pass 2
ends frames by this order and not by EOF, so the EMPTY words and tiles that
follow a lane's EOF word belong to the frame, and the next frame, with its
size, starts after them. A lane that finishes early holds the next frame's
position words until then. After a restart, pass 1's first frame starts in
the cycle in which its lanes are released to begin it (see below), and pass
2's when the block takes the frame store's first word. A zoom must therefore
write each frame's size while the frame before it is under way in its pass,
with two configuration handshakes to spare at each end. For pass 1 that is
after the last video-in lane has begun the previous frame and before the last
lane finishes it, which also covers a take at the release after a restart.
For pass 2 it is after the previous frame start and before the lanes finish
that frame. After a ``vclk`` reset, pass 2's first frame can be two frames
after the one that it was reading (below), and it takes P2_SIZE as it stands
at the frame store's first word, so software that paces the zoom by frames
must have written that frame's size by then. The reset clears FRAMES, which
shows it.

Position sources restart on request. ``pos1_restart`` and ``pos2_restart`` are
high from reset and while the block enters resampling mode. They fall only
after two further configuration handshakes have completed in the new mode, so
that size registers written just after the mode register are in force for the
first frame. While a restart is high the source discards whatever it has of
the current frame. After it falls, the source sends from the first word of the
frame that the pass begins, which the next two paragraphs name for each pass.
A block that drops positions up to an EOF cannot do this, because its FIFO may
already hold the next frame's first words when the reset comes.

The frame store's read stream restarts with ``pos2_restart`` in the same way.
While ``pos2_restart`` is high ``fs_rd_ready`` is low, and the first word that
the block takes after it falls must be word 0 of tile (0, 0) of the first whole
frame after the one that the frame store was sending when the restart rose
(or of the next whole frame, if it was between frames). A frame that pass 1 was
writing when a ``vclk`` reset came is not whole, since its last tiles were never
written. Every pass-2 position source sends that same frame first, whichever
frame its own lane had reached. The block cannot find the frame start in the
stream by itself, because with fewer lanes than built each tile column is sent
``G`` times and every group's copy begins with the same addresses. So the
block takes the first word after the restart as a frame's first word, and any
other word there is a broken first word (Tile order and column groups): it
sets the order error, tile (0, 0) is taken as complete, and the frame goes on
with the positions that the sources send. The frame that the store was
sending is the one of which the block had taken a word. A frame store that
goes on with that frame, or sends it again from its first word, breaks this
rule. The order error shows a store that goes on, except in a frame one tile
column wide, with fewer lanes than built, where it goes on at the start of a
group's copy, and it never shows a store that sends the frame again. The
frames that follow are then paired with the wrong positions, or a group off,
until the next restart.

Video in needs no such hold, because the block finds the frame start there
itself. Each enabled lane drops video in up to its next ``vin_tuser`` sample
and holds it, counting the runs (``vin_tlast`` samples) that it drops on the
way. Each count ``d`` is judged against the lane's own share ``n`` of a frame
of P1_SIZE as it stands at the end of the restart. Lane ``l``'s share is
``TC`` times the sum over the tile rows of the rows ``r`` of each tile row with
``r mod L = l`` (at 3840 x 2160 on two lanes, 129,600 runs for each lane; at
64 x 3 on two lanes, four for lane 0 and two for lane 1). The lane's part is
``floor(1024 d / n)``, or more than 1024 where ``d`` exceeds ``n``. Once the
restart has ended and every enabled lane holds a ``vin_tuser`` sample, a lane
was a frame behind at the restart if the largest part of any lane exceeds
this lane's part by 513 or more and is itself 1024 or less. A lane a frame
ahead drops only the rest of the frame after the one under way,
whose size a zoom has written to P1_SIZE by then, so a lane that dropped more
than its share was in a larger frame and never counts as ahead. A lane that
was a frame behind drops one more frame, up to its next ``vin_tuser`` sample,
and holds that. Every lane then begins the first frame that no lane had begun
at the restart, which is the frame that the pass-1 position source sends
first, and at worst one frame is lost beyond those that the restart drops
anyway. That frame takes P1_SIZE as it stands when the lanes are released, so
a zoom that writes each frame's size in the window above gives the same frames
with or without a reset.

The video source's lanes must therefore stay within half a frame of each
other, counted in each lane's share of the next frame (the size that P1_SIZE
holds), for the rest of the frame under way as for the next. Runs are counted
whole, so a lane inside a run counts it as dropped, and the bound is half a
frame less ``1/n`` of the smallest share ``n``, less a step of 1/1024. That
holds where the smallest share is three runs or more. Below that the lanes
must be within a run of the same place. In frames of few rows a run is a large
part of a share. At 32 x 3 on two lanes (shares of two runs and one), lane 1
at the next frame's ``vin_tuser`` sample while lane 0 is still in row 0 is
taken for a frame behind. A lane that is misjudged begins a frame other than
the rest, and the video is wrong until the next restart.

A ``vclk`` reset alone clears every lane, both tile buffers and the sequencer,
holds every ready and valid of the ``vclk`` ports low while it lasts, and keeps
the APB registers but ERROR and FRAMES, which it clears. After release the
block takes a configuration snapshot, raises the restart outputs, and
synchronises to frames as above before any result leaves. A ``pclk`` reset
alone returns the registers to their defaults (ENABLE 0, BYPASS 1). The
``vclk`` side takes that configuration as its next mode change, so the frames
that its drain finishes come out as configured before the reset. Each side
resets into the end of a handshake and waits for the other side to finish it,
so the configuration handshake recovers from a reset of either side.

Clocks and crossings
--------------------

=======  ======================================  ================
clock    period                                  port
=======  ======================================  ================
vclk     6.734 ns (stepping 2: 6.4646 ns)        ``vclk``
pclk     20 ns, asynchronous to vclk             ``pclk``
shift    40 ns on both, scan_en and test_mode 1  the same ports
=======  ======================================  ================

The crossings are the configuration into ``vclk``, the status into ``pclk`` and
the two resets. The ``pclk`` side repeats a four-phase handshake without pause.
It raises a request with a snapshot of every configuration register held, the
``vclk`` side captures the snapshot when its synchronised request rises and
answers with an acknowledge, holding a status snapshot for the ``pclk`` side to
capture in turn. The ``vclk`` side therefore always works from a snapshot a few
``pclk`` cycles old, and a register written in one APB write is always taken
whole. A ``pclk`` reset clears only the request and leaves the configuration
snapshot as it was, and a ``vclk`` reset leaves the status snapshot as it was.
A reset of either side therefore never hands the other side a cleared snapshot,
such as a configuration that no register write made, and no asynchronous clear
can meet a capture edge. Each crossing is bounded by a maximum delay of 6.0 ns
that ignores clock latency, with its hold check removed.

Each reset is asserted asynchronously and released through its own two-flop
synchroniser. Outside resampling mode the sequencer also holds the lanes, the
tile buffers and their port slices in reset. That hold reaches each unit
through a synchroniser of the unit's own, placed with it, so that every
release is a short path from a flop beside the unit rather than one net
across the die. In test mode the synchronisers are bypassed so that the reset
ports control every flop.

Floorplan
---------

The floorplan, the power grid, the clock tree and the scan chains are
described with their sizes in :doc:`floorplan`. In short, the die is a
rectangle of 1.6:1 with its long side east-west, sized so that cells fill 62%
of the area that the SRAMs and their 20 um halos leave free. At two lanes there
are 20 SRAMs: the 16 tile-buffer banks and one position FIFO for each lane of
each pass. Pass 1 takes the west half and pass 2 the east half. The banks form
a band along the north edge with their pins facing shared channels, as at any
lane count. The four position FIFOs stand in one row along the south edge,
each in MX so that its pins face the lane above it (at three and four lanes
the FIFOs stand in back-to-back pairs instead). The lanes fill the space
between the two bands in one strip each.

Until the outline was fixed, the die was sized from the synthesised cell
area, with the scan swap and a share for the tree and repair added; at two
lanes that estimate gave 3278.40 x 2048.76 um (6.72 mm2). The outline is now
fixed at 3268.80 x 2042.88 um (6.678 mm2) from the cell area of the first
routed two-lane layout (run 020). Signals use Metal1 to Metal5, and the grid
Metal5, TopMetal1 and TopMetal2.

Budgets
-------

Size and lane count
~~~~~~~~~~~~~~~~~~~

The block was planned at about 105,000 cells, 12,500 for each lane of each
pass at four lanes. ``LANES`` may be 2, 3 or 4, and the first synthesis sets
it to the count whose cells come nearest the planned size. The lanes came out
about twice the estimate, mostly in exact arithmetic (the normalizer's four
24x18 products, the divider, the engine's queues and the pass-2 contexts).
Synthesis gave 143,849 cells at two lanes in run 003, and the frozen RTL gives
the counts below (run 020).

=====  =================  ======================  ===============
lanes  cells synthesised  rate per pass, 148.5    carries
                          MHz (Msample/s)
=====  =================  ======================  ===============
2      148,425            297                     4K30
3      206,544            445.5                   4K30
4      255,463            594                     4K60
=====  =================  ======================  ===============

Two lanes come nearest. The four-lane block also missed the area limit, with
a routed die of 10.33 mm2 against the limit of under 7 mm2 (run 017).
The block is therefore built with two lanes (``RSMP_LANES`` = 2), and the
planned size is corrected to about 148,000 cells synthesised. Nothing is
padded and no function is cut. The RTL, the reference model, the bench and
``make counts`` all still work at 2, 3 and 4 lanes, and a four-lane derivative
for 4K60, with its own outline, is later work.

Throughput
~~~~~~~~~~

A lane takes one source sample per cycle, so two lanes at 148.5 MHz carry
297 Msample/s in each pass, and 309.4 Msample/s at stepping 2. 4K30 needs
3840 x 2160 x 30 = 248.8 Msample/s of active picture. 4K60 needs
497.7 Msample/s, which only four lanes carry. The sign-off goal is
294 Msample/s from the bench's workload, which leaves 1% for the start and end
of a finite run. No stage may lose cycles in steady streaming. Pass 2 is
exactly balanced at four lanes, where ``fs_rd`` delivers 256 words a tile and
the lanes consume its 1024 samples in 256 cycles. At two lanes the lanes take
512 cycles for a tile, so ``fs_rd`` needs only one word every other cycle.

Clock period and stepping 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping 2 runs ``vclk`` at 154.6875 MHz, 6.4646 ns, which takes 0.269 ns from
every path. Only sizing, buffering and moves of at most 3% of instances are
allowed then, with the RTL, SRAMs, pins, tree and scan order frozen. We
therefore repair stepping 1 with 0.35 ns of setup margin at 6.734 ns, after
the clock tree and again after routing, so that no path needs more than
resizing to gain the last 0.269 ns, and every layout run reports slack at both
periods.

Hold is repaired after routing with 0.1 ns of margin. With 0.05 ns the fast
corner was left with +0.023 ns in the flow and +0.056 ns at sign-off (runs 017
and 019). That is too little, because the ECO rounds of stepping 2 upsize
cells and add buffers, which also speed up short paths, and hold must stay
positive at every corner after each round.

SRAM reads
~~~~~~~~~~

At the slow corner an SRAM's clock-to-output is 5.33 ns at a 0.15 ns clock
slew and 9 fF of load, 5.60 ns with the 5% derate. The scan flop's setup is
about 0.32 ns and the setup uncertainty 0.2 ns.

========================  ============  ============
item                      6.734 ns      6.4646 ns
========================  ============  ============
clock-to-output           5.60          5.60
flop setup                0.32          0.32
uncertainty               0.20          0.20
left for skew and wire    0.61          0.35
========================  ============  ============

Each read therefore goes straight into a flop beside the macro, and each SRAM
clock pin must arrive no later than the clock of its read flops at every
corner. An early SRAM clock also helps hold at the SRAM's inputs, which need
up to 0.42 ns at the fast corner.

Ports
~~~~~

Port budgets are shares of the period taken by the logic outside the block,
counted from the mean clock arrival at the port registers. Every port has one
flop inside, so the inside share is a flop and a buffer chain to the pin.

===============  =======  ===============  ================
interface        outside  outside, 6.734   outside, 6.4646
===============  =======  ===============  ================
video in         40%      2.69 ns          2.59 ns
positions        45%      3.03 ns          2.91 ns
frame store      55%      3.70 ns          3.56 ns
video out        45%      3.03 ns          2.91 ns
APB (pclk)       50%      10.0 ns          10.0 ns
===============  =======  ===============  ================

Idle power
~~~~~~~~~~

The line card's budget assumes that the DVE spends most of its air time in
bypass. With the streams stalled, at the inputs or at the outputs, and APB
accesses going on, standard-cell power must stay at or below 15% of full load
(the workload's steady window). Only the root tree, the root gates and their
enable flops, the leaf-gated port slices, the sequencer and the ``pclk``
domain are then clocked. There are ``2 LANES + 5`` root gates, nine at two
lanes: one for each lane of each pass, one for each tile-buffer half and one
for the sequencer's frame logic. Each sits one level below the clock root
and is enabled by a flop beside it, clocked from an ungated leaf of the tree
next to it. The
flop's input means that some stage of the unit can move: an input valid with
room behind it, or work inside with an output credit. It is computed a cycle
ahead, so no logic stands between the flop and the gate.

Scan
~~~~

Full scan uses ``sg13g2_sdfrbpq_1`` flops, swapped in after the floorplan and
stitched by location after global placement into 16 chains: 15 in ``vclk``,
balanced within 10%, and one for the ``pclk`` domain. No chain ends on a
synchroniser's first stage. Every clock gate is ``sg13g2_slgcp_1`` with its
test enable on ``scan_en``. Shift runs at 25 MHz.

Levels
~~~~~~

The block is one flat level, so the sign-off timing is already flat: there is
no lower level whose drop or timing adds to it. The IR-drop limit of 2.5% per
rail is the block's own share of the chip's budget.
