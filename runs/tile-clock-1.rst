tile-clock-1
============

The tile's clock and route stages, run in a scratch build from the placement of run tile-place-3 (commit b1ad5a4 holds the scripts). This is the first routed tile. It is not yet part of the make flow that CI runs.

The trunk follows the plan: from the north-east pin west on M6 in the north channel and down the vertical channel on M7 to the root at the middle row, with double width and spacing and BUFx12f stages at most 200 um apart. Each slice's clock pin gets a buffer and delay buffers that land the middle of its registers (pin plus its view's clock-tree delay) on the hub's mean arrival. The hub is fed by a spine with four taps that the tree builder finishes with a 30 ps skew bound, not by the fishbone of the plan. The trunk reaches the root in about 180 ps against the plan's 115 ps.

.. list-table:: Clock, derates off
   :header-rows: 1

   * - stage
     - corner
     - insertion (ps)
     - skew (ps)
     - worst mesh port register from the mean (ps)
   * - clock (placement estimate)
     - SS
     - 510.7
     - 91.7
     - 8.5
   * - routed, extracted
     - SS
     - 570.5
     - 99.7
     - 15.5
   * - routed, extracted
     - FF
     - 397.3
     - 106.5
     - 20.8

.. list-table:: Timing
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - after the tree and repair
     - -71.6 / -984.4
     - 0 / 0
   * - global route, after repair
     - -43.3, reset path only
     - +5.1
   * - routed, extracted
     - -36.5 / -36.5
     - -1.5 / -2.1

Global route started at 11,376 tracks over and ended at 0 after repair; detailed route ended with no violation, no open and no antenna violation. A first attempt with the repair's crosstalk cures on added 31,480 buffers at global route, overflowed the hub and fell to -738 ps; the cures are now off, since no limit asks for them.

Still open: ``rst_core_n`` to ``u_reset_core.stage1`` misses its 700 ps bound by 36.5 ps, because the pin stands at the north-east corner and the synchronizer in the hub, and the port's input delay counts from the mean clock arrival of about 540 ps. The fix is to place the synchronizer's first stage by the pin, or to bound the port from the pin alone. The hold miss of 1.5 ps at FF on ``u_mesh_rx.port_flit[275]`` needs a repair after extraction. The slices are balanced at SS only, so skew at FF is 106.5 ps, within the 120 ps limit.
