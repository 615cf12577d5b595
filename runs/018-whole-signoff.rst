018: the whole sign-off run on run 017's layout
===============================================

``signoff run signoff/rsmp.toml -j 4 --record`` on commit 956c198 (run 017's
layout, commit 5545a32, with the open items updated), in modes func and shift
at the slow, typical and fast corners, with the kit's extra DRC rules left out
(``[decks] extra_rules = false``) as a release leaves them out above 10,000
cells. Nothing else heavy ran beside it; the command's own process held about
18 GB throughout, and the DRC decks and the LVS extraction 4 to 7 GB each.

Results
-------

When this record was written, 4 h 5 min after the start, these checks had
reported (notes left out here; the ones that matter are below)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  bench        15 of 15 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  structure    6 of 6 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 931 s
    PASS  placement    3 of 3 items passed, 959 s
    PASS  antenna      1 of 1 items passed, 1400 s
    PASS  gatesim      22 of 22 items passed, 2241 s
    PASS  drc          3 of 3 items passed, 6292 s
    PASS  mutants      2 of 2 items passed, 6454 s
    PASS  grid         7 of 7 items passed, 6670 s
    PASS  rtl          7 of 7 items passed, 8850 s
    PASS  lvs          11 of 11 items passed, 8969 s
    PASS  electrical   19 of 19 items passed, 10867 s
    PASS  parasitics   3 of 3 items passed, 10872 s
    PASS  corners      12 of 12 items passed, 10888 s
    PASS  slack        42 of 42 items passed, 10889 s
    PASS  crossings    5 of 5 items passed, 11446 s
    PASS  power        4 of 4 items passed, 14528 s

Routing, IR, macros, clocks, sdc, constrained, exceptions, goals, faults and
record were still running, and still were 4 h 28 min in, when the session
had to end and the run with it. So the run has no verdict. The same SDC
passes constrained, exceptions and sdc in ``make signoff-early`` on run
017's placed DEF. From the second
hour on the command ran its jobs mostly one at a time, and the routing
check's strips ran between the others. The three strips of the routing
check that had run by then reported Metal1 and Metal3 spacing markers again
(``routing/tile37*.rpt``), of the kind that stands as a tool row in
``signoff/pending``.

Worst slacks from the run's timing reports, with parasitics extracted by the
command at each corner:

======  =====================  ===========  ===========
mode    corner                 setup (ns)   hold (ns)
======  =====================  ===========  ===========
func    slow, 1.08 V, 125 C    +0.331       +0.226
func    typical, 1.2 V, 25 C   +1.298       +0.120
func    fast, 1.32 V, -40 C    +1.833       +0.056
shift   slow                   +3.321       +0.226
shift   typical                +4.426       +0.120
shift   fast                   +5.058       +0.056
======  =====================  ===========  ===========

In shift mode the reset ports are now timed as inputs of the 40 ns test
clock: the worst recovery from ``vrst_n`` through the bypass has +21.3 ns at
the slow corner, and the worst removal has +0.416 ns there and +0.133 ns at
the fast corner. The worst hold in both modes is an ``fs_rd_data`` input into
its port slice (+0.056 ns, fast corner). The worst slew is 0.417 ns at a write bank's clock
pin against 0.595 ns. Run 016's two failures are therefore gone.

Notes from the run
------------------

- ``rtl``: 648 of 121,906 compare points (accumulator products) rest on
  20,000 random cycles, not on a proof.
- ``equiv`` and ``rtl``: compared with ``scan_en`` and ``test_mode`` at 0,
  without the scan outputs.
- ``drc``: the kit's extra rules and the density rules were not run.
- ``crossings``: shift mode only shifts the chains and was not searched.
- ``corners``: the kit's extraction rules are nominal; the command takes max
  and min RC as their capacitance times 1.12 and 0.88.

Mutant survivors
----------------

The draw is the same as run 016's, and so are the six survivors, out of
30 + 20 mutants with 18 and 95 set aside by the command's rule:

==========================================================  =================================================
survivor                                                    why no bench run can catch it
==========================================================  =================================================
``g_lane2[3].width_q`` never reset (``rsmp.sv``)            it copies ``p2_width`` each cycle, which the same
                                                            reset holds at 0, and the lane is released two
                                                            edges later, so it is 0 at release either way
``u_cfg_cdc.u_ack_sync.sync_q1`` never reset                differs only if ``vclk`` stops through a ``pclk``
                                                            reset; the interface now requires both clocks to
                                                            run while either reset is asserted
``g_pos2[0].u_rst_sync.sync_q1`` stuck at 1                 the slice is released one edge early, but its
                                                            ready also waits for ``pos2_restart`` to clear,
                                                            which takes two handshakes or more
``u_tbuf_wr.fill_active_q`` stuck at 1 in the lane ready    every lane marked on implies ``fill_active_q``,
                                                            so the term is redundant
tile SRAM wrapper's read enable (``~wr``) stuck at 1        a bank half is written only while filling and
                                                            read only while draining, so the extra reads
                                                            reach no output; the cost is power in the SRAMs
divider stage-1 valid never reset (``g_lane1[3]``)          every lane reset gives the divider a clock edge
                                                            with its input valid low, which flushes it
==========================================================  =================================================

Each was planted by hand in a scratch copy of the RTL and run through the
eleven bench runs, from zero, random and all-ones power-up states, and
through ten seeds of a scratch stress run that pulses both resets at random
phases, some with ``vclk`` stopped. The ports' traces matched the real RTL's
in every cycle, except for the acknowledge synchroniser in the two seeds that
stopped ``vclk`` across a ``prst_n`` pulse. So no test was added; the RTL is
frozen and these stay as survivors.
