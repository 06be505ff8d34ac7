slice-eco-1
===========

The kit-update ECO of the frozen slice (``make kit-eco-slice`` at commit 74c063d, on the layout of run slice-final-3, with the updated kit under ``build/kit-update``), then its full sign-off with the updated kit (``signoff run signoff/hma_slice-eco.toml -j 10``, commit 1e17fe4). The run was judged in full and failed the ``record`` check alone, because ``runs/signoff.csv`` had no row for the ECO configuration yet. Run slice-eco-2 is the same run with ``--record``.

ECO
---

The frozen slice reads +24.5 ps of setup and +7.4 ps of hold on the updated kit's extraction. The ECO first replaces the 2,074 banned instances:

- 2,021 SLVT cells at minimum drive become their LVT twins in place. The LVT and SLVT layouts of a cell differ only in the implant layer, so nothing moves. The largest groups are ``FAx1`` (571), ``AO21x1`` (322) and ``OR2x2`` (319).
- 53 four-input AOI and OAI gates (``AOI22``, ``OAI22``) are each rebuilt as a two-input AND or OR feeding a three-input AOI, OAI, NOR or NAND that drives the old output, with the input of least slack on the output gate alone.

Setup then reads -45.4 ps, mostly on the adder chains that lost their SLVT full adders. Three repair rounds follow, each timed at SS, TT and FF on the updated kit's extraction of the round before, with the unchanged cells held while new and resized cells are legalized. Where setup repair can do no more, 50 registers with room in their hold and in the paths that they launch get a delay buffer on their clock pin. The second round ends at +11.2 ps of setup and +10.8 ps of hold on its extraction, and the third has nothing to repair.

.. code-block:: text

   kit eco: 2021 banned instances swapped for their LVT twins, 53 four-input gates rebuilt
   kit eco: after replacement setup -45.4 ps, hold 7.4 ps
   kit eco: 288 cells added, 53 removed, 2186 resized, 116 moved, 1865 nets to route again
   kit eco: 0 router violations, listed in build/eco/hma_slice/reports/eco_frozen.drc
   kit eco: eco2 extracted setup 11.2 ps, hold 10.8 ps

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  macros       7 of 7 items passed, 193 s
   PASS  bench        14 of 14 items passed, 197 s
   PASS  coverage     4 of 4 items passed, 224 s
   PASS  crossings    2 of 2 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  corners      17 of 17 items passed, 355 s
   PASS  frozen       4 of 4 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  routing      6 of 6 items passed, 708 s
   PASS  rtl          6 of 6 items passed, 805 s
   PASS  exceptions   3 of 3 items passed, 1365 s
   PASS  clocks       10 of 10 items passed, 1366 s
   PASS  constrained  19 of 19 items passed, 1366 s
   PASS  sdc          20 of 20 items passed, 1366 s
   PASS  power        3 of 3 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  gatesim      22 of 22 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hma_slice-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (slice-final-3, frozen kit)
     - ECO (updated kit)
   * - setup at SS, hold at FF
     - +29.0 ps, +7.1 ps
     - +11.2 ps, +10.8 ps
   * - clock insertion, skew, slew at SS
     - 253.4 ps, 34.8 ps, 50.9 ps
     - 260.1 ps, 47.4 ps, 53.5 ps
   * - power, workload at TT
     - 59.25 mW
     - 59.68 mW
   * - static drop
     - 0.41%
     - 0.43% (limit 1%)
   * - wire capacitance
     - 69.3 pF
     - 77.7 pF
   * - standard-cell area, placed cells
     - 8,966 um², 47,633
     - 9,000 um², 47,891
   * - banned instances (SLVT minimum drive, SLVT sequential, four-input AOI and OAI)
     - 2,021, 0, 53
     - 0, 0, 0
   * - frozen figures: cells added, removed, resized, moved; nets rerouted
     -
     - 311, 53, 2,277, 189; 6,078
   * - DRC (47 of 234 windows), mutants, coverage
     - 0; 29 of 30, 19 of 20; 100%
     - 0; 29 of 30, 19 of 20; 100%

The ``frozen`` check passes its four items (ports, pins, pin order and outline unchanged), and the project's frozen-item check finds the eight SRAMs in their places and orientations, the supply wiring line for line as frozen, and the clock entry unchanged (``make kit-eco-frozen``). The ECO'd netlist is proved equal to the RTL (``make kit-eco-equiv``). The clock skew grew by 12.6 ps, from the 50 delay buffers on register clock pins, and stays within the 60 ps limit. The floorplan check's utilization item, meant for the placed slice, reads 65.1% on the ECO'd final layout (64.9% on the frozen one) against 63%.
