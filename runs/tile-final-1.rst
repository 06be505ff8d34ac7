tile-final-1
============

The tile at RTL freeze, built by ``make gds`` at commit ee0fa26 on the slice of run slice-final-1 (its views written from OpenROAD's extraction), through the two-round ECO stage to GDS, and its full sign-off run in both modes (``signoff run signoff/hma_tile.toml -j 4 --record``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - place
     - 0 (worst +57.6)
     - not judged (ideal clocks)
     - 47,839 instances, standard cells at 31.9% of the hub and channel rows, SLVT 10.2%
   * - clock
     - -40.3 (at the tree, before routing)
     - 0
     - designed trunk, 251 tree buffers, 1,357 hold buffers; insertion 550.3 ps and skew 100.9 ps at SS on the placement estimate
   * - route
     - -67.8 (the router's own extraction)
     - -68.4
     - 0 overflow at global route in every channel, 0 router violations, 1,320,398 um of wire, 780,479 vias
   * - ECO round 1, on OpenROAD's parasitics of the route stage
     - -105.5 before, -8.7 once the slices were set again
     - -91.2 before, -21.5 after
     - 46 delay buffers at the six slice clock pins (the slices came 118 to 141 ps early), 181 hold buffers, 22 cells resized, 502 nets routed again
   * - ECO round 2, on the parasitics of round 1
     - +9.9
     - -4.4 before, met after
     - 7 hold buffers, 13 nets routed again, 0 router violations
   * - final, OpenROAD's parasitics, SS, TT and FF
     - 0 (worst +9.9)
     - 0
     - 52,223 instances, SLVT 17.1%

The hub's clock tree came out about 130 ps later on the extracted wires than the route stage had estimated. The router writes the trunk's double-width rule as minimum-width taper (DRT-9973), so the trunk and the hub's legs on M6 and M7 carry 4 to 5 kohm each (for example ``clock_hub_west_net_0``, 64.2 fF and 5,280 ohm). The ECO stage therefore sets the slices again on the extracted wires, at SS, which leaves the insertion delay over its limit (below).

The global-route congestion of the placed tile, with the router's overflowed gcells marked (none), and the summary of its congestion step:

.. image:: images/tile_congestion.png
   :width: 60%

.. code-block:: text

   vertical channel: 0
   horizontal channels: 0
   over the slices: 0
   hub: 0

Project checks on the final layouts
-----------------------------------

Flat timing of both final netlists with OpenROAD's parasitics, the tile's and each slice's by instance path, one session a corner and mode (``make timing-checks``):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - register paths, setup (func)
     - +11.6 ps
     - +128.7 ps
     - +185.5 ps
   * - register paths, hold (func and shift)
     - +20.2 ps
     - +15.2 ps
     - +7.6 ps
   * - clk_core insertion (limit 650 ps)
     - **715.0 ps**, listed
     - 584.7 ps
     - 517.0 ps
   * - clk_core skew across the tile (limit 120 ps)
     - 61.0 ps
     - 85.8 ps
     - 116.6 ps
   * - skew within a slice (limit 60 ps)
     - 36.6 ps
     - 28.5 ps
     - 26.0 ps
   * - mesh port paths
     - output setup -10.8 ps, listed
     - input hold -21.8 ps, listed
     - input hold -56.0 ps, listed

The port misses come from the budget helper, which counts the port delays from the mean arrival of all 99,086 clk_core registers in flat timing, the slices' included, where the specification's budgets and the tile's own timing count from the tile's registers. SLVT is 17.1% of the tile's instances and 8.0% of the slice's (limit 32%). The scan flush passes on all 9 tile chains (99,296 flops) and 8 slice chains, with mesh_tx_valid and mesh_rx_credit low throughout in test mode, and the four-state reset run leaves no control output unknown.

Sign-off
--------

The run started at 16:44 and had not finished its DRC windows and mutants when these records were written; ``build/logs`` of the machine holds its log. What it had judged:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    6 of 7 items passed, 81 s
           fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[25], ahb_hrdata[26], ahb_hrdata[28], ahb_hrdata[29], ahb_hrdata[31] and 1 more
   PASS  crossings    7 of 7 items passed, 258 s
   PASS  bench        15 of 15 items passed, 812 s
   PASS  placement    4 of 4 items passed, 1040 s
   PASS  coverage     5 of 5 items passed, 1084 s
   PASS  grid         7 of 7 items passed, 1178 s
   FAIL  equiv        5 of 6 items passed, 1266 s
           fail macros: 48 of 2040 macro inputs differ from the synthesised netlist: u_slice_5/scan_in[0], u_slice_5/scan_in[1], u_slice_5/scan_in[2], u_slice_5/scan_in[3], u_slice_5/scan_in[4] and 43 more
   FAIL  parasitics   0 of 3 items passed, 1291 s
           fail SS: 18 of 54251 loaded nets have no or partial parasitics (unrouted or open?): scan_out[8], _12625_, net12840, net17025, net23582 and 13 more
   FAIL  electrical   6 of 13 items passed, 1291 s
           fail slew/func/SS: 4 pins over; worst clock_hub_west_0/A 0.4092 ns (at most 0.32), load_slew30759/A 0.3691 ns (at most 0.32)
           fail port_buffers: 51 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 46 more
   PASS  slack        36 of 36 items passed, 1305 s
           note: timed by the project's Liberty views as given, not flat: hma_slice
   PASS  corners      11 of 11 items passed, 1308 s
   FAIL  rtl          4 of 6 items passed, 1578 s
           error registers: 34 of 12704 registers' next states are undecided, with differences elsewhere: u_scheduler.act_rows[4], u_scheduler.act_rows[5], u_scheduler.act_rows[6], u_scheduler.act_rows[7], u_scheduler.act_rows[8] and 29 more
           fail macros: 48 of 2040 macro inputs differ from the RTL: u_slice_5/scan_in[0], u_slice_5/scan_in[1], u_slice_5/scan_in[2], u_slice_5/scan_in[3], u_slice_5/scan_in[4] and 43 more
   PASS  macros       7 of 7 items passed, 1601 s
   PASS  lvs          7 of 7 items passed, 1639 s
           note: traced to their pins, and not checked inside: hma_slice
   ERROR power        0 of 1 items passed, 2368 s
           error run: the parasitics do not fit the layout (instance scan_out\[8\]_buffer:Y not found)
   ERROR ir           0 of 1 items passed, 2368 s
   PASS  routing      6 of 6 items passed, 2724 s
   PASS  gatesim      22 of 22 items passed, 3716 s
   PASS  exceptions   3 of 3 items passed, 3849 s
   PASS  clocks       16 of 16 items passed, 3850 s
   PASS  constrained  19 of 19 items passed, 3850 s
   PASS  sdc          21 of 21 items passed, 3852 s

Worst slack in the functional mode, from the run's timing reports: setup +10.8 ps at SS, +114.7 ps at TT, +150.3 ps at FF; hold +26.7 ps at SS, +17.0 ps at TT, +10.1 ps at FF. The router left no violation and no open or short (routing), and LVS traced every pin (the slices at their pins).

Runs of single checks on the same layout, each with its own output folder:

- ``--only structure`` after the six constant outputs were listed with their reason: PASS, 7 of 7 items.
- ``--only levels``: PASS, the slice's run slice-final-1 is a PASS on this GDS and RTL.
- Mutants at the tile were judged on the same RTL and bench in run coverage-1 (29 of 30, 19 of 20).

Each failed item stands in ``signoff/pending`` with its cause and fix:

- The slices' scan_in pins differ from the RTL, which ties them to 0 (equiv, rtl). The configuration lists only top-level ports as inserted, so the RTL should wire the slices' chains.
- The scan output buffers are named ``scan_out[N]_buffer`` by the flow, and the brackets in an instance name break the match between the layout and the parasitics. That fails 18 nets' parasitics and stops the power check, and with it the drop analysis, so the tile's IR drop is not measured yet.
- The hub leg of the clock trunk exceeds the 320 ps slew limit (409 ps at clock_hub_west_0/A), on a net that the router wrote at minimum width.
- 51 input ports have no buffer, because the tile's placement stage never buffers its ports.

Not done: the DRC windows and the mutants of this run had not finished, and the drop analysis has no result. The run therefore has no verdict line in these records.
