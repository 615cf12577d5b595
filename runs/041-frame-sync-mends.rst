041: frame synchronisation and order recovery mended, with their bench checks
=============================================================================

Release 1.1 was checked again from its ports at two, three and four lanes,
and five cases broke the specification. Three lost video in legal
operation: after a ``vclk`` reset with fewer lanes than built, ``fs_rd``
began on a later column group's tile (0, 0), since the address carries no
group; after a ``vclk`` reset during a zoom the lanes began different frames,
since their dropped runs were judged against the next frame's size; and a
change from bypass completed in a rest between rows and cut the frame under
way. Two followed a frame-store fault: a broken word in a frame's last tile
set the error again and lost the next frame, and a mid-frame word naming tile
(0, 0) ended the frame early.

Mends
-----

The RTL changes are in ``rsmp_tbuf_rd`` and ``rsmp_seq`` (commits d20cf0e,
ad3579c, 0e54cd5, c4f6a37 and 45afd9a), each with its sentence of the
specification.

- ``fs_rd`` restarts with ``pos2_restart``, as the position sources do, so the
  first word after a restart is a frame's first word. No rule can find a
  frame start in a stream that goes on, since with one tile column every
  group's copy begins and ends alike; a store that goes on now sets the order
  error.
- After a broken last tile the fill side drops up to the next frame's first
  word without a new error; inside a frame a word 0 of tile (0, 0) is taken
  at its tile's next place, ends the frame only after word 255 of tile
  (``TR-1``, ``TC-1``), and is dropped otherwise; the failing word is dropped
  with the error.
- After a restart a lane that dropped more runs than lane 0 has in a frame of
  P1_SIZE never counts as a frame ahead.
- In bypass a lane that has carried a frame counts as stopped only after
  16,383 idle cycles, whatever the other lanes have begun.

The changed text was reviewed by working cases through it (design review,
rows 26 to 42). The review found that the first version dropped a whole frame
after a broken first word following a restart, that its bound on a lane's
runs was short at three lanes, that a bypass lane that lost its video held a
change for ever, and that two broken words with no later word 0 ran into the
next frame; all four are mended above. Three limits are stated in the
specification instead (the first frame's size after a zoom with a lane
ahead, frames of four rows or fewer, and a group off after a broken word at
one tile column with fewer lanes than built). The bench found two faults of
the mends on the way: the first idle test read the low five bits of the wider
counter (d20cf0e), and a broken word naming the next tile's word 0 was judged
again and took that tile's place (c4f6a37).

Bench
-----

Each check was written from the specification without the RTL, and each
fails on the RTL named and passes on the mended RTL at two, three and four
lanes in Verilator:

==========================  =======  ======================================================
step (run)                  RTL      failure before the mend
==========================  =======  ======================================================
groups_bad (resets)         1.1      ERROR reads 0 after a store that goes on
zoom (sync)                 1.1      lanes on two frames, ``fs_wr`` data wrong
rest, rest_whole (modes)    1.1      the change completes inside bypass frame 1
bypass_stop (sync)          1.1      the change completes before the idle limit
order_last (errors)         1.1      frames after the broken one wrong
order_one (errors)          1.1      frames after the broken one wrong
order_mid (errors)          1.1      frame 2's outputs zero
first_word (errors)         0e54cd5  ``vout`` wrong from frame 1 on
ahead (sync)                0e54cd5  at three lanes, lanes on two frames
bypass_lost (sync)          0e54cd5  the change never completes
order_end (errors)          ad3579c  frames after the broken one wrong
failed_word (errors)        c4f6a37  ``vout`` wrong in the tile that the broken word named
==========================  =======  ======================================================

The steps groups and groups_one, whose frame store follows the restart rule,
pass on release 1.1 as well. On the final RTL (commit 45afd9a) with the final
bench (commit 0c1606b) the twelve runs pass at two, three and four lanes in
Verilator, 297.0, 431.7 and 594.0 Msample/s sustained, in 15.6 s of
Verilator time for the twelve at two lanes, and in the project's simulator
at each lane count. The model's 48 tests pass. The unit benches pass; the
smoke bench of the top level needed a longer wait for a mode change, since a
change from bypass now waits up to 16,383 idle cycles (``make unit`` failed
with the old limit before that).

Not checked by the bench: the frame-store controller's part of the restart
rule (a frame that pass 1 was writing at a ``vclk`` reset is not whole), which
the block cannot see, and the stated limits above. Each run used one seed.
