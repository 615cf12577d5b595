Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup figures at the slow corner (1.08 V, 125 C) with 5% derates and
0.2 ns of uncertainty, at a vclk period of 6.734 ns, with ideal clocks after
placement and the built tree after that. Hold is the worst hold slack at the
same corner. Overflow is the global placement's final overflow, or after a
global route the count of gcell edges over capacity, and the DRC count is
that of the placement check until the layout is routed. Area gives the die
and the placed cell area.

===  ==========  ==========================  ============  ========  ========  =========  ========  ===  =================================================
run  date        commit                      stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (mm2)
===  ==========  ==========================  ============  ========  ========  =========  ========  ===  =================================================
001  2026-12-20  c7d507d, RTL uncommitted    placement     -2.612    -956.2    -0.644     0.100     0    die 14.00, cells 6.46
002  2026-12-20  b06c937, lanes uncommitted  placement     -0.950    -58.1     -0.613     0.099     0    die 12.18, cells 5.42
003  2026-12-20  b06c937 and b53fc48         synthesis     n/a       n/a       n/a        n/a       n/a  cells 2.23, 3.05, 3.80 at 2, 3, 4 lanes (b53fc48)
004  2026-12-20  f87e158                     placement     -0.491    -5.4      -0.621     0.099     0    die 11.08, cells 4.79
005  2026-12-20  b53fc48                     placement     -0.682    -59.4     -0.629     0.100     0    die 10.52, cells 4.47
006  2026-12-20  42bdaa8                     placement     -0.902    -43.4     -0.578     0.099     0    die 10.62, cells 4.55
007  2026-12-20  b53fc48, flow uncommitted   global route  -0.043    -0.043    +0.142     11 edges  n/a  die 10.52, cells 4.70
008  2026-12-20  c308a62                     synthesis     n/a       n/a       n/a        n/a       n/a  cells 3.83 at four lanes, by unit
009  2026-12-20  52a336b                     global route  -0.183    -0.3      +0.090     7 edges   n/a  die 10.67, cells 4.75
010  2026-12-20  838fbd2                     global route  -0.017    -0.0      +0.094     7 edges   n/a  die 10.70, cells 4.76
011  2026-12-20  016fa2c                     detailed      +0.468    0.0       +0.081     3 edges   0    die 10.76, cells n/a
012  2026-12-20  1234cb4                     hold fix      +0.376    0.0       +0.092     6 edges   0    die 10.86, cells 5.84 synth
013  2026-12-20  1234cb4, flow uncommitted   global route  +0.464    0.0       +0.100     16 edges  n/a  die 10.86
014  2026-12-20  92843df                     hold fix      -0.357    -3.7      +0.102     16 edges  0    die 10.86
015  2026-12-20  7b54e83                     hold fix      +0.439    0.0       +0.084     17 edges  0    die 10.33, cells 4.83
016  2026-12-20  7b54e83                     sign-off      +0.677    0.0       +0.208     n/a       0    die 10.33; shift -3.344, unfinished
017  2026-12-21  5545a32                     placement     +0.285    0.0       -0.681     0.097     0    die 10.33, cells 4.67 placed
017  2026-12-21  5545a32                     hold fix      +0.242    0.0       +0.023     15 edges  0    die 10.33, cells 4.83
018  2026-12-21  956c198                     sign-off      +0.331    0.0       +0.056     n/a       0    die 10.33; shift +3.321, unfinished
019  2026-12-21  0b4ecc0                     sign-off      +0.331    0.0       +0.056     n/a       0    die 10.33; shift +3.321; FAIL (clocks, sdc)
020  2026-12-21  4efd0de                     synthesis     n/a       n/a       n/a        n/a       n/a  cells 2.33, 3.20, 3.94 at 2, 3, 4 lanes
020  2026-12-21  4efd0de (layout A)          hold fix      +0.329    0.0       +0.134     12 edges  0    die 6.72 (estimate), two lanes
020  2026-12-21  5abdb8c (layout B)          hold fix      +0.521    0.0       +0.118     12 edges  0    die 6.72 (estimate), cells 2.89
021  2026-12-21  15e2c39                     hold fix      +0.501    0.0       +0.130     6 edges   0    die 6.678 (fixed)
022  2026-12-21  f9f37a0                     hold fix      +0.389    0.0       +0.076     0         0    die 6.678, cells 2.88
023  2026-12-21  830f7af                     sign-off      n/a       n/a       n/a        n/a       0    die 6.678; stopped after 55 min, no verdict
024  2026-12-21  cf42cbc                     hold fix      +0.388    0.0       +0.119     1 edge    0    die 6.678, cells 2.86; idle 10.70%
025  2026-12-21  2491196 (run 024)           sign-off      +0.385    0.0       +0.134     n/a       0    die 6.678; FAIL (electrical, mutants)
026  2026-12-21  0366b79                     hold fix      +0.382    0.0       +0.120     2 edges   0    die 6.678, cells 2.87; idle 10.70%
027  2026-12-21  cd9e5bd                     mutants       n/a       n/a       n/a        n/a       n/a  27 of 30, control 18 of 20 (--only mutants)
028  2026-12-22  d4869fb (run 026)           sign-off      +0.346    0.0       +0.141     n/a       0    die 6.678; PASS, 29 checks
029  2026-12-22  5f0c321 (ECO round 1)       sign-off      +0.076    0.0       +0.141     n/a       0    at 6.4646 ns; FAIL (frozen, goals: tool limits)
030  2026-12-22  d5f7298 (ECO round 1)       sign-off      n/a       n/a       n/a        n/a       n/a  --only: frozen and goals open under tool: rows
031  2026-12-22  d5f7298 (ECO round 1)       sign-off      +0.076    0.0       +0.141     n/a       0    at 6.4646 ns; OPEN (frozen, goals: tool rows)
032  2026-12-22  08aa680, flow trials        global route  n/a       n/a       n/a        1 edge    n/a  best of four trials (routability-driven placement)
035  2026-12-22  c3dc545 (clean checkout)    sign-off      +0.346    0.0       +0.141     n/a       0    make signoff; stepping 1 PASS, 30 checks
035  2026-12-22  c3dc545 (clean checkout)    sign-off      +0.076    0.0       +0.141     n/a       0    at 6.4646 ns; OPEN (frozen, goals: tool rows)
036  2026-12-22  c3dc545, flow trials        global route  n/a       n/a       n/a        75 edges  n/a  Metal2 held back by region; not taken
037  2026-12-23  35943dc, ffb65bd (trials)   global route  +0.480    0.0       n/a        3 edges   n/a  mended RTL on its way; 22 and 3 edges
037  2026-12-23  36f9f3f (trial)             hold fix      +0.452    0.0       +0.116     21 edges  0    mended RTL with its entry slot
038  2026-12-23  f3dc6bf                     hold fix      +0.432    0.0       +0.138     10 edges  0    die 6.678; cells 146,658 synthesised
038  2026-12-23  f3dc6bf (run 038)           sign-off      +0.158    0.0       n/a        n/a       0    FAIL (electrical, record)
038  2026-12-23  5b224b5                     hold fix      +0.500    0.0       +0.138     10 edges  0    repair at sign-off's capacitance
039  2026-12-23  5b224b5 (run 038)           sign-off      +0.521    0.0       +0.135     n/a       0    die 6.678; PASS, 30 checks
040  2026-12-23  5b224b5 (ECO round 1)       sign-off      +0.252    0.0       +0.135     n/a       0    at 6.4646 ns; OPEN (frozen, goals: tool rows)
041  2026-12-23  d20cf0e, 0e54cd5, c4f6a37   global route  n/a       n/a       n/a        15 to 25  n/a  RTL on its way (15, 25 and 21 edges)
042  2026-12-23  45afd9a                     hold fix      +0.445    0.0       +0.136     9 edges   0    die 6.678; cells 147,081 synthesised
043  2026-12-23  45afd9a (run 042)           sign-off      +0.432    0.0       +0.134     n/a       0    die 6.678; PASS, 30 checks
044  2026-12-23  45afd9a (ECO round 1)       sign-off      +0.311    0.0       +0.134     n/a       0    at 6.4646 ns; PASS, 31 checks
045  2026-12-23  111fba7 (clean checkout)    sign-off      +0.432    0.0       +0.134     n/a       0    make signoff; both PASS, records equal
046  2026-12-23  2cc66f6, cc13f2d, a6f5c90    hold fix      +0.453    0.0       +0.120     1 to 6    0    RTL on its way (3, 6 and 1 edges)
047  2026-12-23  8ef7241                     hold fix      +0.456    0.0       +0.138     20 edges  0    die 6.678; cells 147,637 synthesised
048  2026-12-23  8ef7241 (run 047)           sign-off      +0.620    0.0       +0.142     n/a       0    die 6.678; PASS, 30 checks
049  2026-12-23  8ef7241 (ECO round 1)       sign-off      +0.351    0.0       +0.142     n/a       0    at 6.4646 ns; OPEN (frozen, goals: tool rows)
===  ==========  ==========================  ============  ========  ========  =========  ========  ===  =================================================

