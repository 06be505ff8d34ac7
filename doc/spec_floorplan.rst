Faille-HMA floorplan derivation
===============================

The slice is laid out around its row of eight SRAMs. Its width follows from the SRAM row and the channels that the SRAM pins need to escape, and its height from the synthesized cell area at 63% of the rows that are left for standard cells. The floorplan script (``flow/hma_slice/floorplan.tcl``) computes both from the netlist at every run and prints them, so the figures below change only with the netlist until the outline is fixed at RTL freeze.

SRAM row
--------

The SRAM (``fakeram_256x64``) is 16.72 x 42 um with all 139 signal pins on one vertical edge on M4: 64 data out, 64 data in, 8 address, chip enable, write enable and clock. The eight SRAMs stand in one row along the south edge of the core, flush with it, in four back-to-back pairs: R0 on the left of each pair with its pins facing west, MY on the right with its pins facing east. Every channel therefore carries the pins of two SRAMs, and the channels at the two ends carry one.

The pins escape from M4 onto the vertical layers M3 (36 nm pitch) and M5 (48 nm pitch) and leave the channel at its mouth, north of the SRAM row. One SRAM edge needs:

- 139 pins at 75% track use, that is 185 tracks,
- 5 um of channel gives 138 M3 and 104 M5 tracks, 242 in all, of which the M5 supply straps take about 6%,
- so 5 um for an end channel and 10 um for a shared channel.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - 8 SRAMs
     - 133.76
   * - 3 shared channels
     - 30.00
   * - 2 end channels
     - 10.00
   * - core width (3218 sites of 0.054 um)
     - 173.772

The SRAMs are taken from the netlist by their master name and placed in the order of their instance names, so lanes 0 to 3 of bank 0 take the west half of the row and bank 1 the east half.

Height
------

The synthesized netlist has 31,491 cells, of which 10,598 are registers and 8 are SRAMs. Its standard cells cover 5,424 um². At 63% they need 8,610 um² of rows, which over the core width is 49.55 um. The core height is then:

- 42 um for the SRAM row,
- 2 um of keep-out between the SRAMs and the first row above them,
- 49.55 um of rows for the standard cells,
- rounded up to whole rows of 0.27 um: 347 rows, 93.69 um.

The core is 173.772 x 93.690 um. The die adds 1.08 um (20 sites) on the east and west and 2.16 um (8 rows) on the north and south, so that the rails along the core's edges lie inside the die. The 2.16 um is also a whole number of M4 tracks (45), so the SRAM pins on the core's south edge land on track. The slice outline is 175.932 x 98.010 um, against about 172 x 102 um in the plan.

Scan flops and repair fill the rows beyond 63%: the scan flop swap brings the standard cells to 72.1% of the rows (8,633 um² once the rows beside the SRAMs are cut), and placement with its repairs to 74.6%.

Keep-outs
---------

- Rows are cut 5 um to either side of every SRAM, so no row remains in a pin channel. A row there would be shorter than 14 um and get no tap.
- Rows start 2 um above the SRAM row.
- A soft placement blockage 6 um deep covers the mouth of every channel. The bank control gathers at the mouths, and without the blockage global placement packs them so densely that the escaping pins find no tracks.

Taps stand at most 25 um apart in every row.

Pins
----

All signal pins face the tile's vertical channel on the west edge of the slice, which faces east in the tile's mirrored west column. They use M4 and are placed by the pin placer from a trial placement, one track apart at least, between the top of the channel mouths and the north edge. The part of the west edge beside the SRAM row stays free, because wires from pins there would have to cross the west end channel. ``clk_core`` is fixed at the middle of the west edge.

Power grid
----------

- M1 and M2 rails under every row, 18 nm wide.
- M5 straps, 0.12 um wide, a VDD and VSS pair every 5.4 um across the whole slice, also over the SRAMs. They are the slice's supply pins, which the tile reaches from M8 through stacked vias on M6 and M7.
- Vias from M2 to M5 at every crossing of rail and strap, and from the SRAMs' M4 supply rails to every M5 strap that crosses them.

Placement
---------

The flops are swapped for scan flops after the floorplan. A first global placement for wire length alone gives them their places, and eight chains are stitched by location: the flops, sorted by height, are cut into eight bands of equal count, and each chain runs east along the lower half of its band and back west along the upper half, so both its ends lie near the scan ports on the west edge. Timing-driven global placement, design repair and setup repair at SS follow.

.. list-table:: Placed slice at SS, ideal clocks, SDC uncertainty and 5% derates
   :header-rows: 1

   * - figure
     - value
   * - utilization of the rows
     - 74.6%
   * - worst setup slack
     - +41 ps
   * - total negative slack
     - 0 ps
   * - SLVT instances
     - 2.5%

The worst paths are the 32-bit accumulators of the MAC columns, whose carry chain runs through 18 cells from the accumulator's lowest bit to its upper bits.
