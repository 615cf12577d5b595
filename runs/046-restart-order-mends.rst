046: restart alignment and order recovery mended again, with their bench checks
==============================================================================

Release 1.2 was checked again from its ports at two, three and four lanes,
and four cases of the same causes as run 041 broke the specification. Two
lost video in legal operation after a ``vclk`` reset: in frames of few rows
lanes in step were taken for a frame apart, because their dropped runs were
compared as raw counts while lane 0 carries a run more than lane ``L-1`` in
every tile of a short tile row (64 x 3 on two lanes: shares of 4 and 2 runs),
and during a zoom the first frame after a reset with a lane found behind was
built at the size of the frame before it. Two followed frame-store faults: the
next frame was lost after a last tile cut short, or after a broken first word
that followed a broken last tile, and with one tile column and fewer lanes
than built a broken word 0 inside group 0's copy put the fill side a group off
for good. The specification had stated three of these as limits.

Mends
-----

The RTL changes are in ``rsmp_seq`` and ``rsmp_tbuf_rd`` (commits 2cc66f6,
cc13f2d, a6f5c90 and 8ef7241):

- Each lane's dropped runs become a part of its own share of a frame of
  P1_SIZE (``TC`` times its rows in each tile row), ``floor(1024 d / n)`` by
  an 11-step restoring division a lane, and a lane is behind when another's
  part exceeds its own by 513 or more. The per-lane shares replace lane 0's
  share and ``TC SH``.
- Pass 1 takes P1_SIZE again when the lanes are released to begin their first
  frame after a restart, and pass 2 with the frame store's first word after
  it; the tile buffer's port and swap then wait two cycles for the size. No
  size is taken while a mode change waits.
- After a broken last tile, the word after word 255 of tile (``TR-1``,
  ``TC-1``) begins the next frame, broken or not; elsewhere a held word 0 of
  tile (0, 0) followed by word 1 does. A failing word 0 of tile (0, 0) in the
  last tile waits for that search instead of being dropped.
- A later group's copy of a tile column begins only after word 255 of the
  column's last tile. A failing word 255 is no frame end. A dropped word 0 of
  tile (0, 0) followed by word 1 ends a frame cut short before its last tile
  (not in tile column 0 with groups), once the frame has taken a word after
  its first.

The changed text was reviewed twice by working cases through it (design
review, rows 43 to 70). The first review found that pass 2's first frame after
a reset during a zoom took an earlier frame's size and could stall for good
(mended in cc13f2d, with the second mend's tile cut short before the last and
the repeated last word); the bench then showed that the new size take broke
the drain after a ``pclk`` reset (mended in a6f5c90). The second review found
that a one-tile frame begun by a repeated word 255 still began a frame too
many, and that a repeated word 0 would be taken for a frame cut short (mended
in 8ef7241). The other findings changed the text only: the size write windows,
the bound on the source's skew in frames of few rows, which whole runs cannot
remove, and the faults that are not found (a cut right after a frame's first
word; with column groups, a cut in tile column 0 before its last tile).

Bench
-----

Each check was written from the specification without the RTL, and each
fails before its mend at two, three and four lanes:

==========================  ==============================================================
step (run)                  failure before the mend
==========================  ==============================================================
few_rows (sync)             release 1.2: lane 1 begins frame 3, pass 1 stalls (2 lanes);
                            29 to 30 ``fs_wr`` words wrong (3 and 4 lanes)
zoom_behind (sync)          release 1.2: frame 2 built at 84 x 39, 2,048 ``fs_wr`` words
                            wrong, FRAMES 0x0201
order_cut (errors)          release 1.2: wrong outputs in frames 2 and 3 and a pass-2
                            stall (2 lanes), a stall (3 and 4 lanes)
order_next (errors)         release 1.2: FRAMES one short and STATUS busy (the outputs
                            are right, since every group's copy carries the same data)
order_group (errors)        release 1.2: wrong outputs from frame 1 on
zoom_pass2 (sync)           2cc66f6 and release 1.2: wrong outputs after the reset, or
                            pass 2 stalled or left busy
order_twice (errors)        2cc66f6 and release 1.2: wrong outputs in the frames after
                            the repeated word
order_short (errors)        2cc66f6 and release 1.2: wrong outputs in the frames after
                            the cut, or pass 2 stalled
==========================  ==============================================================

Two faults of the second review have no step yet: a one-tile frame begun by a
repeated last word, and a repeated word 0 (design review rows 62 and 63). The
bench's own model of the restart rule (``resync_frame``) follows the
specification's rule by each lane's share in the exact form "more than one
half" rather than in steps of 1/1024; the two can differ only at the half-way
mark, which no step reaches.

On the RTL of commit 8ef7241 with the bench of commit 2a5c9a3 the twelve runs
pass at two, three and four lanes in Verilator (297.0, 431.7 and 593.9
Msample/s sustained), and in the
project's simulator (36 of 36, one thread each). The ``errors`` run grew from
115,588 to 189,788 cycles at two lanes and ``sync`` from 87,028 to about
105,000. The model's 48 tests pass, and the case generator rewrites every
case byte for byte. The whole sign-off runs 048 and 049 ran the bench of
commit 7ef2106, before order_twice, order_short and zoom_pass2 were merged.

Layouts on the way
------------------

Each RTL commit was laid out by ``make layouts`` in the main tree:

=======  ================================  =======  ========  ==========  =============
commit   RTL                               cells    groute    setup       round 1 at
                                           (synth)  edges     6.734 (ns)  6.4646 ns
=======  ================================  =======  ========  ==========  =============
2cc66f6  first mends                       147,838  3         +0.473      3 hold buffers
cc13f2d  pass-2 size, cuts, repeats        147,656  6         +0.453      n/a
a6f5c90  no size take while a change      148,016  1         +0.469      1 hold buffer
         waits
8ef7241  taken after the first word        147,637  20        +0.456      no change
=======  ================================  =======  ========  ==========  =============

A trial sign-off of the first layout (``--only`` slack, electrical, clocks,
rtl, equiv, structure and routing, its own folder) passed every group.
