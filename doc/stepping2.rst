Stepping 2
==========

Stepping 2 runs ``vclk`` at 154.6875 MHz (6.4646 ns), 25/24 of stepping 1's
148.5 MHz, so that the frame store can absorb genlock phase steps. It was
approved after netlist freeze, so it is reached by timing ECO rounds on the
routed and signed-off stepping-1 layout, and both revisions are delivered.
The RTL, the synthesised netlist and the stepping-1 scripts stay as they are,
so ``make`` still rebuilds the stepping-1 layout, and each round starts from
the one before.

ECO rounds
----------

A round is ``flow/eco_round.tcl``, run by ``make eco ROUND=N``. Round 1
starts from ``build/flow/8_fix/8_fix.odb`` and its SPEF, round N from round
N-1's files. Asking for round N builds the rounds before it first, and a
round is redone whenever the layout it starts from changes, so a rebuilt
stepping-1 layout redoes every round. A round:

1. reads the layout and the constraints at ``VCLK_PERIOD=6.4646``, then the
   extracted parasitics with their capacitance taken as sign-off takes the
   kit's nominal rules, times 1.12 at the slow corner and 0.88 at the fast
   one (``scripts/spef_scale.py`` writes the two copies);
2. holds every clock net and every cell that drives one (buffers and clock
   gates) as they are and where they are;
3. repairs setup by sizing and buffering alone (no pin swaps, cloned gates
   or removed buffers), aiming at 0.05 ns of slack, then hold at 0.05 ns
   without giving up setup;
4. locks every cell that kept its master, legalises the new and resized
   cells around them, and unlocks them again;
5. takes the wires off each net whose pins changed or whose cells moved,
   routes those nets again incrementally, repairs antennas if the router left
   any, and places fill;
6. writes the DEF, Verilog, ODB and SPEF, and ``make`` then streams the GDS
   with ``scripts/def2gds.py`` as for stepping 1.

A round stops with an error if a clock-tree cell or an SRAM stands anywhere
but where stepping 1 placed it.

