eco5-1
======

Release 1.3: the register block's status crossings mended by a patch of its logic on the release 1.2 tile (``make eco5-tile``), signed off with ``--record`` (``signoff/hma_tile-eco5.toml``, 12 jobs, alone on the machine), the project's checks on it, the 1.3 bench and the hand-off set. Layout and sign-off from the flow at commit 78c1d18, sign-off 1.6d. The base is the 1.2 tile and the spared slice of run release-4, copied from that run's build into this checkout's, so the checkout's build holds no design older than them.

The patch
---------

``scripts/eco_patch.py`` cut 176 cells from the synthesized 1.3 netlist (16 of them the new count stage ``u_regs.dropped_late``) and the new data inputs of 43 registers that the layout keeps: the two stages of the in-reset, levels and count synchronizers and the three stages of the quiet window. 110 inputs of the patch come from the layout, among them the two spare flops that hold the refused flag and its enable, named after their registers.

.. code-block:: text

   eco5: 176 cells added, 16 of them registers, 43 registers rewired, 95 old cells removed
   eco5: the fabric chain now holds 256 flops
   eco5: after the patch setup 4.8 ps, hold 1.5 ps
   patch: 179 cells added, 391 nets to route again
   patch: 0 router violations
   kit eco: patch extracted setup -99.7 ps, hold 1.5 ps
   kit eco: after replacement setup 4.5 ps, hold 1.5 ps
   kit eco: 3 cells added, 0 removed, 2 resized, 1 moved, 12 nets to route again
   kit eco: eco1 extracted setup 2.2 ps, hold 1.5 ps
   kit eco: nothing to repair

The 95 removed cells are the old reset gating of the 43 registers and the old read-back of ``ahb_hrdata`` bits 0 to 15, three of them spares that release 1.2 had taken for bit 1 (``spare_regs_01_ao21``, ``spare_regs_03_inv_0``, ``spare_regs_05_ao21``). Free sites beside the register block are short, so the legalizer put 155 new cells up to 79 um north of it, among the block's spare groups (``runs/images/eco5_patch.png``). The first repair round found the extracted patch 99.7 ps short on the in-reset synchronizer's first stage, whose data input now hangs on the synchronized core reset's own net, ahead of its buffer tree, with 548 ps of slew. ``repair_design`` mended its four slew misses with three buffers and two resized cells.

``make eco5-changes`` counts 182 cells added and 95 removed, none resized or moved, and 1,069 of 62,689 nets rerouted: the router also rewired neighbours of the 391 nets whose wires the round destroyed.

.. image:: images/eco5_patch.png
   :alt: The hub strip's south end: the rewired registers at the south-west corner, the new cells around them and, where the strip had no room, to the north among the spare groups along its east edge

First run
---------

The first sign-off run of this configuration failed ``parasitics`` on all three corners: 46 of 62,641 loaded nets had no or partial parasitics. They were the nets of the 16 new flops, which the patch round had named with bare brackets (``u_regs.dropped_late[11]$_DFF_P_``), where the netlist reader stores every other register's brackets escaped. The extraction read the bare brackets as bus indices. The round now escapes them (commit 78c1d18), the tile was drawn again with the same cells, places and wires, and the run below replaced the first, which was stopped.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN hma_tile-eco5 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
     drop/VDD  4.7256 % (at most 2), 33.1 mV at u_slice_3
     drop/VSS  4.7143 % (at most 2), 33 mV at u_slice_0
     frozen    ports, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
     setup/func/SS 0.002588 ns (u_mesh_rx.rq_head[1] to u_scheduler.rd_state[1]); hold/func/FF 0.0015 ns

The only open check is the drop analysis, on its row ``hma_tile-eco5:ir``, as on every tile configuration. ``record`` is not applicable because this run wrote the configuration's rows in ``runs/signoff.csv``. Power is 401.16 mW. The run took 1,601 s; ``drc`` took 1,590 s on 344 of 1,720 windows with no violation.

Setup at SS fell from +5.8 ps on the 1.2 tile to +2.6 ps. The worst path is the same scheduler path (``u_mesh_rx.rq_head[1]`` to ``u_scheduler.rd_state[1]``). The repair rounds repair only below 0 ps, so they left it. ``make eco5-trace`` (run release-6) times the path on the 1.2 and the 1.3 layouts with the flow's extraction: +5.43 ps and +2.20 ps. Both clock ends arrive earlier on the 1.3 layout, the launch by 2.82 ps and the capture by 2.64 ps, since the hub net that they share (``clock_hub_west_net_1``) lost 1.8 fF when the router rewired it, and with the pessimism credit 0.18 ps smaller this leaves the slack within 0.01 ps. The data path takes 3.24 ps longer, because three of its nets have new neighbours from the patch: ``_14033_`` gained 0.37 fF beside two nets of the count's third stage (``dropped_late[3]`` and ``[7]``, 0.90 fF of coupling), and ``net9920`` and ``net19929`` gained 0.61 fF and 0.17 fF beside the nets of the slew buffers that the patch round and the first repair round put on the in-reset level's wire from ``u_reset_core`` to the register block (1.31 fF and 0.48 fF of coupling), which runs over 150 um up the west edge beside them.

Project checks
--------------

``make eco5-checks`` was run as its parts, each with ``make -o`` on the copied base's files, because its sub-makes would otherwise have rebuilt the whole chain in this checkout (its stamps follow the copied files' content, not this checkout's). Every part passes:

