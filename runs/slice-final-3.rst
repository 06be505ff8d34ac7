slice-final-3
=============

The slice's full sign-off run in both modes on the layout of runs slice-final-1 and slice-final-2 (``signoff run signoff/hma_slice.toml -j 10 --record``, commit a4cc8cc). The scheduler's RTL changed (its write buffer lost its second place, which the slice does not hold), and the slice's run report hashes every RTL file, so the tile's ``levels`` check needs a slice report newer than that change. ``make gds`` synthesized the slice again: its netlist came out the same, so no later stage of the slice ran, and its DEF, GDS and views are those of run slice-final-1.

The verdict is SIGNOFF PASS with the figures of run slice-final-2, and the new ``goals`` check passes the die area (22,563 um² against the goal of 22,564):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  macros       7 of 7 items passed, 206 s
   PASS  crossings    2 of 2 items passed, 226 s
   PASS  bench        14 of 14 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  coverage     4 of 4 items passed, 368 s
   PASS  corners      11 of 11 items passed, 374 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  rtl          6 of 6 items passed, 676 s
   PASS  routing      6 of 6 items passed, 777 s
   PASS  gatesim      22 of 22 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 1452 s
   PASS  exceptions   3 of 3 items passed, 1549 s
   PASS  clocks       10 of 10 items passed, 1550 s
   PASS  constrained  19 of 19 items passed, 1550 s
   PASS  sdc          20 of 20 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  power        3 of 3 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1761 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=22563 power_mw=59.254 setup_slack_ns=0.029045 hold_slack_ns=0.007088 ...
   SIGNOFF PASS hma_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 29 minutes at 10 cores beside other work (18 minutes at 12 cores in run slice-final-2). ``runs/signoff.csv`` was rewritten with the same 16 figures.
