Faille-HMA integration notes
============================

These notes are for the chip integration of the sixteen Faille-HMA tiles in the 8x8 mesh. What is seen at the ports is in the interface document (Faille-HMA interface). The notes hold for releases 1.0 and 1.1 alike, except where a rule names its release.

Rules for the mesh
------------------

- Requests and responses travel in separately buffered and credited channels between routers. The class bit of the flit header (bit 285 of the flit) tells them apart. With one shared channel two tiles in a row can deadlock: each fills its transmit queue with responses, stops taking requests, and the requests that fill the shared buffers block the responses that would drain them.
- A core reset resets the core domain of the whole processor, the mesh and the core logic of every tile together. Resetting one tile's core logic while the mesh runs is not supported, because the mesh would keep half-sent packets and reserved paths.
- Each receiver returns its queue depth as credits a fixed number of cycles after its own reset ends, and both credit counters start at zero. The tile waits 8 cycles and returns 8 credits. The router must do the same with its own depth, starting at least 3 cycles after its reset ends, which covers the release skew between the two reset synchronizers.
- While ``test_mode`` is 1 the tile holds ``mesh_tx_valid`` and ``mesh_rx_credit`` at 0. Apply the core reset again after test mode, because the link's credit counts are lost.
- A reset pulse lasts at least 4 cycles of its own clock, with that clock running.

Register port
-------------

- The AHB-Lite port is a point-to-point slave. The bridge must return ``ahb_hreadyout`` on ``ahb_hready``, because ``ahb_hreadyout`` is 0 while the register block is in reset (and, from release 1.1 on, in the first cycle of an ERROR) and the address phase must wait with it.
- ``ahb_hreadyout`` is 0 during a fabric reset. An AHB-Lite slave usually drives it high in reset. Here it is held low, so that a bridge that leaves reset first cannot complete a write that the register block would lose. In release 1.1 an ERROR that the reset overtakes still ends with its second cycle, in which ``ahb_hreadyout`` is 1 (Faille-HMA interface, Register port).
- In release 1.0 ``ahb_hresp`` is always OKAY, so the bridge can tie its response to the master to OKAY. From release 1.1 on the tile answers a refused transfer with the two-cycle ERROR response, and the bridge must pass ``ahb_hresp`` on to the master, so that software sees the error.
- ``irq`` is a level in the fabric domain. In release 1.2 it also rises for a refused transfer when IRQ_ENABLE bit 1 is set, so a refused write that the bridge posts, and whose ERROR reaches no software, still shows.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, middle 200 um
     - mesh link, in the router's pin order below
   * - south
     - ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north-east corner
     - ``clk_core``, ``rst_core_n``

The mesh pins run from north to south in this order, so each bit's receive and transmit registers stand side by side in one column and the router's abutting pins line up with them:

``mesh_rx_flit[287]``, ``mesh_tx_flit[287]``, ``mesh_rx_flit[286]``, ``mesh_tx_flit[286]``, and so on down to ``mesh_rx_flit[144]``, ``mesh_tx_flit[144]``, then ``mesh_rx_valid``, ``mesh_rx_credit``, ``mesh_tx_valid``, ``mesh_tx_credit``, then ``mesh_rx_flit[143]``, ``mesh_tx_flit[143]`` and so on down to ``mesh_rx_flit[0]``, ``mesh_tx_flit[0]``.

The pin positions are written by the tile's pin script, which the router's block uses mirrored.

Power
-----

The tile is fed from the chip's bumps over it, one rail every 40 um, with each bump's feed points under its pad on M9. The bump positions used by the drop analysis are listed in the tile's sign-off configuration.

Hand-off views
--------------

``make handoff`` writes five sets of views with the same file names, one for each released design.

