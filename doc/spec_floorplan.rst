Faille-HMA floorplan derivation
===============================

The slice is laid out around its row of eight SRAMs. Its width follows from the SRAM row and the channels that the SRAM pins need to escape, and its height from the placed cell area at 63% of the rows that are left for standard cells. The floorplan script (``flow/hma_slice/floorplan.tcl``) computes both from the netlist at every run and prints them, so the figures below change only with the netlist until the outline is fixed at RTL freeze.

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

Every flop is swapped for its scan twin before the outline is sized, so the height is taken from the scan netlist. Placement then adds taps, port buffers, the scan enable tree and setup repair. The rows are sized for the placed area, which is the scan netlist's area and an allowance for placement measured on the 8-column netlist:

.. list-table:: Standard cell area of the 8-column slice
   :header-rows: 1

   * - step
     - instances
     - area (um²)
     - growth
   * - synthesized netlist
     - 41,895 (14,444 registers)
     - 7,226.3
     -
   * - scan netlist
     - 41,895
     - 8,393.4
     - 16.2%
   * - placed in run slice-c8-1, 5% allowance
     - 44,669 and 1,486 taps
     - 8,705.0
     - 3.7%
   * - placed in run slice-c8-2, 4% allowance
     - 44,708 and 1,486 taps
     - 8,712.0
     - 3.8%

Run slice-c8-1 placed at 62.1% of its rows. The allowance is 4%, a little over the growth of both runs, so the placed slice needs 8,393.4 x 1.04 / 0.63 = 13,856 um² of rows, which over the core width is 79.74 um. The core height is then:

- 42 um for the SRAM row,
- 2 um of keep-out between the SRAMs and the first row above them,
- 79.74 um of rows for the standard cells,
- rounded up to whole rows of 0.27 um: 459 rows, 123.93 um.

The core is 173.772 x 123.930 um. The die adds 1.08 um (20 sites) on the east and west and 2.16 um (8 rows) on the north and south, so that the rails along the core's edges lie inside the die. The 2.16 um is also a whole number of M4 tracks (45), so the SRAM pins on the core's south edge land on track. The slice outline is 175.932 x 128.250 um. The plan's 172 x 102 um assumed 6 columns. The SRAM row still sets the width, so the slice grows in height only.

In run slice-c8-2 the placed standard cells and taps take 8,712.0 um² of the 13,887.9 um² of rows, 62.7%. Clock tree and hold buffers add 1.8 points after placement (64.5% when routed, fill left out), which the 63% target does not count.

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

The flops are swapped for scan flops before the outline is sized. A first global placement for wire length alone gives them their places, and eight chains are stitched by location: the flops, sorted by height, are cut into eight bands of equal count, and each chain runs east along the lower half of its band and back west along the upper half, so both its ends lie near the scan ports on the west edge. Timing-driven global placement, design repair and setup repair at SS follow.

The worst path runs from the kernel counters of the run sequencer through the adder that forms the word address (``u_conv_ctrl.word``). The 32-bit accumulators of the MAC columns come within 12 ps of it. Their carry chain runs through 18 cells from the accumulator's lowest bit to its upper bits.

Clock tree
----------

The slice has one tree, from ``clk_core`` at the middle of the west edge, over the 14,444 registers, the 113 clock gates and the eight SRAMs. The builder prices clock wires on M5, where the tree is routed, because the kit's value for clock wires is that of a thin wire. Its skew limit is 40 ps, which keeps the tree balanced with no skew on purpose and leaves 20 ps of the slice's 60 ps for routing. Its slew limit at the register pins is 70 ps at SS. The gated branches (weight store chunks, result registers, packer slots, output register and SRAM gates) are built and balanced with the rest of the tree, not as trees of their own.

Two changes follow the tree:

