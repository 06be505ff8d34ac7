Faille-HMA tile floorplan derivation
====================================

The tile is a hub strip along the west edge and six hardened slices in two columns of three east of it. The hub holds all of the tile's own logic: the mesh port registers against the west pins, the receive and transmit queues, the scheduler, the crossbar hub and, at its south end, the register block. Channels of at most 12 um run between the slice columns, between the slice rows and along the north edge, and carry only the clock tree and repeaters. The floorplan script (``flow/hma_tile/floorplan.tcl``) takes the slice size from the slice abstract and the hub width from the netlist at every run. With the RTL frozen, both are fixed, and the outline below is the tile's final one.

Outline
-------

The width is the hub, two slices and the vertical channel, and the height is three slices, the two channels between the rows and the north channel. The figures below are those of the frozen slice (175.932 x 128.250 um, Faille-HMA floorplan derivation) and the frozen netlist of the tile.

.. list-table:: Width
   :header-rows: 1

   * - item
     - um
   * - die margin, west
     - 0.432
   * - hub strip
     - 29.820
   * - west slice column (mirrored)
     - 175.932
   * - vertical channel
     - 11.976
   * - east slice column
     - 175.932
   * - die margin, east
     - 0.432
   * - tile
     - 394.524

.. list-table:: Height
   :header-rows: 1

   * - item
     - um
   * - die margin and row offset, south
     - 0.576
   * - three slice rows
     - 384.750
   * - two channels between the rows
     - 23.916
   * - north channel to the die edge
     - 11.958
   * - tile
     - 421.200

The tile is 394.524 x 421.200 um (166,174 um², aspect 0.94). It was 394.956 um wide (166,355 um²) at the RTL freeze, and the hub lost one 0.432 um step when the scheduler's write buffer went to one line. The plan's 385 x 345 um assumed a slice of about 172 x 102 um, and the slice came out 26 um taller once its rows were sized for the scan netlist.

Grid alignment sets the small figures. Every slice origin is on the 0.048 um pitch of M4 (y) and M5 (x), so the slice's tracks line up with the tile's. A mirrored slice lands on track only where its origin plus its width is 0.024 um off that pitch, so the west column moves east by up to 0.036 um (here 0.012 um), and the vertical channel is 11.976 um rather than 12. Row pitches are rounded down to the track pitch, which makes the channels between the rows 11.958 um. The die ends at most 12 um above the north row, margin included, and the core on a whole number of placement rows.

Hub width
---------

The hub's rows run the core's height and must take the tile's own cells at a placed utilization that timing repair can still work in. The floorplan script computes the width from the netlist at every run:

- The netlist has 36,758 cells and 6,126 um² of cells, with the scheduler's one-line write buffer (the netlist at the RTL freeze had 34,829 cells and 6,216 um²). Counted with every flop as its scan twin (``SDFHx1`` for ``DFFHQNx1``, 0.365 against 0.292 um²) it has 7,027 um².
- Repair adds about a fifth in the hub, more than in a slice, because the crossbar and the mesh link drive long wires, so the placed hub carries about 8,432 um².
- At 70% that is 12,046 um² of rows. Over the core height of 420.12 um the rows are 28.67 um wide, and with the 0.864 um keep-out beside the west slices and the 0.432 um step of the die margin the hub is 29.820 um (30.252 um at the RTL freeze).

The placed hub came out at 63% of its rows in run tile-place-1, before the per-row hub registers, and at 66.6% in run tile-final-4. Once placed, the tile's rows in the hub and the channels hold 8,811 um² of standard cells, 31.8% of their 27,742 um² (run tile-final-4).

Slices
------

The slices are placed by script from their instance names and fixed. Slice n sits in row n / 2 counted from the north and in column n % 2 counted from the west:

.. list-table::
   :header-rows: 1

   * - row
     - west column (MY)
     - east column (R0)
   * - north
     - ``u_slice_0``
     - ``u_slice_1``
   * - middle
     - ``u_slice_2``
     - ``u_slice_3``
   * - south
     - ``u_slice_4``
     - ``u_slice_5``

The slice has all its signal pins on its west edge. The east column stands as drawn and the west column is mirrored about the y axis, so every slice faces its pins into the vertical channel. Each row's crossbar buses leave the hub on M6 at that row's height, run over the west slice and land on the pins of both slices in the channel. The south row is flush with the core and the east column with the core's east edge, so no row piece too short for a tap is left beside them.

