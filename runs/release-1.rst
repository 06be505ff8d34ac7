release-1
=========

``make signoff`` at commit 684e248, from a clean checkout (a fresh clone with an empty ``build/``), on one machine with 15 cores and 47 GB. It rebuilt both levels to GDS, the frozen design and then the kit-update ECO, ran the sign-off command in full on the four configurations and the project's checks on both designs. It took 15:18 to 16:38, about 80 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hma_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hma_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile-eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   FAIL every SRAM: 3.896 mW every cycle from the view, limit 3.0 mW
   signoff-frozen: missed: checks
   signoff-eco: missed: kit-eco-checks

``ir`` is open at both tile configurations on its 'tool:' row of ``signoff/pending`` (4.73% on VDD and 4.71% on VSS at the slice centres with the updated kit, 4.69% and 4.68% frozen), and the drop stand-in passes. The only project check that misses is the SRAM every-cycle power, in both branches, which the view sets and ``signoff/pending`` lists; ``make signoff`` therefore ends with an error on that miss alone (its exit status in this run was not kept; the tries below exited 2). The ``lock`` check passed at every configuration.

Project checks, frozen design
-----------------------------

.. code-block:: text

   PASS scan flush hma_tile: 9 of 9 chains shift (99023 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS flat_timing_setup_slow_func: worst slack 11.14 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 7.58 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_setup_slow_func: worst slack 55.32 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_func: worst slack 10.45 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 606.8 ps at u_slice_2/u_output_packer.g_sram[1].g_slot[0].data[33]$_DFF_P_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_core_slow: 59.3 ps over 98813 registers (547.5 to 606.8 ps), limit 120 ps
   PASS clock_skew_slice_clk_core_slow: 36.6 ps in u_slice_0 (slices 36.6, 36.6, 36.6, 36.6, 36.6, 36.6 ps), limit 60 ps
   PASS slvt_share_hma_tile: 13.8% of 54896 standard-cell instances are SLVT (9.2% of their area), limit 32% of instances
   PASS slvt_share_hma_slice: 8.0% of 47633 standard-cell instances are SLVT (4.7% of their area), limit 32% of instances
   PASS VDD slice pins: 1.698% (11.89 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VSS slice pins: 1.687% (11.81 mV) at part_u_slice_5_19_0 (u_slice_5), limit 2.0%
   PASS VDD slice pins + slice: 2.112% (14.78 mV) with the slice's own 2.90 mV, limit 3.0%

Project checks, ECO'd design with the updated kit
-------------------------------------------------

.. code-block:: text

   PASS scan flush hma_tile: 9 of 9 chains shift (99023 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS flat_timing_setup_slow_func: worst slack 4.77 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 8.61 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_setup_slow_func: worst slack 46.05 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_func: worst slack 10.60 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 637.0 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_core_slow: 78.7 ps over 98813 registers (558.3 to 637.0 ps), limit 120 ps
   PASS clock_skew_slice_clk_core_slow: 48.9 ps in u_slice_3 (slices 48.9, 48.9, 48.9, 48.9, 48.9, 48.9 ps), limit 60 ps
   PASS slvt_share_hma_tile: 12.3% of 60333 standard-cell instances are SLVT (9.4% of their area), limit 32% of instances
   PASS slvt_share_hma_slice: 4.3% of 47891 standard-cell instances are SLVT (2.1% of their area), limit 32% of instances
   PASS VDD slice pins: 1.697% (11.88 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VSS slice pins: 1.683% (11.78 mV) at part_u_slice_5_19_0 (u_slice_5), limit 2.0%
   PASS VDD slice pins + slice: 2.129% (14.90 mV) with the slice's own 3.03 mV, limit 3.0%
   PASS banned_cells_hma_slice: no banned cell among 222464 components

The banned-cell count found none at either level, the frozen-item check passed at both, and ``make kit-eco-equiv`` proved both ECO'd netlists equal to the RTL. Every figure equals that of runs slice-final-3, tile-final-4, slice-eco-2 and tile-eco-1, and the frozen and ECO'd DEFs are byte-identical to those of the two earlier tries below.

Earlier tries
-------------

- At commit 159bbdb, with further DRC seeds running beside it, the kernel killed the frozen tile's sign-off when the 47 GB ran out; the ECO branch ended as above.
- At commit 159bbdb again, alone, the frozen and the ECO'd tile's sign-off ran side by side, and the kernel killed a router of the ECO'd tile's ``routing`` check (14 GB), which ended in an error. Commit 684e248 makes the tile-level sign-off runs and check sets take turns.

DRC reach
---------

The deck checks a sample of windows at each run (47 of 234 at the slice, 344 of 1,720 at the tile). On the ECO'd layouts of the first try (the same DEFs), ``signoff run ... --only drc --seed N`` ran with seeds 2 to 5 at the slice and 2 and 3 at the tile; every run passed with no violation. ``scripts/drc_windows.py`` counts 131 of the slice's 234 windows (56.0%) checked by the sign-off run and the four seeds together (new windows per seed: 36, 22, 14, 12). At the tile the count fails (``a second clip in window (21, 16)``): the clips of windows over a slice hold only the tile's own shapes along the slice's edge, so the script places them in the channel beside it. The tile's distinct window count is therefore not known; its three runs drew 1,032 windows, at most 60% of the die.
