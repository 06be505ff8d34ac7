Faille-HMA slice port budgets
=============================

Every path through a signal port of the slice runs between a register of the slice and a register of the tile's hub: the crossbar's pipeline registers drive the slice inputs, and the hub's return registers take the slice outputs (cycles 3 to 4 and 7 to 8 of the read path). Each such path therefore has one core cycle from register to register, which is split between the tile's wire and the slice. The slice's constraints give the tile's share as the input and output delay of each port, counted from the mean clock arrival at the slice's registers.

The tile's share
----------------

The crossbar's pipeline registers sit in the hub strip at the height of the slice row they serve. From there the buses run east on M6 over the mirrored west slice, cross the 12 um channel and drop onto the pins of both slices of the row, which face each other across the channel. The longest wire is taken as follows:

- half the 28 um hub strip, the 172 um west slice and the 12 um channel: 198 um to the east slice's pins, 186 um to the west slice's,
- up to 57 um along the channel edge, because the slice pins are spread over the edge above its SRAM row,
- about 255 um in all for the worst bit.

At SS with LVT cells, a register's clock to output is 73 ps (DFFHQNx2) and a repeated M6 wire costs about 0.42 ps/um (a BUFx12f every 100 um, 32 ps for the buffer and 8 ps for the wire). The worst bit thus arrives about 180 ps after the clock, or 189 ps with the 5% late derate. The tile gets 300 ps, which leaves it about 110 ps for detours over the west slice, the repair buffers and the skew between the hub's registers and the slice pins.

The return path is shorter in gates: the slice pin, 255 um of wire and the setup of the hub register (19 ps) come to about 135 ps with the derate. Outputs keep the same 300 ps, so both directions leave the tile margin.

The slice's share
-----------------

The slice keeps 714 - 300 - 21 = 393 ps, less its register's setup, for every port path. Its longest are the synchronized core reset, which fans out to every register through a buffer tree across the slice (about 200 ps), and outputs whose registers stand near the SRAM row (about 150 ps from the clock to the pin). Both leave more than 150 ps of margin.

The shortest path in the tile, from a crossbar register to the west slice's pins, is at least 186 um long. At FF it takes 38 ps for the clock to output and about 35 ps in two buffers, 69 ps with the 5% early derate. The slice inputs therefore get a minimum delay of 40 ps, which spares the slice hold buffers on every input register that the tile's wire makes unnecessary. Outputs and the scan inputs keep a minimum of 0: the hub's hold is the tile's to meet, and a scan chain may arrive from a register close by.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - maximum (ps)
     - minimum (ps)
   * - ``xbar_wr_valid``, ``xbar_wr_bank``, ``xbar_wr_row``, ``xbar_wr_mask``, ``xbar_wr_data``
     - in
     - 300
     - 40
   * - ``xbar_rd_valid``, ``xbar_rd_bank``, ``xbar_rd_row``
     - in
     - 300
     - 40
   * - ``xbar_rd_data``
     - out
     - 300
     - 0
   * - ``acc_start``, ``acc_shape``
     - in
     - 300
     - 40
   * - ``acc_done``, ``acc_busy``, ``acc_mac_active``
     - out
     - 300
     - 0
   * - ``rst_core_n``
     - in
     - 300
     - 40
   * - ``scan_in``
     - in
     - 300
     - 0
   * - ``scan_out``
     - out
     - 300
     - 0

The same budgets hold in the shift mode, where the 10 ns period leaves them far apart. ``scan_en`` and ``test_mode`` are held by case analysis in both modes. Every input is driven by a BUFx4 (LVT) and every output sees 10 fF, the tile's wire up to its first repeater.
