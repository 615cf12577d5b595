004: interface cells held in the SRAM channels
==============================================

The RTL at commit f87e158 (lanes committed, the divider at two iterations a
stage) was placed first as before, then with each SRAM's interface cells held
in a region along its pin edge for the first placement.

Size
----

::

    Note: [FLOW-040] 280277 cells, 36286 of them registers, area 5994843.7; the clock of 6.73 ns is missed by 0.22 ns
    grown_cell_area_um2 5311902
    die_um 4210.56 2631.72

The die that holds this netlist at 62% is 11.08 mm2, still over the limit of
7 mm2, so the floorplan check fails on die area.

Cause
-----

At 6.4646 ns the reads of two SRAMs missed the budget of a read that goes
straight into a flop beside the macro::

    -0.653  g_lane2[0].u_lane.u_posfifo.u_mem.u_sram/B_DOUT[18]  g_lane2[0].u_lane.u_posfifo.landed_data[18]$_DFF_P_/D  repair 2
    -0.187  u_tbuf_wr.g_bank[*].u_bank.u_sram/A_DOUT[*]  u_tbuf_wr.g_bank[*].rd_data_q[*]/D  repair 2

The read flop sat about 800 um from the FIFO, behind an ``sg13g2_inv_1`` that
drove 0.145 pF. Nothing held the interface cells by their SRAM, and the
placement pulled them towards the logic that reads them.

Fix
---

Each cell on a net with a signal pin of exactly one SRAM now goes, for the
first placement, into a region 40 um deep along that SRAM's pin edge, just
outside its halo. That is the channel that the floorplan gives each SRAM for
its own registers. Cells that two SRAMs share, and lane cells, stay where they
were. The lane strips give up 40 um at each end for the channels of the rows
that face them. The floorplan holds 2,070 cells this way.

Figures
-------

========================  ==============  =============
figure                    before          after
========================  ==============  =============
setup WNS at 6.734 ns     -0.523 ns       -0.491 ns
setup TNS at 6.734 ns     -9.951 ns       -5.406 ns
setup WNS at 6.4646 ns    -0.793 ns       -0.760 ns
setup TNS at 6.4646 ns    -72.855 ns      -44.114 ns
FIFO read at 6.4646 ns    -0.653 ns       -0.006 ns
bank read at 6.4646 ns    -0.187 ns       -0.126 ns
hold WNS                  -0.618 ns       -0.621 ns
hold TNS                  -81.630 ns      -119.480 ns
final overflow            0.099           0.099
placement runtime         55 s            75 s
========================  ==============  =============

Hold grows because the SRAM inputs now come from nearer flops. It is repaired
after the clock tree.

Failing paths
-------------

The placed WNS still misses the target of -0.34 ns. At 6.734 ns only 38
endpoints fail:

=========  ===================================================================  ======================
slack      start to end                                                         logic between
=========  ===================================================================  ======================
-0.491 ns  pass-2 ``u_accum.d_cov_close`` to ``u_accum.m_close`` (8 ends)       29 gates in the lane
-0.308 ns  ``u_tbuf_rd.drain_active_q`` to a pass-2 bank's ``A_ADDR``           20 gates, 3 buffers
-0.212 ns  ``vrst_n`` to pass-1 ``oq_valid`` reset pins (6 ends)                31 buffers of the reset tree
-0.186 ns  ``u_tbuf_rd.fill_mode_q`` to a pass-2 bank's ``A_ADDR``              15 gates, 6 buffers
-0.092 ns  pass-1 ``u_recip`` stage ``fraction`` to ``remainder`` (14 ends)     47 gates in the lane
=========  ===================================================================  ======================

For the RTL: the engine's multiply stage (``m_close``) needs its product
split or its operands registered nearer; the pass-2 tile buffer computes its
bank address and enable in 15 to 20 levels, where they should come from a
flop; the divider's first stages at two iterations are at the edge, as the
architecture expects. At 6.4646 ns the same paths fail, with 419 endpoints
in all and the engine at -0.760 ns.

Unchecked
---------

No clock tree, routing or fast corner. Early sign-off ran on the placement
before this fix, with the same constraints. It passed exceptions and
constrained, and failed sdc only in the shift mode, where the SDC gives every
functional port a delay and the limits give those ports no budget::

    fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 44 more: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns as written at slow_1p08V_125C)

Leaving those delays out of the shift mode instead fails constrained
(``735 inputs have no set_input_delay``), so the limits need a port entry
for the shift mode.
