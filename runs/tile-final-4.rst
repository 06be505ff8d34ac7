tile-final-4
============

The tile built again from its sources (``make gds`` at commit 6d6f2da, content equal to a4cc8cc for every input of the flow), then its full sign-off in both modes (``signoff run signoff/hma_tile.toml -j 12 --record``, commit a4cc8cc, after run slice-final-3), the project's own checks on that run (``make simcheck timing-checks tile-ir tile-drop-standin``) and the floorplan and flow-report checks. Four changes went in since run tile-final-2:

- The scheduler's write buffer holds one line (RTL). The hub came out one 0.432 um step narrower, so the tile is 394.524 x 421.200 um (166,174 um², goal 166,356).
- The 564 mesh port registers are set beside their pins before the chains are stitched, and the flow's repairs work with 60 ps of setup and 20 ps of hold added on every mesh port (``flow/hma_tile/repair.sdc``).
- Each slice is charged its own sign-off power of 59.3 mW in the drop analysis, which already holds its SRAMs (it was charged 90.5 mW, run tile-drop-1).
- The bump map has 20 columns, so each rail has one edge column (110 VDD and 100 VSS bumps).

Flow
----

Global routing ended with no overflow and detailed routing with no violations. The ECO stage's first round read -15.2 ps of setup and -4.5 ps of hold on the extraction of the routed tile (against the repair margins), set the slices again with 10 delay buffers and added 367 hold buffers; its second round had nothing to repair. The final timing on OpenROAD's extraction reads +11.1 ps of setup at SS against the sign-off's constraints. The port registers stand within 4.5 um of the west edge.

Sign-off
--------

The verdict is SIGNOFF OPEN: 28 checks pass, and ``ir`` is open with its 'tool:' row.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        15 of 15 items passed, 122 s
   PASS  coverage     4 of 4 items passed, 188 s
   PASS  crossings    7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  gatesim      22 of 22 items passed, 485 s
   PASS  placement    4 of 4 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 551 s
   PASS  grid         7 of 7 items passed, 689 s
   PASS  electrical   13 of 13 items passed, 936 s
   PASS  parasitics   3 of 3 items passed, 936 s
   PASS  macros       7 of 7 items passed, 942 s
   PASS  slack        36 of 36 items passed, 950 s
   PASS  corners      11 of 11 items passed, 951 s
   PASS  power        4 of 4 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1124 s
   PASS  lvs          7 of 7 items passed, 1469 s
   OPEN  ir           0 of 2 items passed, 1660 s
   PASS  routing      6 of 6 items passed, 1962 s
   PASS  exceptions   3 of 3 items passed, 2302 s
   PASS  clocks       16 of 16 items passed, 2303 s
   PASS  constrained  19 of 19 items passed, 2304 s
   PASS  sdc          21 of 21 items passed, 2304 s
   PASS  drc          3 of 3 items passed, 3600 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=1.6617e+05 power_mw=397.27 setup_slack_ns=0.015248 hold_slack_ns=0.010055 ...
   SIGNOFF OPEN hma_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop analysis still charges each slice at one node at its centre, and reads 4.69% on VDD and 4.68% on VSS there (6.88% and 7.25% in run tile-final-2, when each slice was charged 90.5 mW). The stand-in check spreads each slice's current over its pin straps as its own sign-off run places its power:

.. code-block:: text

   net  where                drop %     mV  limit %  margin to 1.8 %
   VDD  tile cells            0.937   6.56        2  +1.063   +0.863
   VDD  slice pins            1.698  11.89        2  +0.302   +0.102
   VDD  slice pins + slice    2.112  14.78        3  +0.888
   VSS  tile cells            1.298   9.08        2  +0.702   +0.502
   VSS  slice pins            1.687  11.81        2  +0.313   +0.113
   VSS  slice pins + slice    2.070  14.49        3  +0.930

The slice pins now read the same on both rails (1.70% and 1.69%, against 1.78% and 2.12% with 19 bump columns). At the tile's own cells VSS still reads 0.36 points above VDD: the hub is 30 um wide, the VDD column of bumps stands over its west part at x = 7.5 um and the VSS column at its east edge at x = 27.5 um, and the worst VSS cell lies 24 um from it, at the west edge. No column order gives both rails a column over a strip narrower than two column steps, and both rails stay under the 1.8% left at the freeze for the kit update.

Flat timing across both levels
------------------------------

.. code-block:: text

   PASS flat_timing_port_setup_slow_func: worst slack 55.32 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_func: worst slack 10.45 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_port_hold_fast_shift: worst slack 10.45 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_setup_slow_func: worst slack 11.14 ps, TNS 0.00 ps, 0 failing endpoints
   PASS flat_timing_hold_fast_func: worst slack 7.58 ps, TNS 0.00 ps, 0 failing endpoints

Every mesh port path meets its 290 ps budget in both modes at every corner against the mean of every core register, the slices' included. The margins are 55.3 ps of setup at SS (155.1 at TT, 205.1 at FF) and 10.5 ps of hold at FF (16.3 at TT, 26.2 at SS), the same in shift mode for hold. The ``flat_timing_port`` row is gone from the pending list.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-final-2 and -3
     - tile-final-4
   * - sign-off setup at SS, hold at FF
     - +18.5 ps, +5.1 ps
     - +15.2 ps, +10.1 ps
   * - flat mesh output setup at SS
     - -4.4 ps
     - +55.3 ps
   * - flat mesh input hold at FF, func and shift
     - -1.2 ps, -3.5 ps
     - +10.5 ps, +10.5 ps
   * - flat register paths, setup at SS and hold at FF
     - +18.4 ps, +7.6 ps
     - +11.1 ps, +7.6 ps
   * - clk_core insertion at SS, flat
     - 605.7 ps
     - 606.8 ps
   * - clock skew at SS / TT / FF, flat
     - 48.3 / 40.0 / 49.1 ps
     - 59.3 / 40.7 / 41.8 ps
   * - mesh port registers off their mean (limit 35.7 ps)
     - 14.1 ps
     - 18.4 ps
   * - SLVT share
     - 13.9%
     - 13.8%
   * - drop at the slice centres (sign-off, one node a slice)
     - 6.88% / 7.25%
     - 4.69% / 4.68%
   * - drop at the tile's cells (sign-off's voltage files)
     - 1.37% / 1.73%
     - 1.24% / 1.61%
   * - drop at the slice pins (stand-in)
     - 1.78% / 2.12% (run tile-drop-1)
     - 1.70% / 1.69%
   * - tile power, slices at their sign-off power
     - 584.4 mW (slices charged twice for SRAMs)
     - 397.3 mW
   * - DRC (344 of 1,720 windows)
     - 0
     - 0

The port registers now take the clock up to 18.4 ps before the mean of the tile's registers, because they stand at the west edge, nearer the hub's entry, which is within the 35.7 ps that sign-off allows. The scan flush passes every chain at both levels (99,023 flops in the tile's 9 chains), and the four-state reset leaves no control output unknown, in the netlist and the RTL. The SRAMs remain black boxes in DRC and LVS, and the deck ran on 344 of the 1,720 windows.

The congestion map of the placed tile with its tree shows no overflow in any channel, over the slices or in the hub:

.. image:: images/tile_congestion_final4.png
