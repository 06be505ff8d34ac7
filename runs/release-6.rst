release-6
=========

``make signoff`` at commit 337ef18, from a clean checkout (a fresh clone with an empty ``build/``), on one machine with 15 cores and 47 GB. It is the release run of 1.3 again, with the port-arc comparison of the 1.2 set (``make handoff-arcs-eco4``) added to its hand-off step; the design, the flow and the constraints are those of release 1.3 (commit 90d8997). It rebuilt both levels to GDS and the whole chain, ran the sign-off command in full on ``hma_slice-eco3`` and ``hma_tile-eco5``, ran ``make eco5-checks`` on the 1.3 tile, and built the hand-off of every release with the port arcs of the frozen, 1.2 and 1.3 sets. It ran from 03:58:45 to 05:03:57, 1 hour 5 minutes, and exited with status 0. Sign-off was version 1.6d. After it, ``make eco5-trace`` ran on its build at commit 4b3bc93.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - both levels to GDS, the slice's views
     - 04:07
     - built
   * - kit-update ECO of both levels, release 1.1
     - 04:18
     - built
   * - 1.2 base slice and its views
     - 04:20
     - built
   * - 1.2 base tile, 1.2 tile, 1.3 tile
     - 04:29
     - built, beside the slice's sign-off
   * - ``hma_slice-eco3`` sign-off, 6 jobs
     - 04:35
     - SIGNOFF PASS, 30 passed
   * - ``hma_tile-eco5`` sign-off, 12 jobs
     - 04:59
     - SIGNOFF OPEN, 30 passed, only ``ir`` open on its 'tool:' row; ``drc`` took 1,423 s
   * - ``make eco5-checks``
     - 05:02
     - every check passes
   * - ``make handoff handoff-arcs handoff-arcs-eco4 handoff-arcs-eco5``
     - 05:04
     - five sets of 18 files, each listed in its MANIFEST, and three arc comparisons

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hma_slice-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile-eco5 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The drop analysis was run once more for its 'tool:' row: 4.7256% on VDD and 4.7143% on VSS at the slice centres against 2%, as in runs release-4 and release-5, so the row ``hma_tile-eco5:ir`` and the rows of the other tile configurations stay. Setup at SS is +2.6 ps, hold at FF +1.5 ps and power 401.16 mW, as in run eco5-1.

Layouts
-------

Every DEF of the chain, as listed by ``sha256sum`` from ``build/``:

.. code-block:: text

   0a79f11ec83378deb211f264b045aa0ff442947ddf2d21635aaa9fca180d2f4e  ./eco/hma_slice/final.def
   d493ab90c58e35d4403febca12c751e255d80fe8638058229b50c81688c2636e  ./eco/hma_tile/final.def
   d7fe709791af0d74470f16fbad486aecb6e142bdaec2cf70405f02bb62b695e7  ./eco2/hma_tile/final.def
   3e63a8d3c100bfdbadb098da8f939930db3fb1fe47f70129abdb92df9f353cac  ./eco3/hma_slice/final.def
   65c49c4bd44ceeb9f8ad3eb362f464d6cc24566adc9c3efcea57342c2d89b948  ./eco3/hma_tile/final.def
   9735e5682ea8490ec6dbf6468b71f831c5f0114c08468a0619d304622c5e1622  ./eco4/hma_tile/final.def
   dd184bf2370a94503428815ee6975dbaf6830d617a7697b2dad95d4760438b60  ./eco5/hma_tile/final.def
   68f70a6191b3b3d1b04cb572493f9e6f1a894db0fa175c871164a07d47180683  ./hma_slice/final.def
   014f69825d5e0f4103fe1b4b2ac16e3d5b6920185e63065d99aac726c439427b  ./hma_tile/final.def

The frozen slice, the 1.2 base slice, the 1.2 tile and the 1.3 tile were compared with the build of run release-5 and are byte-identical to it. The build of release-5 no longer held the other five, so they were not compared; they lie upstream of the 1.2 and 1.3 tiles, which are identical.

Project checks
--------------

