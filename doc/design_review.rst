Design review
=============

The plan was reviewed twice before design work, each time by working concrete
cases through it. The table keeps each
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
       more), and ``fs_rd`` to word 0 of a tile (0, 0) that begins a frame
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
