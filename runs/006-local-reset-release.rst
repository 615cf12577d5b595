006: local reset release, registered bank pins, divider cut at half iterations
==============================================================================

The RTL of commit c308a62, with the lane reset synchronisers placed in their
lanes' regions and the flow timing functional resets with ``test_mode`` at 0
(commit 42bdaa8), through ``make place`` in a folder of its own.

Cause and fix
-------------

Run 005 lost most of its slack to one structure: the datapath's reset
followed ``u_seq.run_q`` through a chain of about 40 buffers to every lane,
tile buffer and port slice. Each unit now releases that reset through a
synchroniser of its own, so the release is a short local path. The pass-2
tile buffer now drives its SRAM pins from flops, and the divider's stages end
at half iterations (latency 7).

Figures
-------

=====================  ==============  ==============  ===============
figure                 run 005         run 006         run 006 at
                       at 6.734 ns     at 6.734 ns     6.4646 ns
=====================  ==============  ==============  ===============
setup WNS              -0.682 ns       -0.902 ns       -1.171 ns
setup TNS              -59.4 ns        -43.4 ns        -66.6 ns
hold WNS               -0.629 ns       -0.578 ns       -0.578 ns
synthesized cells      248,236         248,623
registers              35,776          37,150
die                    10.52 mm2       10.62 mm2
=====================  ==============  ==============  ===============

The reset paths are gone from the failing list, but WNS is worse: the paths
that now lead were hidden behind the reset paths before. Global placement
ended at an overflow of 0.0992; synthesis took 44 s, the floorplan 11 s and
placement with both reports 69 s.

Failing paths
-------------

::

    -0.902  g_vin[0].u_slice.out_valid  ->  u_seq.lanes_on_q[1]      repair 6, u_seq 2
    -0.574  vout_tready[0]              ->  g_vout[0].u_slice.entry_q[0][42]   repair 7, slice 6
    -0.350  u_seq.p1_epoch_q            ->  u_tbuf_wr.g_half[1].cg_en_q       repair 5, 9 cells
    -0.103  g_lane2[0].u_lane.u_accum.eq_read[0]  ->  u_seq.error_q[8]  (6.4646 ns)

Of 121 failing endpoints at 6.734 ns, 98 are the video-out ready fanning out
into the output slices' entry registers, and 11 the mode-change decision that
gathers every video-in slice's valid into the sequencer in the middle of the
die. Both are RTL structures: the first needs the incoming ready to select
only between values already in flops, the second a register on the way from
the slices. Those fixes are the next run's.
