slice-final-1
=============

The slice at RTL freeze, built by ``make gds`` at commit 02a22c5 through the new ECO stage, and its full sign-off run in both modes (``signoff run signoff/hma_slice.toml -j 4 --record``). The verdict is SIGNOFF PASS, the first at either level. Built again at commit ee0fa26, with OpenROAD's extraction (run tile-slack-1), the slice came out with the same DEF and GDS, so this sign-off run stands for it, and its views were written from the new parasitics.

Changes against run slice-c8-2
------------------------------

- Hold is repaired to a 12 ps margin at the clock and route stages, up from 5 ps. Flat timing across the tile reads hold inside a block a few ps worse than the block alone, and run slice-c8-2 had left only +5.1 ps at FF.
- The ECO stage times the route stage's parasitics and repairs where setup misses or hold reads under 6 ps. Here it found setup +24.6 ps and hold +9.1 ps and left the layout as routed.
- The flow runs at a pinned 8 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - utilization
     - notes
   * - place
     - 0 (worst +45.2)
     - not judged (ideal clocks)
     - 62.7%
     - 44,708 instances, SLVT 6.9%
   * - clock
     - 0 (worst +19.6)
     - 0
     - 64.8%
     - 820 tree buffers, 2,049 hold buffers
   * - route
     - 0 (worst +24.6)
     - 0
     - 64.8% before fill
     - 0 overflow, 0 router violations after the last pass, 403,601 um of wire, 550,273 vias
   * - final (ECO, both rounds)
     - 0 (worst +28.9)
     - 0 (worst +7.3)
     -
     - nothing to repair, on OpenROAD's parasitics (commit ee0fa26)

At commit 02a22c5 the ECO stage read setup +24.6 ps and hold +9.1 ps on the place and route tool's own extraction; on OpenROAD's, which equals sign-off's, it reads +28.9 and +7.3 ps.

The slice's global-route congestion after the clock tree (no gcell over capacity):

.. image:: images/slice_congestion.png
   :width: 70%

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 420 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  routing      6 of 6 items passed, 1247 s
   PASS  slack        36 of 36 items passed, 1576 s
   PASS  power        3 of 3 items passed, 2196 s
   PASS  coverage     4 of 4 items passed, 2775 s
   PASS  clocks       10 of 10 items passed, 3146 s
   PASS  ir           2 of 2 items passed, 3153 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on M5; VSS over its 32 pin shapes on M5
   PASS  drc          3 of 3 items passed, 3579 s
           note: 20583 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 3593 s
   PASS  mutants      2 of 2 items passed, 3807 s
   SIGNOFF PASS hma_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures from the sign-off report
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +29.0 / +163.7 / +202.7 ps
   * - hold slack, SS / TT / FF (both modes)
     - +15.4 / +14.7 / +7.1 ps
   * - clock latency, SS / TT / FF
     - 253.4 / 191.5 / 156.5 ps
   * - clock skew
     - 34.8 ps
   * - ports' arrival from the mean
     - 18.0 ps at most
   * - static IR drop at workload power, each SRAM charged 3.9 mW more
     - 0.41% (2.9 mV) against 1%, and 0.9% at freeze
   * - power at the workload
     - 59.25 mW, of which SRAMs 35.42 mW and clock 6.32 mW
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 29 of 30 overall, 19 of 20 in control logic
   * - DRC
     - 0 violations; 20,583 markers in the 8 rules that stock blocks also break, not judged, on 47 of 234 windows

What was not checked: the SRAMs are black boxes in DRC and LVS, because the platform ships no layout of them, and LVS traces metal and vias to the cells' pins without extracting devices. The SRAM's power and timing come from its typical-only view. The drop analysis is static. The record file ``runs/signoff.csv`` is written by this run's ``--record``.
