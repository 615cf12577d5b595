023: whole sign-off run of run 022's layout, stopped
====================================================

``signoff run signoff/rsmp.toml -j 4 --record`` (signoff 1.6d) on run 022's
layout, commit 830f7af, from 18:28. It was stopped after 55 minutes,
when commit 823b003 had changed the RTL (clock gates in the output slices,
for idle power) and run 024 had laid the new RTL out, so that the whole run
could go to the layout that replaces this one (run 025). No verdict; nothing
was recorded into ``runs/signoff.csv``. The checks that had reported by then
(``build/signoff/run023.partial.log``):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 167 s
    PASS  bench        15 of 15 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  antenna      1 of 1 items passed, 481 s
    PASS  grid         7 of 7 items passed, 554 s
    PASS  crossings    5 of 5 items passed, 567 s
    PASS  equiv        6 of 6 items passed, 774 s
    PASS  placement    3 of 3 items passed, 1579 s
    PASS  parasitics   3 of 3 items passed, 2270 s
    PASS  electrical   19 of 19 items passed, 2270 s
    PASS  slack        42 of 42 items passed, 2283 s
    PASS  corners      12 of 12 items passed, 2284 s

At two lanes the timing checks reported after 38 minutes, against 3 h 30 min
at four lanes (run 019). The checks still running (gatesim, mutants, DRC,
LVS, rtl, macros, power, IR, clocks, SDC, constrained, exceptions, routing,
goals) gave no result for this layout.

The idle-power check on this layout (``make idle-power``, run 022's routed
netlist) failed: standard cells 245.4 mW at full load, 42.7 mW with the
inputs stalled (17.42%) and 42.8 mW with the outputs stalled (17.42%),
against 15%. Run 020's layout B read 17.39% and 17.40%. Of 23,912 flops,
4,800 stayed clocked in the idle windows, 2,119 of them in output slices
whose enables synthesis keeps as multiplexers, which led to commit 823b003.
