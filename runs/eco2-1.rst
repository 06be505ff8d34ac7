eco2-1
======

Release 1.1 on the kit-updated tile: ``make eco2-tile`` at commit 3f24eba, on the kit-updated tile rebuilt from a clean build folder (``make kit-eco``, the same scripts as run tile-eco-1), its full sign-off (``signoff run signoff/hma_tile-eco2.toml -j 8 --record`` at commit 28daa23, with the 1.1 bench of branch commit b9e866c merged), and the project's checks on it (``make eco2-checks`` with the 1.1 tile's run of a partial sign-off, ``build/signoff/eco2-dev``, on the same layout).

Patch
-----

The patched RTL synthesizes in 26 s with the updated kit. The cone of ``u_regs.error_first`` and ``u_regs.error_second`` and of the two outputs holds 19 cells: 17 gates and the two registers, which become ``SDFHx1`` scan flops. Its inputs are 17 bus input ports (taken behind their port buffers) and the synchronized fabric reset (``u_reset_fabric.stage2``). The patch round places them at the centre of the register block's 690 registers, and the legalizer sets them in free sites at most 10 um from there, with every other cell locked.

.. code-block:: text

   eco2: 19 cells added, 2 of them registers, 0 old output drivers removed
   eco2: 2 registers stitched into the chain from scan_in[8] behind u_regs.committed_shape\[46\]$_DFFE_PP_, before u_regs.committed_shape\[28\]$_DFFE_PP_
   eco2: the fabric clock's chain now holds 212 flops
   eco2: after the patch setup 4.8 ps, hold 8.6 ps
   eco2: 19 cells added, 0 removed, 0 resized, 0 moved, 46 nets to route again
   eco2: 0 router violations, listed in build/eco2/hma_tile/reports/eco_kit.drc
   kit eco: patch extracted setup 4.8 ps, hold 8.6 ps
   kit eco: nothing to repair

The old driver of ``ahb_hresp``'s port buffer is a tie cell shared with five constant read-data bits, so it stays. The repair rounds find nothing to repair, so the final layout is the patch round's.

A first try repaired setup in the patch round wherever the ECO's own timing read under 5 ps, the kit-update ECO's floor. It resized 25 cells on core-clock paths far from the register block, which read 4.8 ps before the patch as after it, so the patch round and the repair rounds now repair only where setup or hold misses (``eco/v1.1/repair.tcl``).

Changes
-------

``make eco2-changes`` compares the DEF with the kit-updated tile's (the sign-off's ``[frozen]`` figures agree: 19 added, 0 removed, 0 resized, 0 moved, 46 nets rerouted):

.. code-block:: text

   unit                        added  removed  resized    moved
   u_regs                         19        0        0        0
   all                            19        0        0        0
   nets rerouted: 46 of 62424

The 46 rerouted nets are the patch's 21 new nets, the 17 input nets behind the bus port buffers and the synchronized reset net, which gained loads, the two chain nets on each side of the new flops, the fabric clock's leaf net and the scan enable net that they joined, the tie net and the port net of ``ahb_hresp``, whose buffer changed its input, and four nets (``_14230_``, ``net7954``, ``net9452``, ``net11129``) that the router moved aside beside the new wires. No cell outside the register block changed.

Sign-off
--------

The run ended SIGNOFF OPEN, with ``ir`` open on its 'tool:' row alone and its ``--record`` writing the 17 figures of ``hma_tile-eco2`` to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     4 of 4 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  frozen       6 of 6 items passed, 681 s
   PASS  rtl          6 of 6 items passed, 684 s
   PASS  slack        36 of 36 items passed, 1196 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  lvs          7 of 7 items passed, 1742 s
   OPEN  ir           0 of 2 items passed, 1922 s
           fail drop/VDD: 4.7256 % (at most 2), 33.1 mV at u_slice_3 (305.832, 204.916)
           fail drop/VSS: 4.7143 % (at most 2), 33 mV at u_slice_0 (118.704, 345.117)
   PASS  drc          3 of 3 items passed, 4878 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN hma_tile-eco2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup is +6.1 ps at SS and hold +8.6 ps at FF, as on the kit-updated tile; power is 400.9 mW. The drop reads as on the kit-updated tile, since the patch's 19 cells draw next to nothing. The DRC took 81 minutes of the run's 1 hour 21 minutes, beside a CI run for its first half.

Project checks
--------------

On the same layout (partial sign-off run ``eco2-dev`` for flat timing and the drop):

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
   PASS slvt_share_hma_tile: 12.3% of 60352 standard-cell instances are SLVT (9.4% of their area), limit 32% of instances
   PASS VDD slice pins: 1.697% (11.88 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VDD slice pins + slice: 2.129% (14.90 mV) with the slice's own 3.03 mV, limit 3.0%
   PASS banned_cells_hma_tile: no banned cell among 700856 components
   hma_tile: build/eco2/hma_tile/final.v proved equal to the RTL

The equivalence reference is the patched RTL (``EQUIV_RTL_hma_tile``). The frozen-item check against the kit-updated tile passes on the outline, the six slices, the supply wiring, the 60 designed clock cells and the clock entry.

The function checks of the 1.1 bench (``make eco2-bench``) passed: 12 runs in 7.4 s of simulation, coverage 1,092 of 1,092 lines and 342 of 342 branches, mutants 29 of 30 and 19 of 20 (two drawn into the new logic, both caught; the survivors are the two of release 1.0). ``make eco2-mutants`` catches 17 of 17 edits of the new logic. ``make eco2-patch-fault`` shows the patch cut stopping when the layout lacks a register of the cone.
