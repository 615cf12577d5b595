001: first trial of the RTL
===========================

The first RTL that elaborated, at four lanes, was synthesised and placed from
a scratch folder, before the RTL had been committed. Three placements on the
same netlist changed the flow, and their failing paths went back to the RTL.

Scan swap and names
-------------------

The database refuses to swap a flop for its scan twin in place, because the
twin has two pins more::

    [WARNING ODB-0045] Failed(termSize) to swap: sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1

The scan swap now makes each flop again under its own name, with its nets, and
the constraints, which name registers, are read after it.

Synthesis names most gates by number, so lane regions built from names alone
held only the registers. Lane membership now spreads from the named cells to
the numbered gates by connectivity (see run 002 for its final form).

Size
----

::

    Note: [FLOW-040] 361024 cells, 52018 of them registers, area 7329447.2; the clock of 6.73 ns is missed by 0.75 ns, at vclk
    cell_area_um2 5427872
    grown_cell_area_um2 7109453
    die_um 4732.80 2957.64

The netlist is 3.4 times the planned 105,000 cells, and its grown cell area
of 7.11 mm2 asks for a die of 14.0 mm2, twice the limit of 7 mm2. The lanes
hold 39,000 to 49,000 cells each against the planned 12,500. This is for the
RTL to bring down, and the outline is not fixed until it does.

Synthesis also showed a crossing that the constraints did not cover:
``u_cfg_cdc.p_cfg_q`` into ``u_cfg_cdc.v_error_clear``. The error clears
travel in the configuration snapshot, so the bound on that crossing now names
both receiving registers.

Reset and scan-enable trees
---------------------------

The first placement kept the lane regions to the end and failed by 30 ns on
recovery, from the reset synchroniser through the reset tree::

    -30.194   u_vrst_sync.sync_q2$_DFF_PN0_/Q   g_lane2[0].u_lane.u_recip.payload_q[3][12]$_DFF_PP0_/RESET_B

The path held about 75 buffers that jumped between y = 340 um and y = 2250 um
several times. The regions are fences: the tree's buffers join no group, so
legalisation put them outside every strip, in the middle column and along
the bank halo, far from their loads. The regions now shape only the first,
wire-length placement, and the timing-driven placement goes on from there
without them. The lanes stayed compact.

The same report showed ``scan_en`` paths under the crossing bound, because
``set_max_delay -to sync_q1*`` also caught the scan enable pin of the first
synchroniser stage. Every crossing bound now runs from the named sending
register to the data pin of the receiving one, so that scan paths through
these flops keep their normal checks once the chains are stitched.

Early sign-off could not read the DEF at all::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the layout with the flow platform's copy of the technology
LEF, whose via rules have other names than the kit's, so the layout now uses
that copy too.

Figures
-------

======================  ==================  ===================  =============================
figure                  regions to the end  platform's tech LEF  regions, first placement only
======================  ==================  ===================  =============================
setup WNS at 6.734 ns   -30.194 ns          -32.912 ns           -2.612 ns
setup TNS at 6.734 ns   -261,737 ns         -371,098 ns          -956.2 ns
setup WNS at 6.4646 ns  -30.464 ns          -32.912 ns           -2.882 ns
hold WNS                -0.289 ns           -0.447 ns            -0.644 ns
final overflow          0.096               0.096                0.100
placement runtime       3 min 20 s          3 min 20 s           1 min 54 s
======================  ==================  ===================  =============================

With the trees mended, the worst paths are in the logic, and they went back
to the RTL by module:

=========  =================================================  =========
worst      start to end                                       endpoints
=========  =================================================  =========
-2.612 ns  ``u_seq.lanes_on_q`` to ``u_tbuf_rd.fill_word_q``  8
-2.559 ns  ``u_seq.lanes_on_q`` to ``u_tbuf_rd.fill_tile_q``  18
-2.301 ns  ``u_seq.lanes_on_q`` to ``u_tbuf_rd.column_q``     24
-2.225 ns  ``u_seq.lanes_on_q`` to a pass-2 bank's ``A_MEN``  2
=========  =================================================  =========

Unchecked
---------

The die of this trial breaks the area limit, so the floorplan check was not
run on it. The middle run also timed ``test_mode`` through the whole reset
tree, which sign-off holds constant; its bound is now in the flow's own mode
only.