Keep-outs
---------

- Rows are cut 0.864 um (16 sites) to either side of every slice and 0.54 um (2 rows) above and below it, so no cell crowds the slice pins.
- Soft placement blockages cover the four channels. They keep global placement out, so the tile's logic starts in the hub, while the clock tree, repair and the legalizer may still put buffers there. Timing repair can also draw gates of a long path into a channel, and the place stage prints how many logic cells stand in the channels.
- The kit's tap cell also serves as end cap, so the rows of the vertical channel, under 12 um long, get a tap at each end, and taps stand at most 25 um apart in every other row.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - pitch
   * - mesh link, 580 pins in the router's order (Faille-HMA integration notes, Pins)
     - west, 194.5 um centred on the edge
     - M4
     - 0.336 um (7 tracks)
   * - register port, ``irq``, ``clk_fabric``, ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (116 pins)
     - south, under the hub from x = 0.73 um
     - M3
     - 0.216 um (6 tracks)
   * - ``clk_core``, ``rst_core_n``
     - east, 6 and 8 um below the north-east corner, in the north channel
     - M4
     -

The mesh pins use M4 alone, which keeps M6 free for the crossbar rows that leave the hub. The south pins use M3, which carries no supply straps. On the south edge the test pins come first from the west, then the register port inputs, the fabric clock and reset in their middle, the write and read data and the register port outputs.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails under every row
     - 0.018
     - 0.54
   * - M5
     - hub and channels
     - 0.12
     - 5.4
   * - M6
     - hub and channels
     - 0.288
     - 5.4
   * - M7
     - hub and channels
     - 0.544
     - 10.8
   * - M8, M9
     - whole tile, supply only
     - 1.0
     - 8.0

Over the slices pdngen leaves M5 to M7 out: the slice's own M5 straps are its supply pins, and every crossing of an M8 strap with a slice supply pin gets a stacked via through M6 and M7. The stacked via takes six rows of cuts, because its M6 landing may be at most 0.64 um high, and the rest of the strap's width stays free for the crossbar rows on M6. The vias between M6 and M7, between M7 and M8 and in the stacks use a cut pitch of 0.078 um, and those between M8 and M9 0.114 um, because pdngen's default arrays put the cuts closer than the layout rules allow (45 nm between V6 cuts and between V7 cuts, 57 nm between V8 cuts).

Bumps
~~~~~

The chip's bumps sit over the tile at a 40 um pitch for each rail, VDD and VSS in a checkerboard centred on the tile, in 20 columns and 21 rows at 20 um steps, which gives 110 VDD and 100 VSS bumps. Of the checkerboard's two phases the one that gives the scarcer rail more bumps is taken. The column count is even, so each rail has one of the two edge columns. With the odd count of 19 of the first bump map, VDD took both edge columns, and the hub along the west edge, which draws most of the tile's own power, had no VSS bump within 27 um. The tile's own cells then read 1.73% on VSS against 1.37% on VDD (run tile-final-2). Each bump is modelled as feed points on the M9 straps of its own net under its 16 um pad, four points 4 um apart on each strap. Because each net repeats every 8 um on M9, every pad covers two straps of its net wherever the bump lattice falls. ``scripts/tile_bumps.py`` reads the points off the tile's DEF and writes them as the drop analysis' power sources, and with ``--check`` fails when the listed sources no longer match the grid.

Strap width
~~~~~~~~~~~

The tile keeps 2% of the 3% static drop (14 mV at 0.7 V), and the M8 and M9 straps are sized with 10% headroom on the power, because the kit update raises power after the grid is frozen.

- Power: 0.5 W at TT (the upper end of the first estimate), 10% more for headroom, 0.55 W. That is 0.79 A per rail, 4.8 A/mm² over the tile, and 7.9 mA for each of the 100 VSS bumps.
- Of the 0.5 W the 48 SRAMs take 187 mW at every-cycle access, and the rest follows the cell counts, so a slice draws about 76 mW and the hub about 50 mW, or 84 mW and 55 mW with the headroom.
- M8 and M9 have 0.4 ohm a square in the drop analysis. A net with straps of width w every 8 um has 3.2 / w ohm a square along them, on M9 in y and on M8 in x.
- A lattice of feed pads of radius a = 9 um with pitch p = 40 um over a uniformly loaded sheet drops by I R / 2 pi (ln(b / a) - 1/2 + a² / 2b²) from pad to the far corner, with b = p / sqrt(pi) = 22.6 um, which is 0.080 I R.
- This spread gets a quarter of the budget, 3.5 mV, which needs R of 5.5 ohm a square at most and w of 0.58 um at least. The straps take 1.0 um, which keeps the spread at 2 mV and leaves room for the uneven power of the slices' SRAM rows.

