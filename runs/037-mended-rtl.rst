037: the mended RTL, its bench runs and three trial layouts
===========================================================

Release 1.0 was checked from its ports against the specification at two,
three and four lanes, and ten RTL faults were found: lanes left on different
frames by a mode change, a ``vclk`` reset or leaving bypass; a pass-2 frame
ended at each lane's EOF word although EMPTY words and other groups' tiles
follow it; an enabled lane without a run in a frame; a ``pclk`` reset whose
drain took the default size; a restart with fewer lanes than built taking a
later group's tile (0, 0) as a frame start; two order-error recoveries that
lost whole frames; outputs closing in sample 4095 emitted as zero; a START
that did not end a failed pass-2 column; a cycle lost on every FIRST-opened
pass-1 run; and a ``pclk`` reset that could hand the ``vclk`` side a cleared
configuration snapshot. The specification's rules that they broke, and the
rules that changed with the mends, are in the specification (Reset, modes and
frame synchronisation; Tile order and column groups; Errors; Clocks and
crossings) and the interface description (Registers).

Bench
-----

The bench got a check of each fault (bench README, runs ``sync``, ``lanes``,
``apb``, ``resets``, ``errors``, ``extreme`` and the workload's lane rate
check), written from the specification without the RTL. In Verilator:

=====  ============================  ====================================
lanes  release 1.0 (commit abdcf33)  mended RTL (commit 7222808)
=====  ============================  ====================================
2      5 of 12 runs pass             12 of 12, 297.0 Msample/s sustained
3      5 of 12                       12 of 12, 431.7
4      5 of 12                       12 of 12, 594.0
=====  ============================  ====================================

The same twelve runs pass at each lane count in the project's simulator on
the mended RTL. On the way, the bench found two faults of the first mends:
a bypass lane paused inside a frame was closed and cut at the switch (step
``bypass_exit``), and at four lanes a broken first word of a frame swapped
the tile buffer before the fill side named tile (0, 0), so that frame's
tiles were filled out of order (step ``order_first``). The deeper entry queue
(one entry more than the divider's depth) was needed for the FIRST-opened
runs: with the FIRST word taken early instead, the workload's lane rate check
still read 17,422 cycles for a frame against the bound of 17,064. The unit
benches and the model's 48 tests pass.

Trial layouts
-------------

Each trial ran the flow in a separate work tree from synthesis, at the
outline and settings of release 1.0.

=========  =======================  =======  =============  ==========  =============
commit     RTL                      cells    groute edges   setup       setup
                                    (synth)  over capacity  6.734 (ns)  6.4646 (ns)
=========  =======================  =======  =============  ==========  =============
abdcf33    release 1.0              143,448  n/a            n/a         n/a
35943dc    first mends              145,618  22             +0.486      +0.216
ffb65bd    multipliers taken out,   145,339  3              +0.480      +0.211
           engine and crossing
36f9f3f    entry slot, bypass idle  146,857  21             +0.452      +0.183
           lanes (routed)                                   (routed)    (routed)
=========  =======================  =======  =============  ==========  =============

The first trial's 22 edges lay at the mouth of the centre channel between
the inner bank columns (x 1584 to 1684 um, y 1325 to 1346 um), among the
sequencer's and the register file's nets, and its synthesis had 2,170 cells
more than release 1.0. Two multipliers of the restart's frame-size threshold
made most of them, so the sequencer now adds ``SH`` once per tile column and
scales the lanes' run gap by shifts. The next trial had 3 edges, the one
after it 21, again in the centre channel but beside the lower inner banks
(y 1519 to 1562 um). Its detailed route ended with no violation, with setup
+0.452 ns at 6.734 ns and +0.183 ns at 6.4646 ns and hold +0.116 ns at the
fast corner after the routed repair, so the figure moves with the placement
rather than with the logic added. No placement change was tried for it;
``signoff/pending`` keeps the overflow as a listed miss.
