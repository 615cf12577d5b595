002: the RTL at four lanes through placement
============================================

The first run of ``make place`` on the project's RTL (commit b06c937, with
``rsmp_accum``, ``rsmp_front`` and ``rsmp_lane`` not yet committed), at four
lanes and a vclk period of 6.734 ns.

Size
----

::

    Note: [FLOW-040] 299431 cells, 44018 of them registers, area 6468603.8; the clock of 6.73 ns is met with 0.16 ns to spare
    cell_area_um2 4566810
    grown_cell_area_um2 5985832
    die_um 4414.08 2758.56

The netlist is still 2.9 times the planned 105,000 cells, and the die that
holds it at 62% is 12.18 mm2, against the limit of 7 mm2. The pass-1 lanes
hold about 28,300 cells each and the pass-2 lanes about 37,300. The outline
therefore stays open, and the floorplan check fails on die area.

Lane membership
---------------

The first placement put 17 gates of the pass-2 tile buffer's control into
lane 1.0's region, at the far west, on the worst path::

    -1.068  u_seq.lanes_on_q[0]$_DFFE_PP0P_/Q  u_tbuf_rd.column_q[2][4]$_DFFE_PN0P_/D  glue 21 lane2_1 1 lane1_0 16 lane2_0 2

Numbered gates took a lane whenever every neighbour with a lane agreed, and
named cells of other modules did not vote, so a lane spread into any logic
that touched it. Every named cell now votes for its own module (lane, FIFO,
tile buffer, sequencer and so on), a gate between two modules joins none, and
only the lanes become regions.

==========================  ==================  ==================
figure                      lanes only vote     every module votes
==========================  ==================  ==================
setup WNS at 6.734 ns       -1.266 ns           -0.950 ns
setup TNS at 6.734 ns       -169.0 ns           -58.1 ns
setup WNS at 6.4646 ns      -1.536 ns           -1.220 ns
setup TNS at 6.4646 ns      -293.9 ns           -65.6 ns
hold WNS                    -0.639 ns           -0.613 ns
final overflow              0.099               0.099
placement runtime           69 s                54 s
==========================  ==================  ==================

Failing paths
-------------

The placed WNS misses the target of -0.34 ns. The worst paths at 6.734 ns,
by start and end, with the logic between by module:

==========  =========================================================  =====================================
slack       start to end                                               logic between
==========  =========================================================  =====================================
-0.950 ns   ``u_tbuf_rd.credit_q`` to a pass-2 bank's ``A_ADDR``       19 gates of ``u_tbuf_rd``, 5 buffers
-0.700 ns   ``test_mode`` to ``u_posfifo`` flops' ``RESET_B``          36 buffers of the reset tree
-0.683 ns   ``u_norm.recip_1`` to ``u_norm.low_carry_2`` (pass 2)      25 gates in the lane
-0.539 ns   ``g_vin[0].u_slice.out_valid`` to a ``u_tbuf_wr`` gate     11 gates across the slice, sequencer,
            enable                                                     lane 1.0 and tile buffer, 6 buffers
-0.459 ns   ``u_front.credits`` to a pass-2 lane's gate enable         13 gates, 4 buffers
==========  =========================================================  =====================================

The bound on ``test_mode`` alone fails at 100 endpoints or more (the report
stopped there), all reset pins of FIFO and ``g_pos1`` slice flops.

At 6.4646 ns the same paths come first, and a FIFO read joins them: a pass-2
FIFO's ``B_DOUT`` into ``u_posfifo.landed_data`` misses by 0.653 ns over two
buffers, which breaks the budget of a read going straight into a flop beside
the macro.

For the RTL: the bank address is computed in 19 levels after
``credit_q``, where it should come from a flop; the two root-gate enables
(``cg_en_q``) are the end of long cones, where the architecture wants them
computed a cycle ahead; the normalizer's carry stage needs one more register. The reset
tree crosses a die that is 1.7 times too large, and ``test_mode`` reaches it
through the synchroniser bypass; it will shrink with the die.

Hold misses by up to 0.613 ns, all into the FIFO SRAMs' inputs from
``g_pos1[*].u_slice.out_data``, with ideal clocks. Hold is repaired after the
clock tree.

Unchecked
---------

No clock tree, routing or fast corner yet. The floorplan check fails on die
area (12.18 mm2) and utilisation (0.56 after placement, against 0.62 planned
with the tree and repair to come).
