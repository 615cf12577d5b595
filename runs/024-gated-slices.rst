024: gated output slices, bank column gaps of 280 um
====================================================

Commit cf42cbc: the output slices' head and queue slots behind clock gates
(commit 823b003, for idle power) and bank column gaps of 280 um, on the fixed
outline. Synthesis gives 143,448 cells, 23,963 of them registers, and
2,298,450 um2 of standard cells (35,580 um2 less than runs 020 to 022: the
slices' enable multiplexers are gone). ``make gds`` took 15 min 33 s beside a
sign-off run and a power simulation (synthesis 44 s, floorplan 9, placement
91, stitching 9, tree 281, global route 119, detailed route 185, ``8_fix``
152, GDS 43).

==============  ============  ============  ============  ============
stage           setup 6.734   setup 6.4646  hold, slow    hold, fast
==============  ============  ============  ============  ============
placement       +0.268        n/a           -0.596        n/a
tree            +0.358        +0.167        +0.136        +0.100
global route    +0.385        +0.116        +0.152        +0.073
detailed route  +0.389        +0.119        +0.096        +0.023
``8_fix``       +0.388        +0.120        +0.306        +0.119
==============  ============  ============  ============  ============

``8_fix`` repaired hold alone, changing 1,990 cells and routing 197 nets
again, with no router violation, no antenna violation, no unrouted net and
no slew, capacitance or fanout violation (``make check-route`` passes).

Global route left one gcell edge one track over capacity: vertical, at
(2282.4, 1562.4) um, where the east inner bank column meets the pair channel,
on the read tile buffer's lane-buffer outputs going down the column gap to
the pass-2 lanes. A layout of commit 823b003 with 240 um gaps had left two
edges there, and run 022 (240 um, before the slice gates) none. A trial that
held the lane buffers under the bank band during placement made it 37 edges
(their outputs still went up to readers by the banks), so that change was
dropped. The edge stands in ``signoff/pending``.

The vclk tree after routing: 23,696 sinks from 1.796 to 2.418 ns at the slow
corner, mean 1.929 ns, skew 0.623 ns (1% to 99%: 1.844 to 2.172 ns); at the
fast corner 0.795 to 1.018 ns, mean 0.839 ns. pclk: mean 0.982 ns (slow) and
0.428 ns (fast). Every SRAM clock arrives ahead of its read flops at both
corners. Every enable flop sits on an ungated leaf of its own 8 to 14 um from
its gate, with at most 0.083 ns of clock slew at the slow corner, arriving at
1.81 to 2.01 ns.

``make check-floorplan`` meets every target (placed utilisation 0.593 before
the tree), ``make check-scan`` passes (15 vclk chains of 1,580 or 1,581 flops,
the pclk chain of 258, 35 clock gates), and ``make outline`` counts 170,084
cells of 2,861,269 um2 and 4 antenna diodes of 22 um2, 61.4% of the free area
of the fixed outline.

Idle power
----------

A layout of commit 823b003 with 240 um gaps (otherwise as this run) read, by
``make idle-power``: standard cells 235.1 mW at full load, 25.0 mW with the
inputs stalled (10.64%) and 25.0 mW with the outputs stalled (10.62%),
against 15%. The clock gates in the output slices took 17.7 mW off the idle
windows. This run's own figure is in the README's status table.
