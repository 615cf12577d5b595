008: cell area by unit, against the 7 mm2 die
===============================================

Each unit of commit c308a62 synthesized alone at the slow corner and
6.734 ns, with registers kept as written, to find where the area that makes
the die 10.6 mm2 (run 006) comes from. SRAMs are left out of the areas.

=========================  =======  =========  ===========  ======  ============
unit                       cells    registers  area (um2)   copies  total (mm2)
=========================  =======  =========  ===========  ======  ============
pass-1 lane, whole         22,666   2,949      333,800      4       1.335
  engine (rsmp_accum)      8,158    1,339      129,600
  normalizer               6,972    292        84,100
  divider                  2,754    433        44,100
  front end                947      196        16,200
  position FIFO logic      803      203        15,400
pass-2 lane, whole         31,353   4,711      481,600      4       1.926
  engine (rsmp_accum)      15,643   2,872      256,900
  front end                2,199    405        35,400
pass-1 tile buffer         6,695    957        99,600       1       0.100
pass-2 tile buffer         8,271    2,437      171,900      1       0.172
=========================  =======  =========  ===========  ======  ============

The lanes hold 86% of the cell area. The plan estimated about 12,500 cells a
lane and pass; a pass-1 lane is 22,666 and a pass-2 lane 31,353. The exact
arithmetic sets most of it: four 24x18 products in every normalizer, four
12x13 products and a 36-bit accumulator per component in every engine, and,
in pass 2, eight column contexts of 144 bits with their multiplexers. The
normalizer (12,369 to 6,952 cells), the divider (3,849 to 2,754) and the
engine (12,521 to 8,158 in pass 1, 20,309 to 15,643 in pass 2) have each been
cut once already. Registers are about a third of the area, and the scan swap
grows each one from 49.0 to 63.5 um2.

A die of 7 mm2 at 1.6:1 leaves 4.62 mm2 once the SRAMs and their halos are
taken out, so it holds 2.87 mm2 of cells at 62%, or about 2.3 mm2 before the
tree and repair. The block now synthesizes to 3.83 mm2 of cells, 5.02 mm2
after scan and 15% for the tree. Two lanes would give 2.23 mm2, 2.94 mm2
grown (run 003), which is still too large and would carry only 4K30, so the
block stays at four lanes and the die area stays open. The units to work on
next are, in order of size, the pass-2 engine's contexts and queues, the
normalizers, and the output and entry queues of every lane.
