038: the layout of the mended RTL, and the routed repair at sign-off's capacitance
==================================================================================

The flow ran from synthesis to the hand-off views on commit f3dc6bf (RTL of
commit 7222808), at the outline and settings of release 1.0, then sign-off's
whole stepping-1 run judged it.

==================  ============  ============  =============================
stage               setup 6.734   setup 6.4646  other
==================  ============  ============  =============================
synthesis           n/a           n/a           146,658 cells (143,448 at
                                                release 1.0), 24,353 flops
global route        +0.543        +0.273        10 gcell edges over capacity
detailed route      +0.431        +0.190        0 violations
routed repair       +0.432        +0.201        hold +0.138 fast
ECO round 1         n/a           n/a           0 instances changed
repair, second      +0.500        +0.230        hold +0.138 fast, 0 violations
ECO round 1, again  n/a           +0.151        0 instances changed (scaled)
==================  ============  ============  =============================

The flow's slacks here are read with the nominal extraction, but for the
second ECO round's, which is read as sign-off reads it (below). The second
routed repair is the one that the causes below led to. The stages took
10, 2, 28, 2, 61, 54, 74, 66 and 31 s (synthesis to GDS) and the views 3 min.

Sign-off
--------

The whole stepping-1 run ended **SIGNOFF FAIL rsmp: 29 passed; failed:
electrical, record**. DRC, LVS, the mutants, coverage, the bench on RTL and
netlists, equivalence, IR drop and slack at every corner passed.

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tbuf_wr.g_bank[2].u_bank.u_sram/A_DIN[14] 0.8407 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_tbuf_wr.g_bank[2].u_bank.u_sram/A_DIN[14] 0.4901 ns (at most 0.476)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_pwdata[2], apb_pwdata[3]
    fail setup_slack_ns: 0.15826, recorded as 0.34561 (within 0.135)
    fail synth_cells: 1.4664e+05, recorded as 1.4343e+05 (within 2.87e+03)
    fail wire_length_um: 9.5097e+06, recorded as 9.0482e+06 (within 1.81e+05)

Three causes:

- The buffer that placement put on each input port was swapped for a
  ``rebuffer`` cell by placement's setup repair on ``apb_pwdata[2]`` and
  ``[3]``, whose loads now include the register file's refusal logic, and the
  tree stage's repair then removed those two (``RSZ-0059 Removed 2941
  buffers``). The routed repair now puts a buffer between every input port
  and its logic where none is left; it found these two ports and
  ``test_mode``, which sign-off leaves out under case analysis.
- The routed repair did not repair slew and load, and the write tile
  buffer's SRAM data pin came out of detailed routing over its limit. It now
  runs ``repair_design`` first (one violation, three cells resized and three
  buffers added).
- Sign-off read +0.158 ns of setup at the slow corner on a read tile buffer
  path, where the flow read +0.432 ns: an ``a22oi_1`` drives 0.138 pF with
  a 1.79 ns slew. Sign-off times the slow corner with the nominal
  extraction's capacitance times 1.12 (and the fast corner times 0.88). With
  that factor on the flow's SPEF, the flow's timer reads +0.106 ns on the
  same path. The routed repair and the ECO rounds now read such copies
  (``scripts/spef_scale.py``), so their 0.35 ns and 0.05 ns margins stand in
  sign-off's terms.

The record check compares the main figures with ``runs/signoff.csv``, which
still held release 1.0's. The next whole runs renew it with ``--record``.

The repaired layout: the routed repair changed 1,954 cells (1,800 before,
nearly all hold buffers) and rerouted 330 nets with no violation. At 6.4646 ns
with the scaled copies, ECO round 1 found +0.151 ns of setup at the slow
corner and +0.127 ns of hold at the fast corner, above its 0.05 ns targets,
and changed no instance, so stepping 2's layout is again stepping 1's.