.. code-block:: text

   PASS scan flush hma_tile: 9 of 9 chains shift (99175 flops), 0 with mismatches, 0 netlist problems, 0 test-mode output violations
   PASS four-state reset netlist: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS four-state reset RTL: 5 of 5 control outputs known after reset, 9 of 9 register reads clean
   PASS flat_timing_setup_slow_func: worst slack 2.20 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 1.54 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_setup_slow_func: worst slack 44.36 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_func: worst slack 9.79 ps, TNS 0.00 ps, 0 failing endpoints
   PASS clock_insertion_clk_core_slow: 636.0 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_core_slow: 78.4 ps over 98919 registers (557.7 to 636.0 ps), limit 120 ps
   PASS clock_insertion_clk_fabric_slow: 95.4 ps at u_regs.dropped_late[2]$_DFF_P_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_fabric_slow: 20.5 ps over 256 registers (74.9 to 95.4 ps), limit 120 ps
   PASS slvt_share_hma_tile: 12.2% of 61044 standard-cell instances are SLVT (9.3% of their area), limit 32% of instances
   PASS tile_ir_VDD: 1.250% (8.75 mV) at clock_trunk_down_2 (212.652, 204.930) over 698644 standard-cell terminals, limit 2.0%
   PASS tile_ir_VSS: 1.623% (11.36 mV) at load_slew24165 (207.333, 204.660) over 698644 standard-cell terminals, limit 2.0%
   PASS VDD slice pins: 1.697% (11.88 mV) at part_u_slice_0_11_0 (u_slice_0), limit 2.0%
   PASS VSS slice pins: 1.683% (11.78 mV) at part_u_slice_5_19_0 (u_slice_5), limit 2.0%
   PASS VDD slice pins + slice: 2.129% (14.90 mV) with the slice's own 3.03 mV at clkbuf_0__14989_ (119.124, 53.190), limit 3.0%
   PASS VSS slice pins + slice: 2.087% (14.61 mV) with the slice's own 2.83 mV at u_output_packer.g_sram[1].g_slot[2].data[30]$_DFF_P_ (49.869, 62.100), limit 3.0%
   PASS banned_cells_hma_tile: no banned cell among 698650 components
   PASS spare_clock_hma_tile: 110 spare flops clocked from clk_core, clk_fabric through buffers and inverters alone
   equivalence: proved, exit 0 (the 1.3 netlist against the 1.3 RTL; the checker's own verdict line is quoted in Tools, Equivalence)
   eco_patch: changed register u_regs.u_sync_in_reset.stage2$_DFF_P_ is not in the layout   (make eco5-patch-fault, as it must)

``make eco5-frozen`` passes: outline, the six slices, the supply wiring, the 60 designed clock cells and the clock entry are unchanged against the 1.2 tile. The fabric clock's worst insertion moved onto a new count flop (95.4 ps against 92.0 ps on the 1.2 tile) and its skew rose from 19.4 to 20.5 ps.

Function
--------

``make eco5-bench`` (CI's form, without the sign-off mutants): 32 model tests pass, and lock, design, bench (12 runs) and coverage pass; the full sign-off run above also passed ``mutants``. ``make eco5-regs-unit`` passes on 1.3 and fails on the 1.2 block with 146 misses. ``make eco5-mutants``: 10 of 10 caught, the unedited copy passing. ``make eco5-run-reset_fabric ECO5_RUN_RTL=build/eco4/src/rtl`` fails on the 1.2 RTL (acc_done read 0 after the timed resets) and passes on 1.3.

Hand-off
--------

``make handoff-eco5`` built the 1.3 set from these layouts: 18 files under ``build/handoff/eco5``, each listed in its ``MANIFEST``, every Liberty corner in a session of its own. After run release-5, ``make handoff-arcs-eco5`` (the comparison of ``make handoff-arcs``, made a rule for any set) compared its Liberty with flat timing of the 1.3 tile and the spared slice: after the clock reference and the shared clock path are taken off, the input arcs agree within 4.0 ps at SS and 2.0 ps at FF, and the clock-to-output arcs differ by 28.8 to 48.4 ps at SS and 17.8 to 30.4 ps at FF, as on the frozen set (Faille-HMA integration notes, Liberty against flat timing).

.. code-block:: text

   corner  port             arc                  view_ps  flat_ps  flat_minus_view  reference_latency  pessimism  residual
   slow    mesh_rx_flit[0]  setup                -295.4   321.7    617.1            618.4              0.0        -1.3
   slow    mesh_rx_valid    hold                 420.7    -107.0   -527.7           531.8              0.0        4.0
   slow    mesh_rx_credit   clock_to_output_max  854.9    345.6    -509.3           531.8              26.0       48.4
   fast    mesh_rx_valid    hold                 290.2    -44.0    -334.2           336.2              0.0        2.0
   fast    mesh_rx_credit   clock_to_output_max  554.7    233.2    -321.6           336.2              15.8       30.4

Not run here
------------

- ``make signoff`` in its 1.3 form, from a clean checkout: the release run of 1.3.
- The patch round's changes to ``eco/v1.1/patch.tcl`` and ``eco/v1.2/spares.tcl`` (rewired registers, removal by name, escaped names, no stitch into a dont_touch spare) are inputs of the 1.1 and 1.2 rounds too. Those rounds take none of the new paths (1.1 removes no cell and names no register with brackets, and the 1.2 spares are stitched before any is dont_touch), so their layouts should not change, but they were not drawn again with these scripts here. Run release-5 drew them again and found every DEF unchanged.
- No further DRC seed was drawn.
