Design review
=============

The plan was reviewed twice before design work, and its rules for frame
synchronisation and frame-store order recovery twice more when they were
changed, each time by working concrete cases through it. The table keeps each
fault that they showed, what the plan or the specification now does about it,
and the test or run that covers it. Bench runs are named by their ``+test``
argument; model tests by their function in the model's test file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - 12:1 vertical squeeze of 3840x2160 at 60 Hz with overlapping 32-row
       windows reads 10,800 windows, 2.76 M cycles against 2.475 M a frame
     - serious
     - tiles without overlap, read down each tile column; pass-2 runs are whole
       columns with a context per column; SEGEND and EMPTY position words
     - bench ``workload`` (1:1 half-row phase and 12:1 squeeze, sustained
       rate of both passes); bench ``extreme`` (output spanning three tiles)
   * - 2
     - a window at row 1000 needs a top row of 250 in a 7-bit ``fs_rd_addr``
       field
     - serious
     - ``fs_rd_addr`` is tile row, tile column and word, 22 bits, as
       ``fs_wr_addr``
     - bench ``tall`` (32 x 2160, 68 tile rows, both passes)
   * - 3
     - one compare cannot choose between split and hold: 1:3 from 0.5 puts
       0.8333 of a sample into a 1/3-wide output
     - serious
     - the front end tags each edge with whether the next edge lies beyond the
       sample that this edge falls in
     - bench ``magnify`` (1:3 and 2:1 from 0.5, bit-exact, with the
       one-sample-or-one-output assertion); model tests of split and hold
   * - 4
     - ``[1/4096, 3+1/4096)`` over 1000, 4000, 4001, 3047 has an exact average
       of 3000.49992; an 18-bit reciprocal rounded to nearest gives 3001
     - serious
     - the output is defined as the normalizer's arithmetic bit for bit
       (``R = floor(2^40/M)``, round half up, clamp), with the bound
       ``a - 0.5625 < y <= a + 0.5``
     - model tests of the bound over random widths and of this example; every
       bench run compares bit for bit with the model
   * - 5
     - LANES = 3 refused, though it is the only setting between 4 and 2
     - serious
     - LANES = 3 accepted; fixed-priority bank writes with a one-entry holding
       register per lane
     - every bench run at three lanes on the cases' ``lanes3`` folders
       (``tb/README.rst`` gives the command); synthesis counts at 2, 3 and 4
       lanes (``make counts``, runs 003 and 020)
   * - 6
     - LANE_EN = 0x3 leaves columns 2, 3, 6, 7 of every tile without a reader
     - serious
     - column ``x`` to lane ``x mod L``; with ``L`` below ``LANES`` each tile
       column is read once per column group; ``L`` divides ``LANES``
     - bench ``lanes`` (LANE_EN 0x3 and 0x1 through both passes)
   * - 7
     - a ``vclk`` reset in mid-traffic leaves positions of later runs in the
       FIFO, paired with the wrong samples after release
     - serious
     - resynchronisation to frames after a ``vclk`` reset; replaced in the
       second review (row 18) by the restart outputs
     - bench ``resets``
   * - 8
     - with ``vout_tready`` and ``fs_wr_ready`` low, enables built from input
       valids and occupancy keep all eight lanes clocked
     - serious
     - a gate enable means that some stage can move, using the port slices'
       registered readys and the output credits
     - bench ``idle`` (stalled at the inputs, then at the outputs) on the
       routed netlist, powered by ``make idle-power``: 13.82% at the inputs
       and 13.87% at the outputs at four lanes (run 017); at two lanes 17.4%
       (runs 020 and 022) until the output slices' head and queue slots got
       clock gates (commit 823b003), then 10.70% and 10.68% (run 024),
       10.70% and 10.69% on the signed-off stepping-1 layout (run 026), and
       10.67% and 10.68% with ``vclk`` at 6.4646 ns on stepping 2's layout
       (``make idle-power-s2``, run 029)
   * - 9
     - a path repaired to +0.25 ns at 6.734 ns reads -0.019 ns at 6.4646 ns
     - serious
     - stepping 1 is repaired with 0.35 ns of setup margin
     - every stage from the tree on reports slack at both periods, on extracted
       parasitics after routing (runs 012 to 017); sign-off ``slack``: +0.346 ns
       at 6.734 ns (sign-off run 028), and on the same layout +0.076 ns at
       6.4646 ns (sign-off run 029, after ECO round 1 found nothing to repair)
   * - 10
     - sized before the scan swap, a 62% outline grows to 69.5%
     - serious
     - the outline is fixed at RTL freeze from the cell area after scan, tree
       and repair
     - ``make outline`` on the routed layout; at two lanes the outline fixed
       from run 020's routed cell area holds run 022's cells at 61.9% and the
       signed-off layout's (run 026) at 61.6%
   * - 11
     - SRAM read budget taken as 0.8 ns, where 0.61 ns is left at 6.734 ns and
       0.35 ns at 6.4646 ns
     - serious
     - each SRAM clock pin arrives no later than its read flops' clock, at
       every corner, checked before the tree is frozen
     - ``reports/sram_clock.rpt`` of each SRAM and its read flops at the slow
       and fast corners, written at the tree, global route, routing and
       ``8_fix`` of every layout run; ``make clock-corners`` and
       ``clock-corners-s2`` on the routed layouts at the slow, typical and
       fast corners, one corner loaded at a time (every SRAM ahead, worst lead
       0.121 ns at the fast corner, run 026's layout and ECO round 1)
   * - 12
     - a 40 um channel between facing rows with 20 um halos holds no rows,
       yet must hold about 430 interface flops
     - serious
     - shared bank channels of at least 80 um, 60 um at the north edge, column
       gaps sized for the lane buses
     - the floorplan check and the global-route congestion map of each run
       (``make groute`` draws it; runs 013 to 017 and 020 to 026 read it; run
       022 has no gcell over capacity, the signed-off run 026 two edges one
       track over at the east inner bank column, listed as open in
       ``signoff/pending``; the four trials of run 032 left one edge at best)
   * - 13
     - the ``pclk`` domain has 180 to 350 flops against at least 700 in each
       ``vclk`` chain
     - minor
     - 15 ``vclk`` chains balanced within 10%, one ``pclk`` chain alone
     - ``make check-scan`` and the four-state ``make scan-shift`` on the
       routed netlist
   * - 14
     - rising 12.12 edges allow widths of 1/4096, below the plan's 1/64
     - minor
     - the divider covers the whole format
     - divider unit bench (every power of two, extremes, random); bench
       ``extreme``
   * - 15
     - a late ``vin_tlast`` wraps the 24-bit edge
     - minor
     - an edge is at most 0xFFFFFF, so a run's LAST edge lies in its first
       4096 samples, and the samples after it are dropped up to
       ``vin_tlast``; no run needs a sample index past 4095
     - bench ``extreme`` (runs of 4096 samples whose last edge falls in
       sample 4095) and ``errors``; model tests
   * - 16
     - a FIFO holding one entry can read the address written in the same
       cycle
     - minor
     - the FIFO reads from its prefetch register and never the SRAM address
       being written
     - assertion in the FIFO; FIFO unit bench; bench ``apb`` (trickled
       positions)
   * - 17
     - after a ``vclk`` reset alone, with the ``pclk`` side idle, nothing
       starts a new handshake
     - minor
     - the ``pclk`` side repeats the handshake without pause
     - bench ``resets``

Noted, not a fault: a change of BYPASS, ENABLE or LANE_EN drains both passes
and costs up to two frames. The specification says so.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - after a ``vclk`` reset, dropping positions through the next EOF pairs
       frame 0's video with frame 1's positions, since the FIFO may already
       hold the next frame's first words
     - serious
     - ``pos1_restart`` and ``pos2_restart``: position sources restart at the
       first word of the next frame, video is dropped on every lane to the
       ``vin_tuser`` of one frame (a lane found a frame behind drops one
       more), and the frame store's read stream restarts with
       ``pos2_restart`` (rows 26 and 30)
     - bench ``resets``, ``modes`` and ``sync``
   * - 19
     - sizes changed mid-frame reach both passes at once, though they work on
       different frames
     - serious
     - P1_SIZE and P2_SIZE, each written whole and taken at its own pass's
       frame start
     - bench ``apb`` and ``lanes`` (sizes changed between frames)
   * - 20
     - a short pass-1 run leaves its tile incomplete and stalls every lane; an
       overlong one writes into the next row
     - serious
     - per-row output counts: places not written read as zero, outputs past
       the expected count are dropped and flagged
     - bench ``errors`` (early ``vin_tlast``) and ``faults`` (samples ending
       before the left edge, on every lane); model error tests
   * - 21
     - a pass-2 error drops to the next FIRST, losing the healthy columns'
       words and the segment alignment
     - serious
     - only the faulty column's context fails; its words are consumed segment
       by segment until it gets a new FIRST or START
     - bench ``errors`` (edge outside its segment) and ``faults`` (FIRST and
       right edges outside their segments, falling edges and a column with no
       LAST, on every pass-2 lane)
   * - 22
     - an edge on a sample or tile boundary has no defined owner: at 1:1 over
       1440 rows the LAST edge falls in a tile row that does not exist
     - serious
     - a right edge at integer ``n`` closes in sample ``n-1``, a left edge at
       ``n`` opens in sample ``n``; the same rule for segments, tags and the
       engine
     - model tests of edge ownership; bench ``workload`` (aligned 1:1 edges)
   * - 23
     - a pass-1 run at 1:1 needs 33 position words for 32 samples, which
       limits the pass to 576 Msample/s
     - serious
     - START: the run's first right edge with its left edge at 0.0, with no
       FIRST word
     - bench ``workload`` (``FIGURE sustained_msps``)

Engine accumulation
-------------------

The first synthesis gave about 265,000 cells against the plan's 105,000, with
eight 12x13 products in each lane's engine (closing and remainder coverage for
four components). The change to one product per component, by way of the
accumulator ``A`` in the specification's Engine section, was worked through
in the same way before it was built: 14 cases by hand and 20,000 random runs
of a cycle model gave exact sums in every case. The cycle model was a
throwaway and is not kept; the model's tests and the lane bench cover the
rule now.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - a run whose first output is narrower than a sample and which later
       takes a sample whole loses the extra start cycle for real: 33 to 34
       cycles for a 32-output run
     - minor
     - stated in the specification as the one exception to one sample or one
       output a cycle; the uniform zooms of the workload do not meet it,
       since the engine hides the cycle behind the FIRST word
     - lane bench (extra cycle counted); bench ``workload``
       (``FIGURE sustained_msps``)
   * - 25
     - a sign bit on ``A`` is not needed, since every emitted sum lies in
       ``[0, 2^36)``
     - minor
     - ``A`` is 36 bits and wraps
     - lane bench (every output bit for bit against an exact reference)

