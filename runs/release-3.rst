release-3
=========

``make signoff`` at commit 7b05215, from a clean checkout (a fresh clone with an empty ``build/``), on one machine with 15 cores and 47 GB, with nothing else running. It rebuilt both levels to GDS, the frozen design, the kit-update ECO and release 1.1, ran the sign-off command in full on the five configurations and the project's checks on the three designs, and built the hand-off of all three with the port-arc comparison. It ran from 02:57:02 to 07:10:21, 4 hours 13 minutes, and exited with status 2 on the listed SRAM power miss alone. Sign-off was version 1.6d.

Steps
-----

Times are those of the files and logs that each step wrote.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - slice to GDS, the slice's views
     - 03:06
     - built
   * - tile to GDS
     - 03:18
     - built
   * - kit-update ECO of both levels
     - 03:35
     - built
   * - ``hma_slice`` sign-off, 6 jobs
     - 03:56
     - SIGNOFF PASS, 29 passed
   * - ``hma_slice-eco`` sign-off, 8 jobs
     - 04:10
     - SIGNOFF PASS, 30 passed
   * - release 1.1 patch round and repair rounds, GDS
     - 04:21
     - built
   * - ``hma_tile`` sign-off, 12 jobs, 03:56 to 04:52
     - 04:52
     - SIGNOFF OPEN, 29 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 3,346 s
   * - ``hma_tile-eco`` sign-off, 12 jobs, 04:52 to 05:49
     - 05:49
     - SIGNOFF OPEN, 30 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 3,358 s
   * - ``hma_tile-eco2`` sign-off, 12 jobs, 05:49 to 06:50
     - 06:50
     - SIGNOFF OPEN, 30 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 3,632 s
   * - project checks of the frozen, kit-updated and 1.1 designs, the kit-update equivalence proofs
     - 07:09
     - every check passes but the listed SRAM power miss (frozen and kit-updated sets)
   * - ``make handoff handoff-arcs``
     - 07:10
     - three sets of 18 files, each listed in its MANIFEST; the arc comparison below

The tile's three sign-off runs took turns on the tile lock and ran 56 to 61 minutes each at 12 jobs, against 84 minutes for the frozen tile at 6 jobs in run release-2.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hma_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   signoff-frozen: missed: checks
   SIGNOFF PASS hma_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile-eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   kit-eco-checks: missed: sram-power
   SIGNOFF OPEN hma_tile-eco2 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   signoff-eco: missed: kit-eco-checks
   signoff: missed in the branches: frozen eco

``ir`` is the only open check of the three tile configurations, each on its 'tool:' row of ``signoff/pending``; the analysis was run again in full here and reads as before: 4.6939% on VDD and 4.6821% on VSS (frozen), 4.7256% and 4.7143% (kit-updated and 1.1), against 2%. The stand-in passes on all three (below). The only project check that misses is the SRAM every-cycle power (3.896 mW every cycle from the view, limit 3.0 mW) in the frozen and the kit-updated sets, which ``signoff/pending`` lists; it is the reason for ``missed: checks`` and ``missed: sram-power`` above and for the exit status. The 1.1 set (``eco2-checks``) has no miss. ``hma_tile-eco2`` passed 30 checks where run eco2-1 passed 29, because ``record`` ran here (that run wrote the record with ``--record``) and passed 19 of 19 items against ``runs/signoff.csv``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW)
     - timed endpoints
   * - ``hma_slice``
     - +29.0
     - +7.1
     - 59.25
     - 59,720
   * - ``hma_slice-eco``
     - +11.2
     - +10.8
     - 59.68
     - 59,720
   * - ``hma_tile``
     - +15.2
     - +10.1
     - 397.3
     - 54,132
   * - ``hma_tile-eco``
     - +6.1
     - +8.6
     - 400.9
     - 54,132
   * - ``hma_tile-eco2``
     - +6.1
     - +8.6
     - 400.9
     - 54,142

Project checks, release 1.1 (``make eco2-checks``)
--------------------------------------------------

