013: port slices in edge strips, side pins between the SRAM rows
================================================================

Three trials on commit 1234cb4's RTL and flow, each in a build folder of its
own, with the placement and pin changes that land with this record (trial a
with strips 120 um deep, trial b with 200 um, trial c with 200 um and the
side pins kept between the SRAM rows). Trial a went through ``8_fix``; b and
c went to global route.

Run 012's placement lost 1.645 ns on the path from ``pos1_valid[2]`` to its
slice's ``in_ready`` flop, through five cells of which two unsized gates
drove long wires::

    input51556/X (sg13g2_buf_1)     0.063 pF   0.365 ns
    _282898_/Y   (sg13g2_nand2_1)   0.154 pF   1.320 ns
    _283320_/Y   (sg13g2_a22oi_1)   0.136 pF   2.081 ns

The slice had been drawn toward the lane that reads it. With the slices held
to a strip along their pins' edge during the timing-driven placement, the
port paths leave the list of failing paths. The strips crowded the pins'
corners, though: trial a overflowed at global route in the gap between the
west edge and the south-west FIFO, where the pins beside the SRAM must
squeeze past it. Trial c keeps the west and east pins to the span between
the SRAM rows, which removes that spot.

=======  ==============  ==============  ===============  ===============  ==========
trial    placed, 6.734   placed, 6.4646  groute, 6.734    groute, 6.4646   overflow
=======  ==============  ==============  ===============  ===============  ==========
012      -1.645 ns       -1.793 ns       +0.489 ns        +0.220 ns        6 edges
a        -0.195 ns       -0.465 ns       +0.495 ns        +0.226 ns        33 edges
b        -0.128 ns       -0.398 ns       +0.432 ns        +0.162 ns        31 edges
c        -0.423 ns       -0.693 ns       +0.464 ns        +0.208 ns        16 edges
=======  ==============  ==============  ===============  ===============  ==========

Trial a routed with no router violation and ended ``8_fix`` at +0.453 ns
(6.734 ns) and +0.184 ns (6.4646 ns), hold +0.245 ns slow and +0.104 ns
fast, with no hold repair needed after routing.

In trial c the worst placed path is again the tile buffer's swap decision,
from ``u_tbuf_wr.lane_on_q[1]`` through the lane's ready and valid into
``fill_tile_q`` (-0.423 ns, one endpoint beyond -0.34 ns, the next at
-0.170 ns), where an unsized ``a22oi_1`` drives 0.094 pF in 1.05 ns. Of the
16 overflowing gcell edges, 11 lie where the north-east bank columns' gap
meets the channel under the first bank row, the spot that every run so far
has shown. Both stay open.