Records
-------

- 001: the first RTL, the scan swap, lane fences and the reset tree
- 002: the committed top level, and lane membership by module
- 003: cell counts at two, three and four lanes
- 004: interface cells held in the SRAM channels
- 005: the RTL at b53fc48, ports buffered, and the reset that follows ``run_q``
- 006: local reset release, registered bank pins, divider cut at half iterations
- 007: scan stitching, clock trees and global route on run 005's placement
- 008: cell area by unit, against the 7 mm2 die
- 009: output slices, registered gathers, and the flow to global route
- 010: frame sizes registered beside their consumers
- 011: the first detailed route (setup and hold at global route)
- 012: scan test enables, hold repair after routing, and the first GDS
- 013: port slices in edge strips, side pins between the SRAM rows
- 014 and 015: the port strips on the old outline, and the frozen outline
- 016: the whole sign-off run on run 015's layout
- 017: scan-enable and reset trees, setup repair at placement, SRAM clock moves
- 018: the whole sign-off run on run 017's layout
- 019: the whole sign-off run to its verdict, on run 017's layout rebuilt
- 020: lane counts at the frozen RTL, and the first two-lane layouts
- 021: the fixed outline, the FIFO row on the south edge
- 022: global route with no overflow
- 023: the whole sign-off run of run 022's layout, stopped
- 024: gated output slices, bank column gaps of 280 um
- 025: the whole sign-off run of run 024's layout
- 026: SRAM clock pins within their slew limit
- 027: mutants with the better tests
- 028: the whole sign-off run of run 026's layout, stepping 1
- 029: stepping 2, ECO round 1 and its sign-off (runs 029 to 031)
- 032: global-route trials at the read column corner, and the frozen check again
- 034: make signoff as one command, both revisions one after the other
- 035: make signoff from a clean checkout, in one piece
- 036: global route with Metal2 held back by region, not as a layer (trials)
- 037: the mended RTL, its bench runs and three trial layouts
- 038: the layout of the mended RTL, and the routed repair at sign-off's
  capacitance
- 039: the whole sign-off runs of the mended RTL's layout (runs 039 and 040)
- 041: frame synchronisation and order recovery mended, with their bench
  checks
- 042: the layout of the RTL of run 041
- 043: the whole sign-off runs of run 042's layout (runs 043 and 044), and
  make signoff from a clean checkout (run 045)
- 046: restart alignment and order recovery mended again, with their bench
  checks and trial layouts
- 047: the layout of the RTL of run 046
- 048: the whole sign-off runs of run 047's layout (runs 048 and 049)
