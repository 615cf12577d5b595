009: output slices, registered gathers, and the flow to global route
===================================================================

Commit 52a336b through every stage that the flow has: synthesis,
floorplan, placement, scan stitching, clock tree and global route
(``make groute``), on the RTL whose output slices take the port ready on
their head register's enable alone, and whose mode-change, frame-epoch and
error signals are registered beside each lane before they cross the die.

Figures
-------

===================  =============  =============  =============  =============
stage                setup 6.734    setup 6.4646   hold, slow     hold, fast
===================  =============  =============  =============  =============
placement            -1.724 ns      -1.994 ns      -0.600 ns      not reported
clock tree           -0.360 ns (1)  -0.482 ns (44) +0.107 ns      +0.076 ns
global route         -0.183 ns (2)  -0.304 ns (3)  +0.130 ns      +0.090 ns
===================  =============  =============  =============  =============

The counts in brackets are failing endpoints. The tree and global-route
figures are after the flow's own repair, with 0.35 ns of setup margin. Global
route left 7 gcell edges over capacity. Synthesis gave 251,738 cells and
37,214 registers, and the die at 62% is 10.67 mm2. The scan check passes:
15 vclk chains of 2,463 or 2,464 flops and the pclk chain of 262. Every SRAM
clock arrives ahead of its read flops at both corners. The stages took 37 s
(synthesis), 9 s, 55 s, 8 s, 193 s and 161 s.

Cause and next fix
------------------

The placed figure is worse than run 006's, because new paths lead: the
pass-2 frame height goes from ``u_seq.p2_height_q`` through 7 to 9 cells of
the sequencer and across the die into ``u_tbuf_rd.done_q`` (-1.724 ns) and
every pass-2 lane's front end (-1.08 ns, 112 endpoints). Repair after the tree
fixes most of them, and after global route only two endpoints fail at
6.734 ns::

    Startpoint: g_pos1[1].u_rst_sync.sync_q2
    Endpoint:   g_pos1[1].u_slice.out_data[17]  (recovery)

that is, the release of the pass-1 position slice's own reset. The size paths
need registered derived values beside each consumer; that change is the next
run's.