.. code-block:: text

   PASS scan flush hma_tile: 9 of 9 chains shift (99025 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS four-state reset RTL: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS flat_timing_setup_slow_func: worst slack 4.77 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 8.61 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_setup_slow_func: worst slack 46.41 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_func: worst slack 10.73 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 637.0 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_core_slow: 78.7 ps over 98813 registers (558.3 to 637.0 ps), limit 120 ps
   PASS clock_insertion_clk_fabric_slow: 74.7 ps at u_regs.error_second$_DFF_P_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_fabric_slow: 2.7 ps over 212 registers (72.0 to 74.7 ps), limit 120 ps
   PASS slvt_share_hma_tile: 12.3% of 60352 standard-cell instances are SLVT (9.4% of their area), limit 32% of instances
   PASS tile_ir_VDD: 1.250% (8.75 mV) at clock_trunk_down_2 (212.652, 204.930) over 700850 standard-cell terminals, limit 2.0%
   PASS tile_ir_VSS: 1.623% (11.36 mV) at load_slew24165 (207.333, 204.660) over 700850 standard-cell terminals, limit 2.0%
   PASS VDD slice pins: 1.697% (11.88 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VSS slice pins: 1.683% (11.78 mV) at part_u_slice_5_19_0 (u_slice_5), limit 2.0%
   PASS VDD slice pins + slice: 2.129% (14.90 mV) with the slice's own 3.03 mV at clkbuf_0__14989_ (119.124, 53.190), limit 3.0%
   PASS banned_cells_hma_tile: no banned cell among 700856 components
   PASS  outline      die ( 0 0 ) ( 394524 421200 )
   PASS  macros       6 macros, 0 moved or gone [], 0 added
   PASS  supply       special wiring of the supply nets, 124536 lines, the same
   PASS  clock cells  60 cells, 0 changed or gone [], 0 added
   PASS  clock entry  clk_core's net reaches PIN clk_core, clock_trunk_west_0 A, wired the same
   equivalence: proved, exit 0 (the 1.1 netlist against the patched RTL; the checker's own verdict line is quoted in Tools, Equivalence)
   nets rerouted: 46 of 62424

Every flat-timing corner and mode passed (24 setup, hold and port lines and 6 annotation lines, of which the binding ones are above). The changes by unit (``build/eco2/changes.txt``) are those of run eco2-1: 19 cells added in ``u_regs``, none removed, resized or moved.

Project checks, frozen and kit-updated designs
----------------------------------------------

Every figure equals that of run release-1: frozen flat setup +11.14 ps and hold +7.58 ps, ports +55.32 and +10.45 ps, insertion 606.8 ps, skew 59.3 ps, SLVT 13.8% (tile) and 8.0% (slice), stand-in 1.698% and 1.687% at the slice pins and 2.112% with the slice's own; kit-updated flat setup +4.77 ps and hold +8.61 ps, ports +46.05 and +10.60 ps, insertion 637.0 ps, skew 78.7 ps, SLVT 12.3% and 4.3%, stand-in 1.697% and 1.683%, 2.129%. Scan flush (9 tile chains, 99,023 flops; 8 slice chains, 14,444 flops) and four-state reset pass on both, no banned cell at either level of the kit-updated design, the frozen-item check passes at both levels, and both kit-updated netlists are proved equal to the RTL.

Layouts
-------

The DEFs of the frozen slice and tile, the kit-updated slice and tile and the 1.1 tile, and the 1.1 netlist, have the same SHA-256 as those of the builds behind runs eco2-1 and release-2.

Hand-off
--------

``make handoff`` built the three sets ``frozen``, ``eco`` and ``eco2`` under ``build/handoff``, 18 files each (the tile's database, GDS, abstract, netlist, Liberty and SPEF at three corners and the SDC of both modes; the slice's abstract, GDS, netlist and Liberty at three corners), each listed with its SHA-256 in its ``MANIFEST``. Each Liberty corner was written in a session of its own: the tile's fast view gives 421.1 to 480.2 ps of early clock-to-output on the mesh ports, against 672.5 to 759.3 ps in the slow view.

``make handoff-arcs`` compared the frozen tile's Liberty with flat timing of the same ports (``build/handoff/arcs/compare.tsv``, 40 rows). Every row equals the table of the integration notes (Faille-HMA integration notes, Liberty against flat timing), which now names this run: after the clock reference is taken off, the input arcs agree within 3.8 ps at SS and 1.9 ps at FF, and the clock-to-output arcs differ by 28.4 to 47.5 ps at SS and 17.6 to 28.6 ps at FF, from the shared clock path and the derates that the notes explain.

.. code-block:: text

   corner  port             arc                  view_ps  flat_ps  flat_minus_view  reference_latency  pessimism  residual
   slow    mesh_rx_flit[0]  setup                -285.8   321.6    607.5            608.8              0.0        -1.3
   slow    mesh_rx_flit[0]  hold                 409.7    -110.5   -520.2           523.9              0.0        3.7
   slow    mesh_tx_flit[0]  clock_to_output_max  718.4    209.6    -508.8           523.9              25.9       41.0
   slow    mesh_rx_credit   clock_to_output_max  838.0    335.6    -502.3           523.9              25.9       47.5
   fast    mesh_rx_flit[0]  hold                 284.6    -44.6    -329.2           331.2              0.0        1.9
   fast    mesh_tx_flit[0]  clock_to_output_min  421.1    36.6     -384.6           381.9              -15.7      -18.4
   fast    mesh_rx_credit   clock_to_output_min  480.2    92.7     -387.4           381.9              -15.7      -21.3

Not run here
------------

The 1.1 bench's own targets (``make eco2-bench``, ``make eco2-mutants``) and the Booth comparison (``make booth-exhaustive``) are CI steps, not steps of ``make signoff``; the sign-off runs' ``bench`` (16 of 16 items) and ``mutants`` checks ran with the patched bench here, with survivors 19 (the Booth-digit mutant) and 92 (control), as before. No further DRC seed was drawn.
