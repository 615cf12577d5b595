Integration notes
=================

RSMP is delivered as one hardened block, placed twice on the chip, once per
DVE channel. Both copies come from the same database. These notes say what the
chip must provide around it. Ports, registers and transfer rules are in the
interface description (:doc:`interface`).

The block is built with two lanes a pass. Each lane takes one sample a cycle,
so a pass carries 297 Msample/s at 148.5 MHz and 309.4 Msample/s at stepping
2's 154.6875 MHz. That covers 4K30 (248.8 Msample/s of active picture) but not
4K60, which needs the four-lane derivative. At two lanes ``vin_tdata`` and
``vout_tdata`` are 96 bits wide, ``pos1_data`` and ``pos2_data`` 64 bits, and
the valid, ready, last and user vectors 2 bits. The frame-store words are
192 bits at any lane count. The block contains 20 SRAMs of the kit: 16 tile
banks (``RM_IHPSG13_1P_256x48_c2_bm_bist``) and 4 position FIFOs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), one for each lane of each pass.

The outline, the pin positions, the timing and the power of the routed block
are those of the last layout run. See the README's status table for them.

Hand-off views
--------------

``make views ROUND=N`` builds the views of both revisions: stepping 1's from
its routed database into ``build/views/s1/`` and stepping 2's from ECO round
N into ``build/views/s2/`` (the stepping-2 document, Hand-off views, gives
each file and how it is made):

=========================  ==================================================
view                       use
=========================  ==================================================
``rsmp.gds``               layout, with the kit's SRAMs merged
``rsmp.lef``               abstract for the chip's floorplan and router
``rsmp_CORNER.lib``        timing view at ``slow``, ``typ`` and ``fast``, each
                           written in a run with its corner alone
``rsmp.v``                 routed netlist with the scan chains
``rsmp_CORNER.spef``       parasitics at each corner
``rsmp_CORNER.sdc``        the block's functional-mode constraints with numeric
                           port delays, one per corner, since the budgets count
                           from that corner's clock arrival
=========================  ==================================================

No view has been delivered yet: stepping 1 is not signed off.

Clocks and resets
-----------------

``vclk`` and ``pclk`` enter on the south edge and are asynchronous to each
other. The block's tree has its root near the die centre, so the chip balances
to the latency that the timing views give, not to the pin. ``vrst_n`` and
``prst_n`` may be asserted at any time and are released inside the block
through their own synchronisers. A reset of one domain alone is allowed; the
specification (:doc:`plan`) gives its effect.

In scan test, ``test_mode`` bypasses every reset synchroniser, ``scan_en``
selects shift on all 16 chains and opens every clock gate's test enable, and
both clocks run at 25 MHz.

Sources and sinks
-----------------

The input formatter, the position generators, the frame-store controller and
the keyer are outside the block and sit in the same ``vclk`` domain.

- The position generators watch ``pos1_restart`` and ``pos2_restart``. While
  one is high, its generator discards its current frame. After it falls, the
  generator starts from the first word of the next frame. The block drops
  video in up to each lane's next ``vin_tuser`` and ``fs_rd`` up to word 0 of
  tile (0, 0) by itself.
- The input formatter cuts each source row into tile-row segments, resends a
  straddling sample at the start of the next segment and marks each segment's
  last sample with ``vin_tlast``.
- The frame-store controller stores ``fs_wr`` words at their addresses and
  answers pass 2 in tile-column order, once per column group when fewer lanes
  are enabled than built. A word holds four samples and the two lanes of a
  pass handle at most two samples a cycle, so in steady streaming each
  frame-store port carries one word every other cycle at most, on average.
- The keyer places ``vout`` outputs by the same geometry that fed the pass-2
  positions: one lane's outputs interleave its columns segment by segment.

Port timing
-----------

Each port has one flop inside the block. Outside delays, as shares of the
period from the block's mean clock arrival, are 40% for video in, 45% for the
positions and video out, 55% for the frame-store ports and 50% of ``pclk`` for
APB. The frame-store ports drive up to 50 fF, the others 20 fF, and every
input is driven as by ``sg13g2_buf_4``.

Power
-----

The supplies are ``VDD`` and ``VSS``, brought out as TopMetal2 straps that end
on the die edge. The chip's grid joins them at the strap ends. The block's own
static drop is held to 2.5% per rail, analysed with its sources at those ends,
so the chip's grid must keep its own drop within the rest of the chip's
budget. The SRAM array supply is joined to ``VDD`` inside the block.