``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` change the two margins, and
``PNR_THREADS`` the thread count, for a trial by hand. Each round leaves these
files in ``build/flow/eco_N/``:

========================  =====================================================
file                      contents
========================  =====================================================
``eco_N.odb``, ``.def``   the round's layout
``eco_N.v``               routed netlist
``eco_N.spef``            parasitics, extracted once and read at both corners
``eco_N.gds``             layout with the kit's cells and SRAMs merged
``record.txt``            counts of changed instances and slack before and after
``changed_cells.txt``     each instance changed since stepping 1, with its
                          master and place before and after
``frozen.toml``           stepping-1 cells that the rounds moved, for sign-off
``frozen_cells.txt``      stepping-1 cells as round 1 found them (round 1 only)
``reports/``              routing, antenna, electrical, timing and clock reports
========================  =====================================================

``make eco-equiv ROUND=N`` proves the round's netlist equal to the RTL, as
``make equiv`` does for stepping 1.

The record
~~~~~~~~~~

``record.txt`` counts instances against the round's own start and against
stepping 1. It counts the way the sign-off check of the frozen layout does: a
resized cell that was legalised in a new place is both resized and moved, and
fill is left out. The share is resized plus added plus moved over the standard
cells of the start (SRAMs aside), so a cell that is resized and moved counts
twice. Setup and hold are given at both corners, with the failing endpoints,
the worst slack and the total, before and after the round.

Round 1
~~~~~~~

Round 1 on the signed-off stepping-1 layout (run 047, sign-off run 048)
found no endpoint inside its 0.05 ns margins and changed no cell. After the
round the flow read +0.186 ns of setup at the slow corner and +0.138 ns of
hold at the fast corner, both with sign-off's capacitance factors. Sign-off
run 049 judged the round at 6.4646 ns: +0.351 ns of setup at the slow
corner, +0.142 ns of hold at the fast corner, and every check passed but the
frozen check and the goal written from its figures, which refuse an
unchanged layout (below), so the verdict was SIGNOFF OPEN. No second round is
needed.

What stays frozen
-----------------

The specification freezes the RTL, the SRAM and pin placement, the clock tree
and the scan order, and allows at most 3% of the instances to be resized,
added or moved. ``signoff/rsmp_s2.toml`` checks each against the stepping-1
layout (``[frozen]``, ``start = "build/flow/8_fix/8_fix.def"``):

=====================  ==========================  ==================================
frozen item            held in a round by          checked at sign-off by
=====================  ==========================  ==================================
RTL                    no logic edit               the lock, ``equiv`` and ``rtl``
                                                   against stepping 1's synthesised
                                                   netlist and the RTL
SRAM places            never moved; the round      ``placement``
                       stops if one did
pins and outline       never edited                ``pins``, ``pin_order``,
                                                   ``outline``
clock tree             clock cells and nets held   ``clock_tree``
                       and locked
scan order             registers and their         ``logic`` (registers keep their
                       connections unchanged       names)
grid above Metal5      never routed                ``layers``: TopVia1, TopMetal1,
                                                   TopVia2, TopMetal2
3% of the instances    the record                  the goal ``eco_changed_pct``
=====================  ==========================  ==================================

After a round that changes nothing the check cannot run: the last round's
DEF is then stepping 1's byte for byte, and the check stops, since it will not
compare a layout with itself (and it cannot read the flow's newer database
as a start). ``make eco-unchanged`` is kept for such a round: it proves the
two DEFs equal and the round's record at no change, which holds every frozen
item. Round 1 of run 047 changed no cell, so ``make eco-unchanged`` stands
in for the check and is one of stepping 2's own checks; on the layout of run
042, where round 1 added a hold buffer, the check ran and passed.

``placement`` holds every standard cell as well, which the specification
does not ask. The round therefore writes ``frozen.toml`` with the stepping-1
cells that the rounds moved, and ``rsmp_s2.toml`` includes the last round's
copy as the ``except`` list. Those are resized cells that no longer fit in
place, and neighbours that hold repair shifts by a site or two to make room
for its buffers (1,586 in a trial at a hold margin of 0.45 ns that added
34,869 buffers, against none at the usual margins). The goal is written from
the frozen check's figures::

    100 * (cells_resized + cells_added + cells_moved)
        / (placed_cells - cells_added + cells_removed)  <=  3

where the denominator is the stepping-1 layout's cell count.

Sign-off of stepping 2
----------------------

``signoff/rsmp_s2.toml`` mirrors ``signoff/rsmp.toml`` and includes
``signoff/rsmp_s2.limits.toml``, which holds the specification's limits with
``vclk`` at 6.4646 ns. The locked stepping-1 limits cannot be included,
because included files add up and their period would bind. Its ``[vars]``
name the last round (``round``) and the folder of the flow's stages and
rounds (``layouts``); ``signoff run -D round=2`` points it at another round.
It includes that round's ``frozen.toml``, so it can be read only once the
round has run.
The functional mode reads the SDC with ``VCLK_PERIOD`` at 6.4646 ns, and the
synthesised netlist is stepping 1's, since no round changes logic.

The bench runs every configuration at ``design.json``'s ``vclk`` period,
6.734 ns, which stepping 1 needs, and ``[[timing.clock]]`` sets only a bound.
Its throughput figure is therefore measured at 148.5 MHz (297.0 Msample/s at
two lanes), and the stepping-2 goal scales it by the ratio of the periods
(309.4 Msample/s), which holds because the bench counts samples over whole
cycles. The power workload is run at 6.4646 ns with
its own ``+period_ns``, which the bench reads before the one that sign-off
adds.

Hand-off views
--------------

``make views ROUND=N`` writes the views of both revisions: ``build/views/s1``
from ``build/flow/8_fix`` and ``build/views/s2`` from round N.

===========================  =================================================
file                         contents
===========================  =================================================
``rsmp.gds``                 copy of the revision's GDS
``rsmp.lef``                 abstract, with the layers in use blocked
``rsmp.v``                   routed netlist
``rsmp_CORNER.spef``         parasitics for ``slow``, ``typ`` and ``fast``
``rsmp_CORNER.sdc``          functional-mode constraints with numeric port
                             delays
``rsmp_CORNER.lib``          timing view
===========================  =================================================

Each corner's timing view is written in a run of its own that loads that corner's
Liberty alone, because with several corners loaded the fast view takes the
slow corner's delays. It is written from the numeric SDC, which names no
driving cell, so the view does not carry a buffer's delay into every arc.
The tool leaves path exceptions with ``-to`` out of the model, which makes
the crossings' bounds tighter there than in the block.

The project's SDC takes its port budgets from a register clock pin near the
mean arrival, through a script that comes with the sign-off command that an integrator
does not have. ``scripts/views_sdc.py`` turns the SDC that the layout tool
writes into plain delays from the clock ports: an input's maximum delay gains
that pin's late arrival at the corner and its minimum the early one, and an
output's maximum delay loses the early arrival and its minimum the late one.
The arrivals differ by corner (about 2.0 ns slow and 0.9 ns fast for
``vclk``), so there is one SDC for each corner. On the two-lane layout the
numeric SDC gives the port paths' worst setup and hold slack within 0.11 ns
of the project's SDC at both corners: it lacks the clock reconvergence credit
that the register pin earns, and its inputs have no driving cell.

The platform's extraction rules hold a single calibrated model, with which
the flow times both corners. The kit's own minimum, nominal and maximum rules
took 6 to 9 ns off the worst setup slack of a routed four-lane layout, so
they are not used, and every corner's SPEF carries the same extraction. An
integrator's sign-off applies its own RC corners.