.. list-table::
   :header-rows: 1

   * - set
     - release
     - design
     - kit
   * - ``build/handoff/frozen``
     - 1.0
     - the frozen design
     - as installed
   * - ``build/handoff/eco``
     - 1.0
     - the frozen design after the kit-update ECO
     - updated
   * - ``build/handoff/eco2``
     - 1.1
     - the kit-updated tile with the register port's ERROR response
     - updated
   * - ``build/handoff/eco4``
     - 1.2
     - the 1.2 tile (spare cells, and the refused interrupt in metal) with the spared slice
     - updated
   * - ``build/handoff/eco5``
     - 1.3
     - the 1.3 tile (the register block's status crossings mended) with the spared slice
     - updated

The sets written with the updated kit use its cell views and extraction rules in their Liberty and SPEF. The slice is unchanged in release 1.1, so the slice's views in ``build/handoff/eco2`` are those of the kit update. In release 1.2 both levels carry spare cells, so ``build/handoff/eco4`` holds the spared slice's views, and ``build/handoff/eco5`` holds the same slice views with the 1.3 tile. The chip integrates the views of ``build/handoff/eco5``. Each earlier set serves its own release only. ``make handoff-frozen``, ``make handoff-eco``, ``make handoff-eco2``, ``make handoff-eco4`` and ``make handoff-eco5`` build one set each, and each set ends with a ``MANIFEST`` of checksums.

Every set holds the views below.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - corner or mode
     - use
   * - database (``hma_tile.odb``)
     - tile
     - none
     - the final layout, for the chip's own extraction, drop analysis and ECOs
   * - GDS
     - tile, slice
     - none
     - the tile's GDS holds the six slices, and the slice's is for a chip that places slices itself
   * - abstract LEF
     - tile, slice
     - none
     - placement and routing over the block, with every used layer blocked
   * - Liberty (``_slow``, ``_typical``, ``_fast``)
     - tile, slice
     - SS, TT, FF
     - block timing at the top, one corner each
   * - netlist
     - tile, slice
     - none
     - flat timing, equivalence and simulation with the cells' models
   * - SPEF (``_slow``, ``_typical``, ``_fast``)
     - tile
     - SS, TT, FF
     - flat timing of the tile with the slices' own SPEF, as the project's flat timing reads them
   * - SDC (``.func``, ``.shift``)
     - tile
     - func, shift
     - the constraints that the tile signs off with, for flat timing and for checking the views

Each Liberty corner is written in a session of its own, because with several corners loaded every view takes the slow clock-to-output. The tile's views are written from a copy of the functional constraints with every ``set_driving_cell`` line taken out, since the model would otherwise count the driver's delay into every arc. The slice's constraints leave the driver out for the same reason.

The kit's extraction rules hold a single model (``DensityModel 0``), and sign-off extracts once and uses that SPEF at every corner. The three SPEF files are therefore one extraction under three names. The target stops if the rules ever hold more than one model, because each corner would then need an extraction of its own.

The SDC files are written by the timer after reading each mode's constraints on the final layout with all three corners loaded. Every port budget then names its reference register with ``-reference_pin``, so the files stand alone.

Spare cells
-----------

From release 1.2 on both levels carry spare cells for fixes in metal alone (Faille-HMA specification, Release 1.2). A group holds one NAND2, one NOR2, two inverters, a buffer, an AO21, an OA21, an XOR2, two scan flops and the tie cell that holds their inputs low. Every spare is named ``spare_REGION_NN_KIND``, so a fix finds the free ones by name: a gate is free while its output is open, and a flop while its D pin is on its group's tie net (``spare_REGION_NN_tie``). Each flop is already clocked from a leaf of its clock's free-running tree and stitched into that clock's scan chain. The areas below are the spread of the groups' cells in the 1.2 base, in microns from the level's origin (run eco3-1, ``make spare-report``).

.. list-table::
   :header-rows: 1

   * - level
     - region
     - groups
     - cells
     - flop clock
     - area (x, y)
   * - slice
     - ``bank``, beside bank control
     - 1
     - 11
     - ``clk_core``
     - 69 to 74, 59 to 60
   * - slice
     - ``conv``, beside convolution control
     - 1
     - 11
     - ``clk_core``
     - 19 to 24, 79 to 80
   * - tile
     - ``regs``, beside the register block
     - 14
     - 154
     - ``clk_fabric``
     - 3 to 29, 1 to 72
   * - tile
     - ``sched``, beside the scheduler
     - 10
     - 110
     - ``clk_core``
     - 12 to 28, 123 to 143
   * - tile
     - ``spread``, over the standard-cell area
     - 31
     - 341
     - ``clk_core``
     - 3 to 48, 47 to 410

Release 1.2 takes 15 spares of the ``regs`` region into use for the refused interrupt (``build/eco4/hma_tile/reports/spares_taken.txt`` lists them). The flops ``spare_regs_00_flop_0`` and ``spare_regs_02_flop_1`` hold IRQ_STATUS bit 1 and IRQ_ENABLE bit 1. A later fix must not take these. Release 1.3 replaces the read-back of ``ahb_hrdata`` bits 0 to 15 with new cells, which removes three of the 15 (``spare_regs_01_ao21``, ``spare_regs_03_inv_0`` and ``spare_regs_05_ao21``). It takes no spare, so every spare that 1.2 left free is still free in 1.3.

Liberty against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-arcs`` compares the tile's Liberty with flat timing of the same mesh ports, with both levels' netlists and SPEF read together. The table is from the frozen layouts, as ``make signoff`` built them in run release-3 (its ``build/handoff/arcs/compare.tsv``, which holds three ports of each kind at each corner; the rows below are a part of it). The view's arcs are read at the clock and port slews and the 3 fF load of flat timing. The flat value is taken from the slack against the 290 ps budget, without the clock uncertainty, and counts from the clock arrival at the budgets' reference register, as the constraints do.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - corner
     - view (ps)
     - flat (ps)
     - flat minus view (ps)
   * - ``mesh_rx_flit[0]``
     - setup
     - SS
     - -285.8
     - 321.6
     - +607.5
   * - ``mesh_rx_flit[0]``
     - hold
     - SS
     - 409.7
     - -110.5
     - -520.2
   * - ``mesh_rx_valid``
     - setup
     - SS
     - -288.0
     - 319.4
     - +607.4
   * - ``mesh_tx_flit[0]``
     - clock to output, late
     - SS
     - 718.4
     - 209.6
     - -508.8
   * - ``mesh_rx_credit``
     - clock to output, late
     - SS
     - 838.0
     - 335.6
     - -502.3
   * - ``mesh_rx_flit[0]``
     - setup
     - FF
     - -211.0
     - 170.0
     - +381.1
   * - ``mesh_rx_flit[0]``
     - hold
     - FF
     - 284.6
     - -44.6
     - -329.2
   * - ``mesh_rx_valid``
     - hold
     - FF
     - 283.8
     - -45.4
     - -329.2
   * - ``mesh_tx_flit[0]``
     - clock to output, early
     - FF
     - 421.1
     - 36.6
     - -384.6
   * - ``mesh_rx_credit``
     - clock to output, early
     - FF
     - 480.2
     - 92.7
     - -387.4

Most of each difference is the clock reference. The view counts from the ``clk_core`` port, while flat timing counts from the reference register, which is in a slice and is clocked 608.8 ps (late) and 523.9 ps (early) after the port at SS, and 381.9 ps and 331.2 ps at FF. For the input arcs that is the whole difference, to within 4 ps.

The clock-to-output arcs differ by two more terms. Flat timing credits the clock path that the launching register shares with the reference register (25.9 ps at SS, 15.7 ps at FF). The view's clock-to-output arcs are also written without the constraints' derates of 0.95 and 1.05, while its setup and hold arcs carry them. The late arcs therefore read 40 to 48 ps shorter at SS than flat timing from the clock port, and the early ones 28 to 33 ps longer. With the derates taken off in the flat session (``ARCS_DERATE=0``), the clock-to-output arcs agree to within 7 ps. The chip must derate the tile's cell arcs as it derates its own cells, and must not derate the tile's setup and hold checks again.

``make handoff-arcs-eco5`` makes the same comparison on the 1.3 set, which the chip integrates, with the updated kit (``build/handoff/arcs-eco5/compare.tsv``, run eco5-1). The reference register is clocked 618.4 ps (late) and 531.8 ps (early) after the port at SS, and 386.9 ps and 336.2 ps at FF, and the shared clock path is 26.0 ps at SS and 15.8 ps at FF. After those terms the input arcs agree to within 4.0 ps at SS and 2.0 ps at FF, and the clock-to-output arcs differ by 28.8 to 48.4 ps at SS and 17.8 to 30.4 ps at FF, from the derates as above.

``make handoff-arcs-eco4`` makes it on the 1.2 set (``build/handoff/arcs-eco4/compare.tsv``, run release-6). The reference register is clocked 618.6 ps (late) and 531.9 ps (early) after the port at SS, and 386.5 ps and 336.8 ps at FF, with the same shared clock path. After those terms the input arcs agree to within 4.1 ps at SS and 2.0 ps at FF, and the clock-to-output arcs differ by 28.8 to 48.6 ps at SS and 17.9 to 30.5 ps at FF, from the derates as above. ``make signoff`` runs the comparisons of the frozen, 1.2 and 1.3 sets.