``make eco5-checks`` passes in full, with every figure of run eco5-1 (flat setup +2.20 ps and hold +1.54 ps, core clock insertion 636.0 ps and skew 78.4 ps, fabric clock skew 20.5 ps, SLVT share 12.2%, tile cells 0.97% and 1.35%, slice pins 1.70% and 1.68%, with the slice's own 2.13% and 2.09%, scan flush of 99,175 flops, four-state reset on the netlist and the RTL, no banned cell, the frozen items, the spare flops' clocks, 1,069 nets rerouted, the patch's fault, and the equivalence of the 1.3 netlist with the 1.3 RTL proved, exit 0).

Hand-off and port arcs
----------------------

``make handoff`` built the sets ``frozen``, ``eco``, ``eco2``, ``eco4`` and ``eco5``, 18 files each, each listed with its SHA-256 in its ``MANIFEST``, every Liberty corner in a session of its own. The 1.3 set's comparison (``build/handoff/arcs-eco5/compare.tsv``) is byte-identical to that of run release-5.

``make handoff-arcs-eco4`` compared the 1.2 tile's Liberty with flat timing of the 1.2 tile and the spared slice, the first such comparison of that set. After the reference register's latency (618.6 ps late and 531.9 ps early at SS, 386.5 ps and 336.8 ps at FF) and the shared clock path (26.0 ps at SS, 15.8 ps at FF), the input arcs agree to within 4.1 ps at SS and 2.0 ps at FF, and the clock-to-output arcs differ by 28.8 to 48.6 ps at SS and 17.9 to 30.5 ps at FF, from the derates that the view's clock-to-output arcs leave out, as on the frozen and 1.3 sets.

Setup path of 1.3 (make eco5-trace)
-----------------------------------

The 1.3 tile's worst setup path at SS (``u_mesh_rx.rq_head[1]`` to ``u_scheduler.rd_state[1]``), timed on the 1.2 and the 1.3 layouts with the flow's extraction and the slice's slow view:

.. code-block:: text

                                   1.2 tile    1.3 tile    change
   launch clock at CLK             604.08      601.26      -2.82 ps
   capture clock at CLK           1237.63     1234.99      -2.64 ps
   pessimism credit                 64.15       63.97      -0.18 ps
   data path, CLK to D             647.79      651.03      +3.24 ps
   slack                            +5.43       +2.20      -3.22 ps

The two clock ends share the hub net ``clock_hub_west_net_1``, which lost 1.8 fF when the router rewired it, and move together: with the smaller pessimism credit the clocks change the slack by less than 0.01 ps. The data path is longer because three of its nets have new neighbours from the patch (``build/eco5/trace/coupling.tsv``; the rows below are its largest changes):

.. code-block:: text

   net       driver           before_ff  after_ff  change_ff  neighbour      neighbour_before_ff  neighbour_after_ff
   _14033_   _38496_/Y        6.748      7.114     +0.365     eco5_net11433  0.000                0.710
   _14033_   _38496_/Y        6.748      7.114     +0.365     eco5_net11429  0.000                0.193
   net19929  rebuffer19929/Y  11.765     11.930    +0.165     net32067       0.000                0.482
   net9920   remap20689/Y     19.464     20.077    +0.613     net32064       0.000                1.305
   net9920   remap20689/Y     19.464     20.077    +0.613     _18526_        0.862                0.476

``eco5_net11433`` and ``eco5_net11429`` are the outputs of the count's third-stage flops ``dropped_late[7]`` and ``dropped_late[3]``. ``net32064`` and ``net32067`` are the wire of the in-reset level from ``u_reset_core`` to the register block's synchronizer behind the slew buffers ``load_slew33521`` and ``load_slew33524``, which the patch round and the first repair round of 1.3 added; it runs from y = 5 um to y = 158 um along x = 4.3 to 6.2 um, beside the path's nets on the west edge. The lengths of the path's own nets did not change.

Drop analysis on every tile configuration
------------------------------------------

After the run, at commit 9517f74 and on its build, the drop analysis ran again alone (``signoff run CONFIG --only ir``, 4 and 6 jobs) on each tile configuration with a 'tool:' row. The 1.0 and 1.1 tiles read the kit-updated slice's sign-off report, which this run had not made, so ``hma_slice-eco`` was signed off first: SIGNOFF PASS, 30 passed.

.. code-block:: text

   configuration    VDD at the slice centres   VSS at the slice centres   verdict
   hma_tile         4.6939%                    4.6821%                    open on its 'tool:' row
   hma_tile-eco     4.7256%                    4.7143%                    open on its 'tool:' row
   hma_tile-eco2    4.7256%                    4.7143%                    open on its 'tool:' row
   hma_tile-eco3    4.7256%                    4.7143%                    open on its 'tool:' row
   hma_tile-eco4    4.7256%                    4.7143%                    open on its 'tool:' row

Each reads as its row states, so the rows stay.

Not run here
------------

The configurations of 1.0, 1.1 and 1.2 were not signed off again (``make signoff-earlier``, ``make signoff-1.2``). The 1.3 bench's own targets (``make eco5-bench``, ``make eco5-regs-unit``, ``make eco5-mutants``) are CI steps and were not run in this run. No further DRC seed was drawn.
