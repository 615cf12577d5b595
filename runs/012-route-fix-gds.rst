012: scan test enables, hold repair after routing, and the first GDS
====================================================================

Commits 5c0e308 to 1234cb4, through ``make gds``. The RTL is that of 5c0e308
(the position FIFO's read decision from flops and the engine's prefetched
head entry). Three things changed in the flow during this run.

The scan shift simulation (``make scan-shift``), run for the first time on
the routed netlist, found the pclk chain never known at ``scan_out[15]``.
Synthesis adds 14 leaf clock gates on the APB registers' enables, and their
test enable came tied low, so 77 of the 262 pclk flops got no clock in
shift. The scan swap now connects every gate's test enable to ``scan_en``,
and the scan check fails on any scan flop or gate whose test enable does not
come from ``scan_en`` through buffers.

After detailed routing, timing was taken for the first time on extracted
parasitics, and five hold checks at SRAM write pins failed by up to
0.508 ns at the slow corner, where global route's estimate had left
+0.116 ns::

    Startpoint: u_tbuf_wr.g_bank[3].bank_wr_q
    Endpoint:   u_tbuf_wr.g_bank[3].u_bank.u_sram (A_WEN)
       2.056   clock network delay at the flop
       2.890   clock network delay at the SRAM
       1.860   library hold time
      -0.508   slack (VIOLATED)

The bank's clock arrives 0.83 ns after the write flop's, and the SRAM's hold
time at the slow corner is 1.86 ns, so the path needs about 2.7 ns of delay.
The new stage ``8_fix`` repairs hold on the extracted parasitics (306
buffers), keeps every unchanged cell in place, strips the wires of the 64
nets whose pins changed or moved, and routes them again. The GDS is streamed
from its DEF by ``scripts/def2gds.py`` with the kit's cell and SRAM layouts.

Figures
-------

==============  ==============  ==============  ============  ============
stage           setup 6.734     setup 6.4646    hold, slow    hold, fast
==============  ==============  ==============  ============  ============
placement       -1.645 ns       -1.793 ns       -0.609 ns     not reported
clock tree      +0.401 ns       +0.131 ns       +0.125 ns     -0.027 ns
global route    +0.489 ns       +0.220 ns       +0.116 ns     +0.074 ns
detailed route  +0.376 ns       +0.106 ns       -0.508 ns     -0.143 ns
8_fix           +0.376 ns       +0.106 ns       +0.134 ns     +0.092 ns
==============  ==============  ==============  ============  ============

Placement, tree and global route use estimated parasitics; the last two rows
use parasitics extracted from the routed wires. Synthesis gave 255,463 cells
and 38,451 registers. The die is 4167.36 by 2604.84 um (10.86 mm2). Global
route left six gcell edges over capacity; detailed routing and ``8_fix``
each ended with no router violation, no antenna violation and no unrouted
net, with 15.85 m of signal wire, 2.20 million vias and 983,077 fill cells.
The vclk chains hold 2,545 or 2,546 flops and the pclk chain 262, and every
SRAM clock arrives ahead of its read flops at both corners. The routed
netlist of this run's first pass (before the test-enable fix) was proved
equal to the RTL in 6 min 50 s. Stage times: synthesis 42 s, floorplan 8 s,
placement 48 s, stitching 7 s, tree 217 s, global route 110 s, detailed
route 213 s, ``8_fix`` 165 s and the GDS 44 s.

The placement's worst paths ran from the position ports into their input
slices, with weak gates driving long wires (a ``nand2_1`` into 0.154 pF
took 1.32 ns), because the slices sat far from their pins. Run 013 keeps the
port slices in strips along their pins' edges.
