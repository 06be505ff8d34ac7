release-4
=========

``make signoff`` at commit f62de14, the release run of 1.2, from a clean checkout (a fresh clone with an empty ``build/``), on one machine with 15 cores and 47 GB. It rebuilt both levels to GDS and the whole chain (the frozen design, the kit-update ECO, release 1.1, the 1.2 base and release 1.2), ran the sign-off command in full on ``hma_slice-eco3``, ``hma_tile-eco3`` and ``hma_tile-eco4`` with the project's checks on the base and on the 1.2 tile, and built the hand-off of every release with the port-arc comparison. It ran from 22:57:16 to 00:47:57, 1 hour 51 minutes, and exited with status 0. Sign-off was version 1.6d. For most of the run the machine also ran the development work of release 1.3 (a tile ECO round at 8 threads, simulations and equivalence proofs at 4), never another sign-off run, so the times below are not those of an idle machine.

Steps
-----

Times are those of the files and logs that each step wrote.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - slice to GDS, the slice's views
     - 23:01
     - built
   * - tile to GDS
     - 23:06
     - built
   * - kit-update ECO of both levels, release 1.1
     - 23:22
     - built
   * - 1.2 base slice
     - 23:23
     - built
   * - 1.2 base tile, 1.2 tile
     - 23:30
     - built, beside the slice's sign-off
   * - ``hma_slice-eco3`` sign-off, 6 jobs
     - 23:42
     - SIGNOFF PASS, 30 passed
   * - ``hma_tile-eco3`` sign-off, 12 jobs, from 23:42
     - 00:10
     - SIGNOFF OPEN, 30 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 1,681 s
   * - ``make eco3-checks``
     - 00:15
     - every check passes
   * - ``hma_tile-eco4`` sign-off, 12 jobs, from 00:15
     - 00:41
     - SIGNOFF OPEN, 30 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 1,641 s
   * - ``make eco4-checks``
     - 00:46
     - every check passes
   * - ``make handoff handoff-arcs``
     - 00:47
     - four sets of 18 files, each listed in its MANIFEST, and the arc comparison

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hma_slice-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile-eco3 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN hma_tile-eco4 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

``ir`` is the only open check of both tile configurations, each on its 'tool:' row of ``signoff/pending``. The analysis was run again in full and reads as in runs eco3-1 and eco4-1: 4.7256% on VDD at ``u_slice_3`` and 4.7143% on VSS at ``u_slice_0``, against 2%, with the whole current of each slice charged at one node at its centre. Both rows stay. ``record`` passed on all three (18 of 18 items at the tile) against the rows that runs eco3-1 and eco4-1 wrote, which is why each configuration passed 30 checks where those runs passed 29.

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
   * - ``hma_tile-eco3``
     - +5.9
     - +1.5
     - 401.13
     - 4.73% ('tool:' row)
   * - ``hma_tile-eco4``
     - +5.8
     - +1.5
     - 401.13
     - 4.73% ('tool:' row)

Each figure equals that of the development runs eco3-1 and eco4-1, which drew the same layouts from the flow of commit 4f882ae.

Project checks
--------------

``make eco3-checks`` and ``make eco4-checks`` pass in full. On the 1.2 tile:

.. code-block:: text

   PASS scan flush hma_tile: 9 of 9 chains shift (99159 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS four-state reset RTL: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS flat_timing_setup_slow_func: worst slack 4.76 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 1.55 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 637.1 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_fabric_slow: 19.4 ps over 240 registers (72.6 to 92.0 ps), limit 120 ps
   PASS VDD slice pins: 1.697% (11.88 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VDD slice pins + slice: 2.129% (14.90 mV) with the slice's own 3.03 mV at clkbuf_0__14989_ (119.124, 53.190), limit 3.0%
   PASS spare_clock_hma_tile: 110 spare flops clocked from clk_core, clk_fabric through buffers and inverters alone
   equivalence: proved, exit 0 (the 1.2 netlist against the 1.2 RTL; the checker's own verdict line is quoted in Tools, Equivalence)
   eco4-equiv-fault: the swapped names end with exit 2, as they must

The base's checks add the slice: 8 chains (14,448 flops) shift, SLVT 4.3%, no banned cell, and ``make spare-report``, ``make spare-clock-fault`` and ``make spare-report-fault`` pass as in run eco3-1. The slice's SRAMs are those of the kit update, so the listed SRAM power miss is not measured again here.

Hand-off
--------

``make handoff`` built the sets ``frozen``, ``eco``, ``eco2`` and ``eco4`` under ``build/handoff``, 18 files each, each listed with its SHA-256 in its ``MANIFEST``, every Liberty corner in a session of its own. ``make handoff-arcs`` compared the frozen tile's Liberty with flat timing of the same ports, and every row equals the table of the integration notes (run release-3). The comparison was not run on the ``eco4`` set.

Not run here
------------

The 1.2 bench's own targets (``make eco4-bench``, ``make eco4-mutants``) are CI steps, not steps of ``make signoff``; the sign-off runs' ``bench``, ``coverage`` and ``mutants`` checks ran with the 1.2 bench here. No further DRC seed was drawn.
