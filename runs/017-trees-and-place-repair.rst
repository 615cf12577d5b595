017: scan-enable and reset trees, setup repair at placement, SRAM clock moves
============================================================================

Run 017 is commit 5545a32, the layout that the whole sign-off run 018 reads
(``make gds``; the record commit that follows changes no flow input). It
answers run 016's two failures and the placed slack of run 015:

- Shift-mode reset timing: in test mode the reset ports drive every reset pin
  through the synchronisers' bypass. The shift mode now times ``vrst_n`` and
  ``prst_n`` as inputs of the 40 ns test clock with the 20% share that the
  other ports have, recovery and removal both checked, since the tester
  drives them on the test clock (commit 3179658). The flow's own mode keeps
  the 6.0 ns bound and now also checks the ports' removal at the
  synchronisers, which the ports reach directly in every mode, so that hold
  repair covers it (commit 5cc404d): on the layout built just before that
  change the flow read +0.041 ns there at the fast corner.
- SRAM clock slew: an SRAM clock pin no longer moves onto a net that a clock
  gate drives (commit 414e76d). Read banks 3 and 7 now hang on tree nets, and
  no pin is over a slew, capacitance or fanout limit after routing.
- Placed slack: balanced trees for ``scan_en`` and the reset nets, a second
  ``repair_design`` after legalisation and setup repair with ideal clocks in
  placement (commit 5545a32, ``doc/floorplan.rst``).

Timing
------

Slow corner for setup, both corners for hold, from the stage reports
(``reports/summary_*.rpt`` of each stage):

==============  ==============  ==============  ============  ============
stage           setup 6.734     setup 6.4646    hold, slow    hold, fast
==============  ==============  ==============  ============  ============
placement       +0.285 ns       +0.016 ns       -0.681 ns     not reported
clock tree      +0.373 ns       +0.104 ns       +0.103 ns     +0.054 ns
global route    +0.437 ns       +0.219 ns       +0.065 ns     -0.024 ns
detailed route  +0.242 ns       +0.121 ns       +0.034 ns     +0.021 ns
8_fix           +0.242 ns       +0.121 ns       +0.179 ns     +0.023 ns
==============  ==============  ==============  ============  ============

Placed TNS is 0 at 6.734 ns, against -253.5 ns in run 015; hold at
placement is read with ideal clocks and repaired after the tree. The trees
of the 16 scan-enable and reset nets took 6,599 buffers (``scan_en`` 5,500
in 5 levels), and placement's setup repair then removed 4,159 buffers,
inserted 2,158 and resized 13,425 cells in 20 s, sizing most tree buffers
down to ``buf_1``. ``8_fix`` changed 417 cells and routed 53 nets again.

The routed stage shows no router violation, no antenna violation, no
unrouted net and no slew, capacitance or fanout violation
(``make check-route``). Every SRAM clock arrives ahead of its read flops at
both corners (``reports/sram_clock.rpt``). vclk sinks arrive between 2.181
and 2.647 ns at the slow corner (1% to 99%: 2.196 to 2.517 ns), 0.976 to
1.164 ns at the fast one; pclk between 0.583 and 0.627 ns.

Layout
------

295,231 cells of 4.83 mm2 outside the 845,584 fill cells, 61.7% of the free
area on the frozen outline. Global route left 15 gcell edges over capacity
by one track each (``6_groute/reports/congestion.rpt``): six in the gap
between the two eastern bank columns, between their row pairs; three on the
channel under the bank band, where column gaps open onto it (y = 1,822 um);
and four at the inner edge of the west port strip (x = 190 um), where the
pass-1 position slices meet the lanes.
Detailed routing ends with no violation. Wire is 15.87 m with 2.22 million
vias. The vclk chains hold 2,545 or 2,546 flops and the pclk chain 262
(``make check-scan``). Stage times: synthesis 47 s, floorplan 12 s,
placement 87 s, stitching 9 s, tree 272 s, global route 196 s, detailed
route 302 s, ``8_fix`` 199 s, GDS 57 s.

Own checks on this layout
-------------------------

==========================  =================================================
check                       result
==========================  =================================================
``make check-route``        pass: no router, antenna, unrouted or electrical
                            violation; setup +0.242 ns, hold +0.023 ns
``make check-scan``         pass: 16 chains, vclk 2,545 to 2,546, pclk 262
``make scan-shift``         pass: 16 chains, 5,100 shifts on ``8_fix.v``
``make equiv``              ``8_fix.v`` equivalent to the RTL (scan_en and
                            test_mode at 0, scan outputs left out)
``make idle-power``         pass: standard cells 420.3 mW at full load, 58.1 mW
                            (13.82%) stalled at the inputs, 58.3 mW (13.87%)
                            stalled at the outputs
``make signoff-early``      constrained, exceptions and sdc pass on the placed
                            DEF (173,310 timed endpoints, 14 exceptions)
``make check-floorplan``    open only on the die area, which is listed
==========================  =================================================