With 1.0 um straps the rest of the path, estimated in the same way, is:

.. list-table:: Static drop at 0.55 W, estimated
   :header-rows: 1

   * - part
     - mV
   * - M8 and M9 spread from the bumps
     - 2.0
   * - stacked vias into a slice (512 per rail and slice, six cuts a level, 84 mW per slice)
     - 1.1
   * - hub: M7, M6, M5 straps, M2 to M5 vias and rails (55 mW in the hub)
     - 3.2
   * - worst path, through the hub
     - 5.2 (0.7%)

Static drop is judged by the sign-off drop analysis on the routed tile with the listed bump sources. The SRAMs stand inside the slices, and each slice is charged its own sign-off power of 59.3 mW, which already holds its eight SRAMs at their every-cycle power. The analysis charges each slice at one node at its centre, joined to the slice's M5 pin straps at that height, so the slice's whole current runs along 0.12 um straps to it, and the slice centres read 4.7% (run tile-final-4). That item is open with a 'tool:' reason in the pending list.

The project's stand-in check (``make tile-drop-standin``) judges what that analysis misjudges. It cuts each slice into 32 x 16 parts, one M5 pin strap of each net wide, charges each part the power that the slice's own sign-off run places in it, and lets the place-and-route tool's drop analysis solve the tile from the bump points with M8 and M9 at the sign-off's 0.4 ohm a square. The tile's cells and the slice pins are held to the tile's 2%, and the pins plus the slice's own worst drop to 3%. On the final tile the slice pins see 1.70% on VDD and 1.69% on VSS, the tile's own cells 0.94% and 1.30%, and the pins plus the slice 2.11% and 2.07% (run tile-final-4). That leaves the 1.8% headroom that the kit update needs at the freeze. VSS reads higher than VDD at the hub's cells because the hub, 30 um wide, has its VDD column of bumps at x = 7.5 um and its VSS column at its east edge.

Mesh port registers
-------------------

Every register that drives a mesh output, or takes a mesh input, through buffers and inverters alone is set beside its pin, 1.5 um in from the core's west edge, before the chains are stitched. It is held there through timing-driven placement and then legalized with the rest (564 registers). The placer had drawn the transmit registers up to 120 um from their pins towards the queue logic that feeds them, and the wire to the pin cost ``mesh_tx_flit[38]`` 4.4 ps of setup at SS in flat timing (run tile-final-3).

Flat timing counts the mesh budgets from the mean arrival of every core register, the slices' included, through a reference pin in a slice that shares only the trunk with the tile's port registers. Against the tile's own timing, whose reference is one of its own registers, that cost the mesh outputs 48 ps of setup at SS and the mesh inputs 9 ps of hold at FF (run tile-final-3). The flow's repairs therefore read the tile's constraints with 60 ps of setup and 20 ps of hold added on every mesh port (``flow/hma_tile/repair.sdc``). Sign-off and flat timing keep the specification's 290 ps budgets.

Scan chains
-----------

The flip-flops are swapped for scan flip-flops after the floorplan. A first global placement for wire length gives them their places, and the chains are stitched by location. The RTL runs chains 0 to 7 from ``scan_in[k]`` through chain k of every slice, as a snake up the vertical channel from ``u_slice_4``, the slice nearest the scan pins, the west column first in the south and north rows and the east column first in the middle row, to ``u_slice_1``. The layout then gives each chain an eighth of the core flip-flops, cut by height, between ``u_slice_1`` and ``scan_out[k]``, and each chain ends on one of the eight core flip-flops nearest the scan pins. The slices' chains stand in the RTL so that the tile's layout and RTL drive the slices' scan inputs alike, which the sign-off's equivalence compares (run tile-final-1 found 48 slice scan inputs that the RTL tied to 0 and the layout stitched). Chain 8 holds the fabric flip-flops and does not end on a synchronizer's first stage. Every input and output port then gets a buffer of its own, ``test_mode`` included, which the placer's port command leaves out under case analysis. Timing-driven placement and setup repair at SS follow, against the slice's slow timing view, written from the slice's own database without the constraints' driving cells.