- Each scan chain keeps its flops but takes the flops of one clock leaf one after another, where the chain first reaches that leaf. With the chains stitched by location alone, neighbours sat under different leaf buffers. At FF with the 5% derates, 1,563 scan inputs then missed hold and 3,660 came within the 5 ps margin, and hold repair needed over 8,000 buffers. Ordered by leaf, 135 missed and 304 came within the margin.
- The SRAM needs 50 ps of hold, and its inputs come straight from registers, so on the balanced tree 518 of the 1,112 SRAM inputs missed hold, by up to 29 ps. Each SRAM's clock gate therefore takes its clock from the net above its leaf buffer. The SRAMs stay on the register tree and sample about 27 ps before the registers' mean at SS, and 80 inputs missed, by up to 7 ps. The read path gains the same time.

The constraints are then read again with the tree built, so the port budgets count from the tree's mean arrival. Setup is repaired at SS and hold at SS and FF, with 5 ps of hold margin, because hold inside the slice reads a few ps worse in flat timing across the tile than in the slice alone. This took 1,609 hold buffers.

.. list-table:: Clock arrival in run slice-c8-2, derates off
   :header-rows: 1

   * - pins
     - stage
     - SS (ps)
     - FF (ps)
   * - registers
     - tree, placement estimate
     - 257.3 to 284.4, mean 269.2
     - 146.5 to 168.9, mean 155.8
   * - registers
     - routed, extracted
     - 247.5 to 285.0, mean 261.7
     - 140.8 to 165.5, mean 151.5
   * - SRAMs
     - routed, extracted
     - 222.7 to 245.5, mean 234.8
     - 127.8 to 143.1, mean 136.9

Routed, the registers spread over 37.4 ps at SS and 24.7 ps at FF, within the slice's 60 ps, and every register lies within 24 ps of the mean. The insertion delay stays under the 300 ps that the tile's budget gives the slice.

Routing
-------

Signals route on M2 to M5 and the clock on M4 and M5. Global routing ends without overflow: 24,971 tracks short after the first routes, none after five rounds. Its tightest gcells, at the mouths of the channels between the MAC columns and the SRAM row, are 117% of what detailed routing can fill, and 9.4% of the die is over 100%. The congestion picture is ``build/hma_slice/congestion.png``.

Setup and hold are repaired once more on the global routes, on failing paths alone and with hold mended only where it misses the margin. A wider repair there resized 6,562 cells and added 1,073 hold buffers, and the detailed route then stopped with 215 violations. The kit's LEF states no antenna rules, and the check finds none. Detailed routing ends with no violations, every gap of every row is filled, and the supply pins of the fill are connected.

.. list-table:: Run slice-c8-2 at SS (setup) and SS and FF (hold), 5% derates
   :header-rows: 1

   * - stage
     - instances
     - utilization
     - setup WNS, TNS (ps)
     - hold SS, FF (ps)
     - SLVT
   * - synthesized
     - 41,895
     -
     - +7, estimate
     -
     - 0.0%
   * - placed, ideal clocks
     - 44,708
     - 62.7%
     - +45.2, 0
     - SS only, met
     - 6.9%
   * - clock tree, placement estimate
     - 46,984
     - 64.5%
     - +27.8, 0
     - +9.4, +6.5
     - 8.1%
   * - global routes, estimate
     - 46,994
     - 64.5%
     - +20.8, 0
     - +5.4, +5.2
     - 8.1%
   * - routed, extracted
     - 46,994
     - 64.5%
     - +24.1, 0
     - +4.5, +5.5
     - 8.1%

Instances count logic cells without taps, fill and SRAMs. The routed slice has 820 clock buffers and 1,615 hold buffers, and its signal wires are 514 mm long by the global routes.

The sign-off command's slack, electrical and clocks checks pass on the routed slice of run slice-c8-2, with its own extraction and one corner a session:

.. list-table:: Sign-off of run slice-c8-2, functional mode
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +28.0
     - +170.8
     - +210.1
   * - hold slack (ps)
     - +6.4
     - +10.0
     - +5.1
   * - mean clock arrival at the registers (ps)
     - 253.1
     - 191.3
     - 156.5
   * - port register skew from the mean (ps), at most 35.7
     - 20.3
     - 16.0
     - 13.8

The clock skew is 37.6 ps against the slice's 60 ps, and the worst clock slew at a register is 50.6 ps at TT against 60 ps. No pin exceeds its slew or capacitance limit. Hold in the shift mode equals that of the functional mode, and its setup slack exceeds 9.3 ns.
