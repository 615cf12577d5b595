027: mutants with the better tests
==================================

``signoff run signoff/rsmp.toml --only mutants -j 4 --out
build/signoff/mut027`` at commit cd9e5bd (the bench with cases ``wide`` and
``reciprocal`` and the position-FIFO fill of the idle run), 769 s:

::

    FAIL  mutants      2 of 3 items passed, 769 s
            fail pending/all: nothing fails under the pending row rsmp:mutants:all: remove the row

``all``: 27 of 30 caught, 90% (at least 85), 1 other proved equivalent;
``control``: 18 of 20, 90% (at least 70). The draw is run 025's. Survivors 26
and 29 are now caught; 12, 17 and 28 survive, and ``tb/README.rst`` (Changes
that the ports cannot show) gives for each why no test at the ports can see
it. The control draw's survivors 99 and 113 are as in run 025. The only
failure was the pending row for the mutants, which is then removed.

``make idle-power`` on run 026's layout with this bench: 10.70% with the
inputs stalled and 10.69% with the outputs stalled, as before.
