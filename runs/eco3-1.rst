eco3-1
======

The release 1.2 base: spare cells added to the kit-updated slice and to the 1.1 tile (``make eco3``), both signed off with ``--record`` (``signoff/hma_slice-eco3.toml`` with 8 jobs, ``signoff/hma_tile-eco3.toml`` with 12), and the project's checks (``make eco3-checks``). Layouts from the flow at commit 4f882ae, on 15 cores and 47 GB, sign-off 1.6d.

First build
-----------

The first base placed the 31 spread groups of the tile by free room and logic cells alone. Several landed in the channels between the slices (x 180 to 243 um), which hold channel buffers but no clock leaf, so their flops hung on leaves in the hub strip 150 to 215 um away. A sign-off run on it (not kept) failed ``clocks`` and ``electrical``:

.. code-block:: text

   slew/func/TT  229.02 ps (at most 60), spare_spread_19_flop_1/CLK; 344 of 12471 pins over
   slew/func/SS  28 pins over; worst spare_spread_29_flop_0/SE 1.357 ns (at most 0.32)

The scan enable came from the nearest chain flop, also in the hub strip. A spread group now goes only into a bin within 20 um of a leaf driver of its clock, and the round stops if a spare flop ends farther than 80 um from its leaf driver. The slice's two groups are not spread, and its layout was byte-identical before and after the change.

Spares
------

``make spare-report`` on the rebuilt base:

.. code-block:: text

   hma_slice: 2 groups (bank, conv), 22 cells, 2.770 um2
   PASS  frozen basis   63.00% = (8712.0 um2 placed + 34.0 um2 by the kit-update ECO + 2.8 um2 with the spares) in 13887.9 um2 of rows, target at most 63%, 0.6 um2 under
   PASS  kept in place  cells other than fill: 49385 kept, 22 spares added, 0 others added, 0 removed, 0 resized, 0 moved
   hma_tile: 55 groups, 605 cells, 76.180 um2 (regs 14, sched 10, spread 31)
   INFO  before 34.3%, after 34.5% (cells, taps in, fill out, over rows)
   PASS  kept in place  cells other than fill: 67995 kept, 605 spares added, 0 others added, 0 removed, 0 resized, 0 moved

The slice reads 65.1% before and after by the utilization script's own measure (taps in, after the clock tree and hold repair), the figure that the README lists as a weakness since run slice-final-1. The hold round found no miss at either level (tile extracted setup +4.8 ps, hold +1.5 ps) and added no cell. 8 of the 28 fabric-clock spare flops lie within 15 um of the register block's cells; the others were legalized up to 72 um north of it, where the hub strip has free sites.

Changes by unit (``make eco3-changes``; spares are given to the unit of the registers nearest them): slice ``u_bank_ctrl`` 11, ``u_operand_feed`` 11, 113 of 51,194 nets rerouted; tile ``u_regs`` 154, ``u_xbar`` 252, ``u_mesh_rx`` 101, ``u_mesh_tx`` 98, 1,200 of 62,589 nets rerouted (1,188 by the sign-off's count).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS hma_slice-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hma_tile-eco3 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
     drop/VDD  4.7256 % (at most 2), 33.1 mV at u_slice_3 (305.832, 204.916)
     drop/VSS  4.7143 % (at most 2), 33 mV at u_slice_0 (118.704, 345.117)
     frozen    placement, ports, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
     hold/func/FF 0.001506 ns, spare_sched_06_flop_0/QN to u_mesh_rx.dq_entry[4][159]$_DFFE_PP_/SI

The tile's only failing check is the drop analysis, which reads as on every tile configuration and has the same cause (``signoff/pending``, ``hma_tile:ir``). Its row ``hma_tile-eco3:ir`` was not yet in ``signoff/pending`` when this run ended, so the verdict reads FAIL where the row makes it OPEN; the next run of the configuration gives the verdict with the row. An earlier run of the slice configuration failed ``record`` alone, since ``runs/signoff.csv`` had no row for it, and the run above wrote it.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - tile
   * - setup at SS, hold at FF (sign-off)
     - +10.9 ps, +10.8 ps
     - +5.9 ps, +1.5 ps (a spare flop's new scan link)
   * - power
     - 59.69 mW
     - 401.13 mW
   * - DRC (sampled windows)
     - pass
     - pass, 3,223 s at 12 jobs

Project checks
--------------

Equivalence of both netlists with the RTL of the layouts they came from (the tree's for the slice, 1.1's for the tile): EQUIVALENT. Scan flush: 8 slice chains (14,448 flops) and 9 tile chains (99,159 flops, the 110 tile and 24 slice spare flops among them) shift with no mismatch. Four-state reset: 5 of 5 control outputs known, on the netlist and on the 1.1 RTL. ``make spare-clock``: 4 slice and 110 tile spare flops reach ``clk_core`` or ``clk_fabric`` through buffers and inverters alone (at most 16 stages); ``make spare-clock-fault`` fails on a copy with a spare's clock moved onto a clock gate's output, and ``make spare-report-fault`` on a moved clock buffer and on an SLVT spare. ``make eco3-frozen``: outline, macros, supply wiring, the tile's 60 designed clock cells and the clock entry unchanged at both levels. No banned cell at either level. ``make eco3-checks`` passes in full:

.. code-block:: text

   PASS flat_timing_setup_slow_func: worst slack 4.76 ps
   PASS flat_timing_hold_fast_func: worst slack 1.55 ps
   PASS flat_timing_port_setup_slow_func: worst slack 46.02 ps
   PASS flat_timing_port_hold_fast_func: worst slack 10.58 ps
   PASS clock_insertion_clk_core_slow: 637.1 ps at u_scheduler.reply[1][4]$_DFFE_PP_/CLK, limit 650 ps
   PASS clock_skew_tile_clk_core_slow: 78.3 ps over 98919 registers (558.7 to 637.1 ps), limit 120 ps
   PASS clock_insertion_clk_fabric_slow: 91.8 ps at spare_regs_11_flop_0/CLK, limit 650 ps
   PASS clock_skew_tile_clk_fabric_slow: 19.4 ps over 240 registers (72.4 to 91.8 ps), limit 120 ps
   PASS slvt_share_hma_tile: 12.2% of 60957 standard-cell instances; hma_slice: 4.3% of 47913
   PASS tile_ir_VDD: 1.250%; tile_ir_VSS: 1.623%, limit 2.0%
   PASS VDD slice pins: 1.697%; VSS slice pins: 1.683%, limit 2.0%
   PASS VDD slice pins + slice: 2.129%; VSS: 2.087%, limit 3.0%

Against the 1.1 tile (run release-3): the core clock's insertion went from 637.0 to 637.1 ps and its skew from 78.7 to 78.3 ps, so the spares moved the 13 ps margin to the 650 ps limit by 0.1 ps. The fabric clock's insertion went from 74.7 to 91.8 ps and its skew from 2.7 to 19.4 ps, because the register block's spare flops hang on its leaves up to 72 um away. Flat hold at FF fell from +8.6 to +1.55 ps, on the new scan link out of ``spare_sched_06_flop_0``; the hold round repairs only misses, so it left that link.
