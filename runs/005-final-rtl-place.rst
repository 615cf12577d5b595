005: the RTL at commit b53fc48 through placement
================================================

The RTL that the bench had cleaned (commit b53fc48) through ``make place``,
with one change to the flow: ``buffer_ports`` before ``repair_design``, since
sign-off wants a buffer at every port that switches. It put 552 input and 470
output buffers (``sg13g2_buf_1``) on the ports.

Size
----

::

    Note: [FLOW-040] 248236 cells, 35776 of them registers, area 5698983.0; the clock of 6.73 ns is missed by 0.28 ns
    cell_area_um2 3796964
    grown_cell_area_um2 4963073
    die_um 4102.08 2563.68
    check_floorplan: cell area 4470947 um2 over free area 8006660 um2: utilisation 0.5584
    check_floorplan: FAIL outline: die area 10516420 um2 is not under 7000000 um2

The die that holds the netlist at 62% is 10.52 mm2. Everything else in the
floorplan check passes: aspect, halos, SRAM orientation and grid, pin sides
and layers, and utilisation before the tree (0.558, within 0.509 to 0.65).

Figures
-------

==========================  ==============  ==============
figure                      6.734 ns        6.4646 ns
==========================  ==============  ==============
setup WNS                   -0.682 ns       -0.951 ns
setup TNS                   -59.4 ns        -263.3 ns
failing endpoints           387             818
WNS without ``run_q``       -0.270 ns       -0.539 ns
hold WNS                    -0.629 ns       -0.629 ns
hold TNS                    -120.1 ns       -120.1 ns
==========================  ==============  ==============

Global placement ended at an overflow of 0.0996, and the placement check
found no violation. Synthesis took 66 s, the floorplan 14 s, and placement,
repair and both reports 77 s.

Failing paths
-------------

The placed WNS misses the target of -0.34 ns because of one structure. The
datapath's asynchronous reset follows a functional register::

    rtl/rsmp.sv:90:  assign run_rst_n = vrst_sync_n && (run_q || test_mode);

so ``u_seq.run_q`` reaches the ``RESET_B`` pins of the lanes, the slices and
the tile buffers through a tree of about 40 buffers, and recovery misses:

=========  =============================================================  ====================
slack      start to end                                                   logic between
=========  =============================================================  ====================
-0.682 ns  ``u_seq.run_q`` to pass-1 ``u_accum.m_add`` reset pin          43 buffers, one gate
-0.487 ns  ``u_seq.run_q`` to ``u_tbuf_wr.count_q`` reset pins (47 ends)  40 buffers, one gate
-0.441 ns  ``u_seq.run_q`` to ``g_pos1`` slice reset pins (11 ends)       37 buffers, one gate
-0.407 ns  ``u_seq.run_q`` to ``u_fswr_slice.entry_q`` reset pins         37 buffers, one gate
=========  =============================================================  ====================

Of the 387 failing endpoints at 6.734 ns, 300 are these reset pins. Without
them the worst paths are within the target:

=========  ================================================================  ===================
slack      start to end                                                      logic between
=========  ================================================================  ===================
-0.270 ns  ``u_tbuf_rd.fill_mode_q`` to a pass-2 bank's ``A_ADDR``           13 gates, 6 buffers
-0.251 ns  pass-2 ``u_accum.eq_read`` to ``u_accum.d_k``                     14 gates, 7 buffers
-0.246 ns  pass-2 ``u_recip`` stage ``fraction`` to ``remainder`` (50 ends)  43 gates, 3 buffers
-0.208 ns  ``test_mode`` to pass-1 ``cg_en_q``                               29 buffers, 3 gates
-0.201 ns  ``u_tbuf_rd.credit_q`` to a pass-2 bank's ``A_ADDR``              19 gates, 4 buffers
=========  ================================================================  ===================

For the RTL: clear the datapath synchronously on ``run_q``, or register the
clear in each unit, so that no functional register drives an asynchronous
reset across the die. The pass-2 tile buffer still computes bank addresses
and enables in 13 to 19 levels, where they should come from a flop, and the
divider's two-iteration stages are the deepest logic in the lanes (43 levels).
At 6.4646 ns the same paths fail, with the divider at -0.516 ns over 120
endpoints.

Unchecked
---------

No clock tree, routing or fast corner. Hold misses only into the FIFO SRAMs'
inputs, with ideal clocks, and is repaired after the tree.
