tile-eco-1
==========

The kit-update ECO of the frozen tile (``make kit-eco-tile`` at commit 74c063d, on the layout of run tile-final-4, with the ECO'd slice's views and the updated kit), its full sign-off with the updated kit (``signoff run signoff/hma_tile-eco.toml -j 9 --record``, commit 9767e5d), and the project's checks on it (``make kit-eco-checks`` in its parts, with the updated kit).

ECO
---

The frozen tile reads -1.1 ps of setup and +9.8 ps of hold on the updated kit's extraction. The ECO swaps 2,440 banned SLVT cells (mostly ``BUFx2`` repair buffers) for their LVT twins in place, and rebuilds 4,046 four-input gates (mostly ``OAI22x1`` from synthesis) as a two-input gate and a three-input gate each, which left setup at -68.6 ps. The first repair round ends at -13.7 ps, with 36 late registers given a delay buffer on their clock pin; the second and third take setup to +4.8 ps and hold to +8.6 ps on the final extraction. The 60 designed clock cells are held as they stand, and every round routes with no violation.

.. code-block:: text

   kit eco: 2440 banned instances swapped for their LVT twins, 4046 four-input gates rebuilt
   kit eco: after replacement setup -68.6 ps, hold 7.9 ps
   kit eco: 9369 cells added, 4046 removed, 3986 resized, 2098 moved, 27301 nets to route again
   kit eco: 0 router violations, listed in build/eco/hma_tile/reports/eco_frozen.drc

Sign-off
--------

The run ended SIGNOFF FAIL on two errors of our own making, and ``ir`` open on its 'tool:' row:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  bench        15 of 15 items passed, 183 s
   PASS  coverage     4 of 4 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  placement    4 of 4 items passed, 467 s
   PASS  crossings    7 of 7 items passed, 491 s
   PASS  frozen       6 of 6 items passed, 566 s
   PASS  rtl          6 of 6 items passed, 593 s
   PASS  gatesim      22 of 22 items passed, 625 s
   PASS  grid         7 of 7 items passed, 690 s
   PASS  parasitics   3 of 3 items passed, 970 s
   PASS  electrical   13 of 13 items passed, 994 s
   ERROR power        0 of 1 items passed, 1002 s
   OPEN  ir           0 of 1 items passed, 1002 s
   PASS  slack        36 of 36 items passed, 1003 s
   PASS  corners      17 of 17 items passed, 1007 s
   PASS  macros       7 of 7 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  routing      6 of 6 items passed, 1372 s
   PASS  lvs          7 of 7 items passed, 1442 s
   PASS  exceptions   3 of 3 items passed, 2183 s
   PASS  clocks       16 of 16 items passed, 2184 s
   PASS  constrained  19 of 19 items passed, 2184 s
   PASS  sdc          21 of 21 items passed, 2185 s
   PASS  drc          3 of 3 items passed, 4256 s
   ERROR levels       0 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL hma_tile-eco (not signed off): 27 passed; failed: power, levels; open: ir; not applicable: antenna, rebuilt, faults, record

``power``, ``ir`` and ``levels`` read the ECO'd slice's sign-off report, and the slice's run was started again with ``--record`` (run slice-eco-2) beside this one, so its folder was empty when they looked (``error run: macro.report: there is no file build/signoff/hma_slice-eco/report.json``). Once run slice-eco-2 had ended, the three checks ran again on their own on the same layout: ``power`` passes (400.9 mW), ``levels`` passes, and ``ir`` is open with its 'tool:' row (4.73% on VDD and 4.71% on VSS at the slice centres). The tile's ECO therefore has every check passed or open on that row, but not in one run; a single full run is still to be made. The ``--record`` of this run wrote 16 figures to ``runs/signoff.csv`` without the power figure. The power figure was added afterwards by ``signoff run signoff/hma_tile-eco.toml --only power,record --record -j 4`` on the same layout at commit 0a3b073, which keeps the other 16 rows and wrote ``power_mw`` = 400.89 (``SIGNOFF PARTIAL``: power passed, record not applicable as it wrote).

Project checks, updated kit
---------------------------

.. code-block:: text

   PASS flat_timing_setup_slow_func: worst slack 4.77 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 8.61 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_setup_slow_func: worst slack 46.05 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_func: worst slack 10.60 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 637.0 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_core_slow: 78.7 ps over 98813 registers (558.3 to 637.0 ps), limit 120 ps
   PASS clock_skew_slice_clk_core_slow: 48.9 ps in u_slice_3 (slices 48.9, 48.9, 48.9, 48.9, 48.9, 48.9 ps), limit 60 ps
   PASS slvt_share_hma_tile: 12.3% of 60333 standard-cell instances are SLVT (9.4% of their area), limit 32% of instances
   PASS slvt_share_hma_slice: 4.3% of 47891 standard-cell instances are SLVT (2.1% of their area), limit 32% of instances
   PASS scan flush hma_tile: 9 of 9 chains shift (99023 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean

The drop stand-in on the ECO'd layouts, with the ECO runs' cell power:

.. code-block:: text

   net  where                drop %     mV  limit %  margin to 1.8 %
   VDD  tile cells            0.957   6.70        2  +1.043   +0.843
   VDD  slice pins            1.697  11.88        2  +0.303   +0.103
   VDD  slice pins + slice    2.129  14.90        3  +0.871
   VSS  tile cells            1.332   9.32        2  +0.668   +0.468
   VSS  slice pins            1.683  11.78        2  +0.317   +0.117
   VSS  slice pins + slice    2.087  14.61        3  +0.913

No banned instance is left at either level, the frozen-item check finds the outline, the six slices, the supply wiring, the 60 designed clock cells and the clock entry unchanged, and both ECO'd netlists are proved equal to the RTL (``make kit-eco-equiv``). The SRAM every-cycle power reads 3.90 mW with the updated kit, as before (listed).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (tile-final-4)
     - ECO, updated kit
   * - sign-off setup at SS, hold at FF
     - +15.2 ps, +10.1 ps
     - +6.1 ps, +8.6 ps
   * - flat register paths, setup and hold
     - +11.1 ps, +7.6 ps
     - +4.8 ps, +8.6 ps
   * - clk_core insertion at SS, flat
     - 606.8 ps
     - 637.0 ps (limit 650)
   * - clock skew across the tile at SS, flat
     - 59.3 ps
     - 78.7 ps (limit 120)
   * - standard-cell area, placed cells
     - 8,881 um², 54,896
     - 9,283 um², 60,333
   * - power, slices at their own sign-off power
     - 397.3 mW
     - 400.9 mW
   * - banned instances
     - 6,486
     - 0
   * - frozen figures: cells added, removed, resized, moved; nets rerouted
     -
     - 9,483, 4,046, 4,023, 2,197; 28,655
   * - DRC (344 of 1,720 windows), mutants
     - 0; 29 of 30, 19 of 20
     - 0; 29 of 30, 19 of 20

The insertion delay rose by 30 ps and the skew by 19 ps, from the 86 delay buffers that the ECO put on register clock pins at both levels. The insertion is 13 ps under its limit. Setup repair also moved 1,161 cells that it did not resize. The DRC deck ran on the same sample of 344 windows; further seeds were not run.
