release-5
=========

``make signoff`` at commit 90d8997, the release run of 1.3, from a clean checkout (a fresh clone with an empty ``build/``), on one machine with 15 cores and 47 GB. It rebuilt both levels to GDS and the whole chain (the frozen design, the kit-update ECO, release 1.1, the 1.2 base, release 1.2 and release 1.3), ran the sign-off command in full on ``hma_slice-eco3`` and ``hma_tile-eco5``, ran ``make eco5-checks`` on the 1.3 tile, and built the hand-off of every release with the port-arc comparison. It ran from 01:33:39 to 02:40:37, 1 hour 7 minutes, and exited with status 0. Sign-off was version 1.6d. For its first 16 minutes the machine also ran the test command (``.ci/run`` on another clean clone with an empty HOME: 36 passed, 0 failed, 15 minutes 41 seconds).

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - both levels to GDS, the slice's views
     - 01:42
     - built
   * - kit-update ECO of both levels, release 1.1
     - 01:54
     - built
   * - 1.2 base slice and its views
     - 01:55
     - built
   * - 1.2 base tile, 1.2 tile, 1.3 tile
     - 02:05
     - built, beside the slice's sign-off
   * - ``hma_slice-eco3`` sign-off, 6 jobs
     - 02:10
     - SIGNOFF PASS, 30 passed
   * - ``hma_tile-eco5`` sign-off, 12 jobs, from 02:10
     - 02:35
     - SIGNOFF OPEN, 30 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 1,493 s
   * - ``make eco5-checks``
     - 02:39
     - every check passes
   * - ``make handoff handoff-arcs``
     - 02:40
     - five sets of 18 files, each listed in its MANIFEST, and the arc comparison

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hma_slice-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile-eco5 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

``ir`` is the 1.3 tile's only open check, on its 'tool:' row ``hma_tile-eco5:ir``: 4.7256% on VDD and 4.7143% on VSS at the slice centres against 2%, as on every tile configuration. ``record`` passed against the rows that run eco5-1 wrote, so the tile passed 30 checks where that run passed 29.

Layouts
-------

Every DEF of the chain has the SHA-256 of the same DEF in run release-4 (the frozen slice and tile, the kit-updated slice and tile, the 1.1 tile, the 1.2 base slice and tile, the 1.2 tile) or in run eco5-1 (the 1.3 tile). The 1.1 and 1.2 rounds ran with the patch round's scripts as 1.3 changed them, and drew the same layouts.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - static drop
   * - ``hma_slice-eco3``
     - +10.9
     - +10.8
     - 59.69
     - 0.43%
   * - ``hma_tile-eco5``
     - +2.6
     - +1.5
     - 401.16
     - 4.73% ('tool:' row)

Project checks
--------------

``make eco5-checks`` passes in full, with every figure of run eco5-1:

.. code-block:: text

   PASS scan flush hma_tile: 9 of 9 chains shift (99175 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS four-state reset RTL: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS flat_timing_setup_slow_func: worst slack 2.20 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 1.54 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 636.0 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_fabric_slow: 20.5 ps over 256 registers (74.9 to 95.4 ps), limit 120 ps
   PASS VDD slice pins: 1.697% (11.88 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VDD slice pins + slice: 2.129% (14.90 mV) with the slice's own 3.03 mV at clkbuf_0__14989_ (119.124, 53.190), limit 3.0%
   PASS banned_cells_hma_tile: no banned cell among 698650 components
   PASS spare_clock_hma_tile: 110 spare flops clocked from clk_core, clk_fabric through buffers and inverters alone
   nets rerouted: 1069 of 62689
   eco_patch: changed register u_regs.u_sync_in_reset.stage2$_DFF_P_ is not in the layout   (make eco5-patch-fault, as it must)
   equivalence: proved, exit 0 (the 1.3 netlist against the 1.3 RTL; the checker's own verdict line is quoted in Tools, Equivalence)

Hand-off
--------

``make handoff`` built the sets ``frozen``, ``eco``, ``eco2``, ``eco4`` and ``eco5`` under ``build/handoff``, 18 files each, each listed with its SHA-256 in its ``MANIFEST``, every Liberty corner in a session of its own. ``make handoff-arcs`` compared the frozen tile's Liberty with flat timing of the same ports. The comparison was not run on the ``eco4`` or ``eco5`` set.

Not run here
------------

The configurations of 1.0, 1.1 and 1.2 were not signed off again (``make signoff-earlier``, ``make signoff-1.2``); their layouts are byte-identical to those of run release-4. The 1.3 bench's own targets (``make eco5-bench``, ``make eco5-regs-unit``, ``make eco5-mutants``) are CI steps and passed in the test command's run beside this one. No further DRC seed was drawn.