Frame synchronisation and order recovery
----------------------------------------

The rules for restarts, mode changes from bypass and frame-store order errors
were changed after the ports were seen to break them, and the changed text was
reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - a ``vclk`` reset inside group 0 of a one-column frame at LANE_EN 0x1,
       with the frame store going on: every group's copy begins at tile
       (0, 0) and ends on tile (``TR-1``, ``TC-1``), so no word shows the
       frame start, and the block began on group 1's copy
     - serious
     - the frame store restarts with ``pos2_restart``, and the first word
       after the restart is taken as a frame's first word; a store that goes
       on sets the order error
     - bench ``resets`` (steps ``groups``, ``groups_one`` and
       ``groups_bad``)
   * - 27
     - after a restart, one broken first word made the block drop that whole
       frame while the positions sent it, so the tiles ran a frame ahead of
       the positions until the next restart
     - serious
     - that word is a broken first word of the frame: tile (0, 0) is taken as
       complete and the frame goes on
     - bench ``errors`` (step ``first_word``)
   * - 28
     - two broken words in one frame with no word 0 of a later tile after
       them: the next frame's tile (0, 0) was dropped and ``fs_rd`` ran a frame
       ahead
     - minor
     - a word 0 of tile (0, 0) that follows word 255 of tile (``TR-1``,
       ``TC-1``) ends the broken frame
     - bench ``errors`` (step ``order_end``)
   * - 29
     - a word in mid-frame that names tile (0, 0) ended the frame early and
       cost the next two frames; with two groups the text did not say whether
       a later group's tile (0, 0) is taken
     - serious
     - such a word is taken at its tile's next place in the frame, if any,
       and is dropped otherwise
     - bench ``errors`` (step ``order_mid``)
   * - 30
     - the frame that each source sends first after a restart was not named,
       though the pass-2 lanes and the frame store can be on different frames
     - minor
     - pass 1: the first frame that no video-in lane had begun; pass 2: the
       frame store's first whole frame after the one that it was sending
     - bench ``resets`` (steps ``groups``, ``groups_one`` and
       ``groups_bad``); bench ``resets`` and ``sync`` (``vclk`` resets with the
       lanes on two frames)
   * - 31
     - a ``vclk`` reset while pass 1 writes frame K leaves K torn in the
       frame store, and pass 2 could read it first
     - serious
     - the frame store's first frame after a restart is a whole one; a rule
       for the frame-store controller in the integration notes
     - not testable at the ports (the bench's frame store sends whole frames)
   * - 32
     - a zoom from 143x32 to 17x2: lanes 4 and 2 runs short of frame 0's end
       were taken to be a frame apart, since the runs were judged against the
       next frame's size, and the lanes began different frames
     - serious
     - a lane that dropped more runs than its share of a frame of P1_SIZE
       never counts as ahead (lane 0's share until row 43)
     - bench ``sync`` (step ``zoom``)
   * - 33
     - at three lanes lanes 0 and 1 take 11 of every 32 rows, so the bound of
       ``TC`` times ``SH/L`` rounded up was short and a lane a frame ahead was
       never found
     - serious (three lanes)
     - lane 0's share rounded up tile row by tile row
     - bench ``sync`` (step ``ahead``, at three lanes)
   * - 34
     - during a zoom, with a lane already in the next frame at the restart,
       the frame begun is one frame later than the size that P1_SIZE holds
     - serious
     - mended in the RTL (row 44)
     - bench ``sync`` (step ``zoom_behind``)
   * - 35
     - frames of four rows or fewer: whole runs and the lanes' unequal shares
       can turn a skew of a few samples into a frame
     - minor
     - mended in part (row 43); the rest is a bound stated for the source
       (row 48)
     - bench ``sync`` (step ``few_rows``)
   * - 36
     - a bypass source resting 200 cycles between rows: a change completed in
       the rest and cut the frame under way
     - serious
     - a lane that has carried a frame counts as stopped only after 16,383
       idle cycles
     - bench ``modes`` (steps ``rest`` and ``rest_whole``) and
       ``sync`` (step ``bypass_stop``)
   * - 37
     - a bypass lane that loses its video while another goes on, or a source
       cut as one lane crosses a frame start, held a change for ever and
       stalled the other lanes
     - serious
     - the 16,383-cycle rule holds whatever frames the other lanes have begun
     - bench ``sync`` (step ``bypass_lost``)
   * - 38
     - "idle" was not defined for a bypass lane; counted as cycles without a
       transfer, a long ``vout`` stall could end a frame at a change
     - minor
     - idle is ``vin_tvalid`` low
     - not tested beyond the bench's bypass runs with ``vout`` stalls
   * - 39
     - with fewer lanes than built and one tile column, a broken word that
       names a tile of a later group's copy leaves the fill side a group off
       with no further error
     - minor
     - mended in the RTL (row 46)
     - bench ``errors`` (step ``order_group``)
   * - 40
     - the interface description did not name the first frame after a
       restart or the new drop rules, so a bench written from it could not
       check them
     - minor
     - stated there
     - the bench checks above
   * - 41
     - a broken word in a frame's last tile: the rest of that tile was taken
       as a broken first word of the next frame, which set the error again
       and lost that frame and the pairing of the ones after it
     - serious
     - after a broken last tile, words are dropped up to the next frame's
       first word without a new error
     - bench ``errors`` (steps ``order_last`` and ``order_one``)
   * - 42
     - a broken word whose address names the next tile's word 0 was judged
       again after the error and taken as that word, so the real word 0 was
       dropped and the next tile was lost as well
     - minor
     - the failing word is dropped with the error
     - bench ``errors`` (step ``failed_word``)

Restart alignment and order recovery, second round
--------------------------------------------------

Four more cases of the same causes were seen at the ports, at 2, 3 and 4 lanes,
and mended in the RTL. The changed text was then reviewed twice more by
working cases through it, which showed the faults of rows 47 to 59 and, on the
text that followed, those from row 60 on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - frames of few rows after a ``vclk`` reset (64 x 3 on two lanes, each
       lane one sample into frame 1): lane 0 drops 4 runs and lane 1 drops 2,
       a raw difference above ``TC SH / 2L``, so lane 1 was taken to be a
       frame behind and pass 1 stalled
     - serious
     - each lane's count is judged as a part of its own share of a frame
     - bench ``sync`` (step ``few_rows``, at 64 x 3, 30 x 4 and 29 x 7)
   * - 44
     - a reset during a zoom with lane 1 one sample into frame 1 and lane 0
       four runs short of frame 0's end: lane 0 was rightly found behind, but
       frame 2 was built at frame 1's size
     - serious
     - pass 1 takes P1_SIZE again when its lanes are released to begin the
       first frame
     - bench ``sync`` (step ``zoom_behind``)
   * - 45
     - the frame store cuts a frame's last tile short and goes on with the
       next frame, or sends a broken first word after a broken last tile: the
       next frame was lost and the ones after it paired with the wrong tiles
     - minor
     - the word after word 255 of the last tile is the next frame's first
       word; elsewhere a word 0 of tile (0, 0) followed by word 1 begins it
     - bench ``errors`` (steps ``order_cut`` and ``order_next``)
   * - 46
     - one tile column with fewer lanes than built: a broken word 0 of tile
       (0, 0) inside group 0's copy was taken as group 1's copy, and the
       block stayed a group off
     - minor
     - a later group's copy begins only after word 255 of the column's last
       tile
     - bench ``errors`` (step ``order_group``)
   * - 47
     - pass 2's first frame after a ``vclk`` reset during a zoom took
       P2_SIZE at the end of the restart, which holds an earlier frame's size
       because the store skips to its next whole frame; with a narrower
       frame the block waited for tile columns that never came
     - serious
     - pass 2 takes P2_SIZE with the frame store's first word after the
       restart; the zoom's window is stated
     - bench ``sync`` (step ``zoom_pass2``)
   * - 48
     - in frames of few rows, a lane inside a run counts it as dropped, so
       lanes a run apart can still be taken for a frame apart (32 x 3 on two
       lanes)
     - serious (frames of few rows)
     - none possible from whole runs; the bound on the source's skew (half a
       frame less one run of the smallest share) is stated
     - bench ``sync`` (step ``few_rows`` checks the lanes in step at the
       frame start); the bound itself is not tested
   * - 49
     - "during the frame before" was undefined while the source's lanes are
       on different frames, so a size written late in one lane's frame came
       after the other lane had begun the frame
     - serious (text)
     - the window for a size write is stated for each pass
     - none (a rule for software)
   * - 50
     - pass 2's frame start was given by the lanes alone, though trailing
       group copies that hold no column still belong to the frame
     - minor (text)
     - the frame start also waits for the frame's last tile, as the RTL does
     - not tested on its own
   * - 51
     - with one tile column and column groups, word 255 of tile
       (``TR-1``, 0) is also that of (``TR-1``, ``TC-1``): the text did not
       say whether a following word 0 begins the next copy or ends the frame
     - minor (text)
     - it begins the next copy while the frame has one left
     - bench ``errors`` (step ``order_group``) and ``resets`` (step
       ``groups_one``)
   * - 52
     - word 255 of the last tile sent twice: the repeat was taken as the next
       frame's broken first word and the real word 0 then ended that frame,
       so every later frame was one off
     - minor
     - a word 255 that fails its own check is no frame end
     - bench ``errors`` (step ``order_twice``)
   * - 53
     - a tile cut short before the frame's last: the block took the next
       frame's words as the rest of the broken frame, and the frames after it
       were paired with the wrong positions until a restart
     - minor
     - a dropped word 0 of tile (0, 0) followed by word 1 ends the frame and
       begins the next one, except in tile column 0 with column groups, which
       is stated
     - bench ``errors`` (step ``order_short``)
   * - 54
     - a failing word 0 is dropped, so a tile cut short at a copy's boundary
       also costs the next copy's tile (0, 0)
     - minor
     - none; the cost of a fault is stated (one tile, not the copy)
     - none
   * - 55
     - the rounding of the parts, the bar of "more than one half" and the
       unit of the whole-share check were not given
     - minor (text)
     - ``floor(1024 d / n)``, a difference of 513 or more, and more than the
       share in runs
     - bench ``sync`` (steps ``few_rows``, ``zoom``, ``zoom_behind`` and
       ``ahead``); the bar of 513 itself is not tested
   * - 56
     - the cycle in which pass 1's first frame takes its size after a restart
       was not pinned
     - minor (text)
     - the cycle in which the lanes are released
     - bench ``sync`` (step ``zoom_behind``)
   * - 57
     - whether a second word 0 of tile (0, 0) replaces a held one was not
       said
     - minor (text)
     - it does
     - none
   * - 58
     - the restart paragraph's exception lacked "fewer lanes than built",
       its effect (a group off), and what "the frame that the store was
       sending" means at a frame boundary
     - minor (text)
     - stated: the frame of which the block had taken a word
     - bench ``resets`` (step ``groups_bad``)
   * - 59
     - the 64 x 3 example named no lane count
     - minor (text)
     - "on two lanes"
     - none
   * - 60
     - pass 1 takes a frame's size when every lane has finished the frame
       before, so a size written in the blanking after it, inside the window
       as then written, came too late without a reset and in time with one
     - serious (text)
     - the window ends before the last lane finishes the frame before
     - none (a rule for software)
   * - 61
     - after a ``vclk`` reset with pass 1 inside a frame, pass 2's first frame
       is two frames after the one that it was reading, whose size a zoom
       paced by pass-2 frames never wrote
     - serious (text)
     - stated: the frame takes P2_SIZE with the store's first word, and the
       reset clears FRAMES, which software can read
     - bench ``sync`` (step ``zoom_pass2``, with the size written before the
       store's first word)
   * - 62
     - one-tile frames: a repeated word 255 began a frame, whose search then
       held the next frame's word 0 and began a frame too many, so every
       later frame was one off
     - serious (after a fault)
     - a frame that has taken nothing after its first word holds no word 0;
       its words are dropped up to the word after word 255
     - none (no bench step yet)
   * - 63
     - "taken a word since its first" was ambiguous: counting word 0, a
       repeated word 0 was taken for a frame cut short
     - minor
     - a word taken in order after the first word; a frame cut right after
       its first word is stated as not found
     - none (no bench step yet)
   * - 64
     - two rules claimed a failing word 0 of tile (0, 0) in the frame's last
       tile; "the tile being filled" was undefined at a tile boundary; a
       wrong word between frames was not said to be a broken first word
     - minor (text)
     - the last tile is named as the exception; the tile being filled is the
       one expected next; the rule between frames is stated
     - bench ``errors`` (steps ``order_cut`` and ``first_word``)
   * - 65
     - "fails its own check" was undefined for words that arrive while words
       are dropped
     - minor (text)
     - dropped words are not checked; a word 255 that was checked and failed
       is no frame end
     - bench ``errors`` (step ``order_twice``)
   * - 66
     - the cases that are not found were stated too broadly (a cut in the
       last tile is found) and the reason misworded
     - minor (text)
     - "inside tile column 0 before its last tile"; "a copy that the block
       has not reached yet"
     - none
   * - 67
     - the bound on the source's skew is negative for shares of one or two
       runs, and the effect of a misjudged lane was not stated
     - minor (text)
     - the bound holds from three runs; below that the lanes must be within
       a run; the effect is stated
     - none
   * - 68
     - with a larger frame under way, the unit of the bound was ambiguous
     - minor (text)
     - counted in shares of the next frame, for the frame under way as for
       the next
     - bench ``sync`` (step ``zoom``)
   * - 69
     - the size used for the next frame's words before pass 2's frame start
       was not stated
     - minor (text)
     - the first tile fills, which needs no size, and the port then waits for
       the frame start
     - not tested on its own
   * - 70
     - a frame store that sends the interrupted frame again from its first
       word after a restart is never shown by the order error
     - minor (text)
     - stated with the other case
     - none
   * - 71
     - with three or more column groups (LANE_EN 0x1 at three or four
       lanes), a repeated word 255 of a copy's last tile still counts as the
       end of its tile column, so the next copy's tile (0, ``c``) is taken a
       group late and the block stays a group off (seen by the bench at
       three and four lanes)
     - minor (after a fault; not in the block as built)
     - none in this release; stated in the specification
     - bench ``errors`` (step ``order_twice`` repeats the word of the
       next-to-last group's copy, which avoids the case)
