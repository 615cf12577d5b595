026: SRAM clock pins within their slew limit
============================================

Commit 0366b79: run 024's flow with each moved SRAM clock pin stepped back
down its branch while the placement estimate reads it over the pins' slew
limit (0.5952 ns at the slow corner). Synthesis, floorplan and placement are
run 024's, bit for bit. ``make gds`` took 18 min 6 s beside the sign-off run
025 and its jobs (synthesis 44 s, floorplan 11, placement 126, stitching 16,
tree 339, global route 123, detailed route 225, ``8_fix`` 173, GDS 29).

The tree stage stepped two pins down one net: ``u_tbuf_rd.g_bank[4]`` and
``u_tbuf_wr.g_bank[0]``. The four banks of the read tile buffer's half 1 then
read 0.458 to 0.554 ns on the placement estimate, where run 024 read 0.775 to
0.883 ns. Every SRAM clock still arrives ahead of its read flops at both
corners.

==============  ============  ============  ============  ============
stage           setup 6.734   setup 6.4646  hold, slow    hold, fast
==============  ============  ============  ============  ============
placement       +0.268        n/a           -0.596        n/a
tree            +0.470        +0.201        +0.116        +0.100
global route    +0.463        +0.193        +0.142        +0.090
detailed route  +0.382        +0.112        +0.035        +0.030
``8_fix``       +0.382        +0.113        +0.324        +0.120
==============  ============  ============  ============  ============

``8_fix`` changed 2,143 cells and routed 175 nets again. ``make check-route``
passes (no router violation, antenna violation, unrouted net, or slew,
capacitance or fanout violation), ``make check-floorplan`` meets every target,
``make check-scan`` passes (15 vclk chains of 1,580 or 1,581 flops, the pclk
chain of 258, 35 clock gates), ``make equiv`` proves the routed netlist equal
to the RTL, and ``make outline`` counts 170,483 cells of 2,870,261 um2 and two
antenna diodes, 61.6% of the free area.

``signoff run signoff/rsmp.toml --only electrical --out
build/signoff/only026`` passes 19 of 19 items in 1,138 s: the slew at the SRAM
clock pins that failed sign-off run 025 is within the limit.

``make idle-power``: standard cells 233.2 mW at full load, 24.96 mW with the
inputs stalled (10.70%) and 24.92 mW with the outputs stalled (10.69%).

The vclk tree after routing: mean 1.944 ns and skew 0.513 ns at the slow
corner (1% to 99%: 1.859 to 2.143 ns), mean 0.846 ns at the fast corner;
pclk 1.004 and 0.438 ns. Every enable flop sits on an ungated leaf of its own
8 to 13 um from its gate, with at most 0.084 ns of clock slew, arriving at
1.83 to 2.02 ns at the slow corner.

Global route left two gcell edges one track over capacity, at the corner of
the east inner bank column on the pair channel, as in run 024; detailed
routing ended clean.
