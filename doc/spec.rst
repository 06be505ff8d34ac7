Faille-HMA specification
========================

Faille-HMA is the hybrid scratchpad and convolution tile of the processor's 8x8 mesh, sixteen of whose 64 tiles are this design. In scratchpad mode it serves remote READ and WRITE packets from its mesh link out of 96 KB held in 48 SRAMs. In accelerator mode each of its six slices runs a 3x3 INT8 convolution on operands held in its own banks. The process is ASAP7 and the core clock runs at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C. What is seen at the ports and registers is specified in the interface document (Faille-HMA interface); this document covers the structure, the sizes and margins, the floorplan, clocking, power and test.

The request types and their concurrency rules follow the hybrid tile control unit of the dissertation on modular and adaptive heterogeneous many-core architectures (Section 4.1.2), adapted to one 288-bit link each way. Its FPGA memory sizes and 32-bit links don't carry over.

Levels and units
----------------

The tile is built in two hardened levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - contents
   * - tile
     - ``hma_tile``
     - 1
     - mesh interface, scheduler, crossbar hub, register port, reset synchronizers
   * - slice
     - ``hma_slice``
     - 6 (``u_slice_0`` to ``u_slice_5``)
     - 8 SRAMs, bank control, MAC columns, operand feed, output packer, run sequencer

.. list-table:: Units
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``hma_mesh_rx``
     - tile
     - receive port register, framing, read-request, write-request and write-data queues, credit return
   * - ``hma_scheduler``
     - tile
     - request checks, read and write engines, write buffer, overlap check, ACC sequencing
   * - ``hma_xbar``
     - tile
     - write broadcast and read return between the hub and six slices, with its pipeline registers
   * - ``hma_mesh_tx``
     - tile
     - response assembly, transmit queue, credit counter, transmit port register
   * - ``hma_regs``
     - tile
     - AHB-Lite slave, registers, commit and handshake into the core domain
   * - ``hma_bank_ctrl``
     - slice
     - selects each SRAM between the crossbar and the array
   * - ``hma_conv_ctrl``
     - slice
     - run sequencer: shape snapshot, weight load, loop counters
   * - ``hma_operand_feed``
     - slice
     - reads activations and broadcasts one 8-byte vector per cycle to every column
   * - ``hma_mac_column``
     - slice
     - ``COLUMNS`` copies, each with a weight store and 8 INT8 MAC units with 32-bit accumulators
   * - ``hma_output_packer``
     - slice
     - writes finished accumulators to the results region, two results per word
   * - ``hma_sram_256x64``
     - slice
     - SRAM wrapper with its clock gate
   * - ``hma_sync``, ``hma_reset_sync``, ``hma_clock_gate``
     - both
     - synchronizer, reset synchronizer and clock-gate wrappers

Sizing
~~~~~~

``COLUMNS`` in ``hma_pkg`` sets the size: 6 planned, 2 to 8 accepted. The slice is instantiated without a parameter override, as a hardened block must be. The first synthesis counts cells at each level and ``COLUMNS`` is set within its range to come nearest 290,000 instances in the tile; the counts and the choice are in the run records.

.. list-table:: Planned cells
   :header-rows: 1

   * - level
     - estimate
     - ceiling of the synthesized netlist
   * - slice, at 6 columns
     - 42,000
     - 126,000 (1.5 times the limit of 84,000)
   * - tile, own logic
     - 35,000
     - 105,000 (1.5 times the limit of 70,000)
   * - tile, with six slices
     - 290,000 (160,000 at 2 columns)
     -

Memory map
----------

The 96 KB are 12,288 words of 64 bits, slice-major. With line = word address [13:2], the slice is line [11:9] (0 to 5), the row is line [8:1] and the bank is line [0]. Bank b of a slice is SRAMs 4b to 4b+3, one per lane, so a line is one row of four SRAMs and a word write uses that SRAM's own enable. Slice codes 6 and 7 lie beyond 96 KB and give ERROR (range).

Data path and pipeline
----------------------

Scratchpad mode
~~~~~~~~~~~~~~~

The receive port register captures every flit straight from the pins. Head flits are sorted into a read-request queue and a write-request queue, each entry stamped with its arrival number, and write data flits into a write-data queue. One arrival-ordered queue was rejected, because a read waiting for the read engine would block every write behind it (0.8 flit per cycle on a read, read, write, write mix).

One read and one write run at once, each from the head of its queue. A read issues one line per cycle, and only when the transmit queue has room reserved for that line and its response head. When a read and a write need the same bank of one slice in one cycle, the read goes first, and the write's line waits in a one-line write buffer. The read engine never issues two lines of one bank in consecutive cycles, because a READ's lines alternate banks and its head slot separates them from the previous READ's lines. A line that waits for its bank is therefore written in the next cycle, and one conflict costs no link cycle.

The crossbar broadcasts a 256-bit write line with its bank, row and word mask to all six slices, and only the addressed slice's valid is set. Read data return through a hub register. The hub is a strip along the west edge, so the buses fan out vertically inside the strip and run east over the west slice column at their row's height.

.. list-table:: Remote read, counted from the cycle in which the head flit is valid on ``mesh_rx_*``
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - head flit at the port, captured by the receive port register
   * - 1
     - decode, address check, queue bypass when empty
   * - 2
     - read engine issues line 0 (slice, bank, row)
   * - 3
     - crossbar hub register, wire to the slice
   * - 4
     - slice input register
   * - 5
     - bank control to SRAM pins from a register, SRAM samples at the end of the cycle
   * - 6
     - SRAM data (218 ps clock to output) into the slice read register
   * - 7
     - slice output register, wire to the row's return register
   * - 8
     - row return register, at the height of the slice row in the hub
   * - 9
     - hub return register
   * - 10
     - transmit assembly, head flit into the transmit port register
   * - 11
     - head flit valid on ``mesh_tx_*``, first data flit follows in cycle 12

Every response flit, the head included, takes one slot of this pipeline in issue order. The READ's head takes the slot of cycle 2 and its line 0 the next one, so line 0 runs one cycle behind the rows above and its data flit follows the head without a gap. The row return register was added after the first tile placement (run tile-place-2), where the wire from the farthest slice to a single hub register took 500 ps; it leaves one cycle of the 12-cycle bound. The hub registers that drive the slices are likewise copied per slice row, so each copy stands at its row's height and drives only the two slices of that row. At the slice pins, read data follow the read request by exactly 5 cycles (``SLICE_READ_LATENCY``).

Queue sizes
~~~~~~~~~~~

The receiver returns 8 credits, so the router can hold 8 flits in flight. Each receive queue holds every flit that the router can send on those credits, because all 8 may be of one kind, and the queues wait while an ACC runs. The credit round trip (credit register, router, flit register, queue) is about 5 cycles, so 8 credits sustain one flit per cycle.

.. list-table::
   :header-rows: 1

   * - queue
     - entries
   * - read requests (READ, ACC and unknown opcodes)
     - 8
   * - write requests
     - 8
   * - write data
     - 9 (8 flits and the end marker of a short write)
   * - write responses
     - 4
   * - write buffer
     - 1 line
   * - transmit queue
     - 13 flits (9 for the read pipeline from issue to the hub return register, 4 for the credit round trip)

The transmit credit counter is 4 bits wide, so the router may hold at most 15 transmit credits.

Scheduler rules
~~~~~~~~~~~~~~~

These rules were settled by the protocol and scheduler models (Faille-HMA protocol model checking) and by the RTL.

- Arrival order is kept as wait bits written when a request is queued, one bit for every older request of the other stream, queued or running. A request with a set bit whose range overlaps its own waits. There is no stamp counter to wrap. Overlap is checked by whole lines, which can only make a request wait longer.
- A READ is finished when its last line has been issued, and a WRITE when its last line has left the write buffer.
- Every response flit takes one slot of an 8-stage pipeline that runs in step with the slice read latency, in issue order, and reserves one transmit entry. The read engine and the single-flit responses take turns at packet boundaries, so neither stream starves the other.
- The write port writes one line per cycle. The buffered line goes first if the read line leaves its bank free, otherwise the new data line if its bank is free, and otherwise the new line waits in the buffer.
- The write engine takes a data flit in every cycle it has one, with no stall for the write buffer. A buffered line that loses its bank was parked in the cycle before, so the next data line of its WRITE lies in the other bank and is written past it. The scheduler model checks this with a one-line buffer (Faille-HMA protocol model checking).
- The receive path never stalls. Unknown opcodes go into the read-request queue. Credits of flits dropped during an ACC run are held until the run ends.
- ACC starts only when the slot pipeline and the write responses are empty, the write buffer is empty and the core copy is loaded. Mode and shape are checked then, so an ERROR for an ACC is ordered like its ACC_DONE. An ACC that arrives inside an open WRITE ends it as short and waits for it.
- Error causes are checked in the order opcode, length, range, short packet. A WRITE's ERROR, short packet included, is ordered with its WRITE_ACKs.
- The first receive credit comes in the 9th cycle after the synchronized core reset ends, and ``mesh_rx_credit`` is held low while the core is in reset.
- Words of WRITEs in progress at a core reset are unspecified.

Accelerator mode
~~~~~~~~~~~~~~~~

Each slice runs the same shape on its own 16 KB. A column computes one output channel for eight horizontally adjacent output pixels: its eight MAC units each multiply an INT8 activation by the column's current INT8 weight and accumulate in 32 bits. The operand feed reads at most one 64-bit word per cycle and broadcasts one 8-byte vector per cycle to every column. Each column holds the 3x3 weights of all input channels in a local weight store, loaded from the staged weights before the first MAC (weight stationary). The accumulators are double buffered, so the MACs never wait for the output packer, which writes finished results two per word. Bank control arbitrates each SRAM on its own: the feed's read wins, and the packer holds up to two lines and writes each word when its SRAM is free.

A run goes through its blocks row by row (y, then the block index), and inside a block through c, ky and kx, one tap per cycle. The weights are loaded first, one word per cycle, so the first MAC comes ``8 + Cout*(Cin + 2)`` cycles after ``acc_start``. ``acc_done`` follows the last MAC once every result is in its SRAM, within the bound of the interface document (Faille-HMA interface, Run timing), and all slices finish in the same cycle. ``acc_busy`` is high from the cycle after ``acc_start`` up to and including the ``acc_done`` cycle. The slice copies ``acc_shape`` in every idle cycle and freezes it at ``acc_start``. Words outside the image are not read. The weights are read in full before the first result is written, which lets the results region overlap the weights (Faille-HMA interface, Slice addresses). ``xbar_rd_data`` changes only for crossbar reads and holds its value during a run.

Each SRAM has a small buffer for result words that lose it to a feed read: one slot up to 6 columns, two at 7 and three at 8. A cycle-level model of every shape with Cin from 1 to 3 shows this to be the least that never stalls the columns. Result words are written in no fixed order.

At one input channel a block of eight pixels takes 9 cycles, so each column finishes one line of results (4 words) every 9 cycles: 24 words per 9 cycles at 6 columns and 32 at 8, against 8 SRAM ports less the feed's read.

The largest shapes follow from the region rule of the interface document. At width 64 and 6 output channels, 5 rows of INT32 results fill 7.5 KB, and the activations of 8 input channels over 7 rows take 3.5 KB.

Register transfer
~~~~~~~~~~~~~~~~~

The register port never waits on the core domain. Registers reach the core only as a committed set, through a holding register and a four-phase handshake whose request and acknowledge each pass a two-stage synchronizer. Status returns through two-stage synchronizers (levels), a toggle (run done) and a Gray-coded count (DROPPED).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 0.714 ns
     - 10 ns
     - 21 ps
     - 8 ps
   * - ``clk_fabric``
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous. The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1). Both reset pins pass two-stage synchronizers in their own domain for both edges, because every register resets synchronously (ASAP7's scan flip-flops have no asynchronous reset) and a raw assertion would reach their inputs at any point of the cycle. Scan needs no bypass around them: a synchronous reset acts only through a register's functional input, which shift does not use, and capture loads the synchronizer's own flops. The slice receives the synchronized core reset on its ``rst_core_n`` port, through a register of its own next to it, as it does its run start and shape. Datapath registers that need no reset have none.

The core clock is 714 ps, one quarter of the 5.6 Gb/s HBM3 pin rate, so the mesh stays ratio-locked. It is met at SS with 5% on-chip variation, and hold is met at FF too.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - where it is measured
   * - core period
     - 714 ps at SS with 5% OCV, hold at FF
     - sign-off, flat timing script
   * - mesh port
     - 290 ps input and output delay
     - sign-off, tile
   * - AHB port
     - 1.2 ns input and output delay
     - sign-off, tile
   * - remote read
     - 12 cycles
     - bench figure ``spm_read_latency_cycles``
   * - scratchpad throughput
     - one flit per cycle on each link
     - bench figures ``spm_rx_flits_per_cycle``, ``spm_tx_flits_per_cycle``
   * - accelerator throughput
     - 8 MACs per column per cycle, every slice, after fill
     - bench figure ``acc_macs_per_column_cycle``
   * - insertion delay
     - 650 ps
     - own script on flat timing
   * - skew
     - 120 ps tile, 60 ps slice
     - own script on flat timing
   * - SLVT
     - 32% of instances per level
     - own script
   * - slice utilization
     - 63%
     - own script
   * - top channels
     - 12 um at most
     - own script
   * - static IR drop
     - 1% slice (0.9% at freeze), 2% tile
     - sign-off
   * - SRAM power
     - 3 mW each, accessed every cycle
     - own script on the sign-off power report

The slice keeps 0.9% of its 1% drop share at freeze, because the kit update raises wire capacitance on M1 to M5 after the slice grid is frozen, and the slice's grid cannot change in the ECO.

Floorplan
---------

The tile is near square. A hub strip runs the full height of the west edge and holds the mesh port registers against the west pins, the receive and transmit queues, the scheduler and the crossbar hub. The register block sits at its south end beside the AHB pins. The six slices stand east of the hub in two columns of three. The west column is mirrored (MY), so every slice faces its pins into the 12 um vertical channel between the columns, which holds the clock root. The crossbar fans out vertically inside the hub, and each row's buses run east on M6 at that row's height, over the west slice, to the pins of both slices of the row. No bus runs vertically in the channel. Further 12 um channels run along the north edge (clock trunk) and between the slice rows.

Pins: the mesh link on the middle 200 um of the west edge, in the router's pin order (see the integration notes); AHB, ``irq``, ``clk_fabric``, ``rst_fabric_n`` and the test pins on the south edge; ``clk_core`` and ``rst_core_n`` at the north-east corner.

In a slice the eight SRAMs stand in one row along an edge, R0 or MY in back-to-back pairs, flush with the core edge. Each pin edge carries 139 pins that escape on M3 and M5, which needs about 5 um of channel per SRAM edge at 75% track use, so a shared channel between pairs is about 10 um and an end channel about 5 um. The MAC columns sit in the band beside the SRAM row with the operand feed at their centre, and bank control sits between the SRAM pin channels and the crossbar pins. The slice routes on M1 to M5, the tile on M1 to M7, and M8 and M9 carry power.

The outlines are derived from the slice's 63% utilization and fixed at RTL freeze (Faille-HMA floorplan derivation, Faille-HMA tile floorplan derivation). The slice's port budgets are derived from the tile floorplan (Faille-HMA slice port budgets).

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um²)
     - derived from
   * - slice
     - 175.932
     - 128.250
     - 22,563
     - the SRAM row and its pin channels (width), and 8,393 um² of scan-netlist cells with a 4% placement allowance at 63% of the rows beside the SRAM row (height)
   * - tile
     - 394.524
     - 421.200
     - 166,174
     - hub strip, two slice columns and the 12 um channel (width), three slice rows with two 12 um channels and the north channel (height), aspect 0.94

The slice is wider than high because its width is set by the SRAM row, which the 63% rule does not move. The tile's two columns of three slices bring it near square. The tile's hub follows its netlist, and it lost one 0.432 um step when the scheduler's write buffer went to one line after the RTL freeze (394.956 um wide, 166,355 um², at the freeze).

Clock
-----

The core clock enters at the north-east corner. A trunk with double width and spacing runs west in the north channel on M6 and down the vertical channel on M7 to the root, which sits in the channel at the height of the middle slice row. From the root the tree reaches each slice's clock pin, at the middle of its channel edge, and through a horizontal channel the hub. In the hub a fishbone runs along the column of mesh port registers, which are the farthest sinks and must arrive within 30 ps of their mean at every corner.

.. list-table:: Insertion budget at SS, about 0.33 ps/um for a BUFx12 on double-width wire
   :header-rows: 1

   * - leg
     - length
     - delay
   * - trunk, corner to root
     - about 350 um
     - 115 ps
   * - root to hub, then hub fishbone and leaves
     - about 400 um
     - 150 + 100 ps
   * - root to a slice clock pin
     - up to 120 um
     - 40 ps
   * - inside a slice
     -
     - up to 300 ps

Balanced, the tile lands near 450 to 500 ps against the 650 ps limit, with skew limits of 120 ps across the tile and 60 ps within a slice. SRAM clock pins join the register tree after it is built, not a separate macro tree. The fabric clock enters on the south edge and stays inside the hub's south end.

As built (``flow/hma_tile/clock.tcl``), the trunk, the hub leg and the hub's feeds are chains of BUFx12f with a buffer every 100 um at most. The router writes the trunk's double-width rule as minimum-width taper, so these runs carry about 16 ohm/um, and longer unbuffered runs broke the 320 ps slew limit and the insertion budget on the extracted wires (runs tile-final-1 and tile-clock-2). Each designed buffer is set on the nearest site of its row and held there while the crossbar's repeaters in the channels are legalized around it. Instead of a fishbone, the hub has four taps, each serving a quarter of its registers by height and each reached from the hub entry by a buffered chain of its own; the tree builder finishes each tap with a 30 ps skew bound. Each slice pin and each hub tap gets delay buffers at the clock stage, and the ECO stage sets the slices again on the extracted wires.

Power
-----

M8 and M9 carry only power at the tile and are fed from the chip's bumps over it. The first estimate at TT is 0.3 to 0.5 W over 0.13 mm², that is 2.3 to 3.8 W/mm², well above the 1.6 W/mm² at which a 50 um bump pitch gave 1.3% on this platform. We therefore place bumps at a 40 um pitch per rail, each modelled as feed points under its pad, and size the M8 and M9 straps for the tile's 2% share with 10% headroom. The slices route signals and supplies on M1 to M5, with supply pins on M5 straps, which the tile reaches from M8 through stacked vias. The 3% static drop is shared as 1% inside the slice and 2% from the bumps to the slice pins and hub cells.

The SRAM view charges 1.345 pJ on each clock edge, which is 3.8 mW at 1.4 GHz with an access every cycle, above the 3 mW budget. The workload accesses most SRAMs on a fraction of cycles, so its average would pass and hide the miss. Our SRAM power script therefore divides each SRAM's workload power by its measured access duty and reports the every-cycle figure against 3 mW, marked as an estimate from a typical-only view. The drop analysis at both levels charges each SRAM at least its every-cycle power (3.9 mW with leakage), so the grid is sized for the SRAM budget, not for the workload's average. This over-counts the SRAM rows' current by about a factor of four against the workload.

Test
----

Scan chains are stitched by location within each level, one clock domain per chain. A slice has 8 chains. The tile's chains 0 to 7 each run through one chain of each slice in turn, wired in the RTL from ``scan_in[k]`` through ``u_slice_4``, ``u_slice_5``, ``u_slice_3``, ``u_slice_2``, ``u_slice_0`` and ``u_slice_1``, and then through the top's core flip-flops, which the layout stitches in before ``scan_out[k]``; chain 8 holds the fabric flip-flops. Shift runs at 100 MHz in both domains. Clock gates take ``test_mode`` on their test enable. While ``test_mode`` is 1 the tile holds ``mesh_tx_valid`` and ``mesh_rx_credit`` low, so scan data never reaches the router. Scan ports stand in the RTL; the slice's outputs are tied low until stitching, and the tile's pass the slices' chains through.

Threshold voltages
------------------

LVT is unrestricted and SLVT is limited to 32% of the instances of each level. Synthesis maps to LVT and offers SLVT at twice its area, so that only paths that need it get SLVT, and repair adds it likewise.

Sign-off freeze
---------------

The design is frozen for sign-off at commit 6aff9d5. The frozen layouts are the slice of run slice-final-3, which signs off, and the tile of run tile-final-4, which is open on the sign-off's drop analysis alone, with its stand-in check passing. From the freeze on, the RTL, the constraints and the flow scripts stay as they are, so that ``make gds`` rebuilds the frozen databases byte for byte, and every later change to the layouts is an ECO in ``eco/`` with its own sign-off configuration (``signoff/hma_slice-eco.toml``, ``signoff/hma_tile-eco.toml``). The freeze leaves headroom for the kit update: the slice's drop is at most 0.9% and the tile's at most 1.8% by the stand-in check. Run kit-study-1 measured the frozen layouts with the updated kit before the freeze.

Kit update and ECO
------------------

After sign-off freeze, a script applies the kit update to a copy of the kit at build time (``make kit-update``). The update bans these cells:

- every SLVT cell at the minimum drive strength of its function,
- every SLVT sequential cell (flip-flops, latches and clock-gating cells),
- every four-input AOI and OAI cell in every Vt.

The script reads a function as a family of cells of one Vt whose names share the stem before the drive strength and whose Liberty functions agree (BUFx2 to BUFx24 is one family, the HB delay cells another), so BUFx2 is the minimum drive of the SLVT buffers. A four-input AOI or OAI is found from its Liberty function (AOI22, AOI211, AOI31, OAI22, OAI211, OAI31), which leaves NAND4, NOR4, A2O1A1I and O2A1O1I allowed. In the kit this bans 94 SLVT cells at minimum drive, 33 SLVT sequential cells and 13 four-input AOI and OAI cells in each Vt, 150 cells in all.

It also raises the wire capacitance per unit length on M1 to M5 by 12% wherever the kit carries it, that is in the flow's layer RC, in the extraction rules that sign-off reads, and in the technology LEF if that holds capacitance. The ECO works on the frozen databases: it swaps banned cells for allowed ones of the same function, re-maps banned AOI and OAI gates into allowed cells, and repairs timing under the new capacitance. Outline, slice pins, macro placement, power grid and clock entry stay unchanged. After the ECO no banned cell may remain in the final layout of either level (``make banned-cells``).

Release 1.1
-----------

Release 1.0 is the frozen design together with its kit-update ECO. Release 1.1 changes the register port alone. A transfer that the port cannot carry out is refused with the AHB-Lite ERROR response instead of being ignored with OKAY (Faille-HMA interface, Register port). The mesh links, the scheduler, the accelerator and the slice behave as in release 1.0.

The change is a functional ECO on the released, kit-updated tile, and the 1.0 design stays as it is and stays buildable. The RTL change is kept as a patch in ``eco/v1.1``, which the build applies to a copy of the RTL, bench, model and vectors under ``build/eco2/src``, while the tree itself stays at release 1.0. The 1.1 tile is simulated with the bench and reference model of that copy. The ECO starts from the kit-updated tile's layout, with the updated kit and the kit-updated slice, which release 1.1 leaves unchanged. Its sign-off configuration (``signoff/hma_tile-eco2.toml``) holds the ports, pins, pin order and outline of that layout and its M8 and M9 grid, so the change is made in cells and signal wires only.

In ``hma_regs`` the response is built as follows.

- A transfer is refused when its offset lies beyond ID, or when it is a write whose size is not a word or whose offset is STATUS, DROPPED or ID. The refusal is decoded from the address phase.
- A first register is set at the clock edge that accepts a refused transfer and holds the ERROR's first cycle. A second register copies it one cycle later and holds the second cycle. ``ahb_hresp`` is the OR of the two. ``ahb_hreadyout`` is 0 while the first is set, and otherwise 1 when the fabric reset is released or the second is set. Both outputs are therefore decoded from registers and the synchronized reset, with no path from the bus inputs.
- The first register resets synchronously like the rest of the block. The second has no reset, so that an ERROR whose first cycle has shown ends with its second cycle even when the fabric reset is asserted in between. It takes the first register's reset value one cycle later, well inside the minimum reset of 4 fabric cycles, so neither output is unknown after reset.
- A refused transfer changes no register without any new logic, because the write decode of release 1.0 stores nothing for it.

Release 1.2
-----------

Release 1.2 makes the block ready for metal-only fixes and then makes the first one. Spare cells are added in free sites of the released layouts at both levels, which gives the 1.2 base. The refused interrupt (Faille-HMA interface, Register port) is then wired onto spares of the base's tile in metal and vias alone. A refused transfer now sets IRQ_STATUS.refused, which software can enable onto ``irq``. The mesh links, the scheduler, the accelerator and the slice behave as in release 1.1.

The released designs stay as they are and stay buildable. The RTL and bench changes of 1.2 are kept as patches in ``eco/v1.2``, which the build applies on top of those of ``eco/v1.1`` to a copy under ``build/eco4/src``.

Spare cells
~~~~~~~~~~~

The 1.2 base is the kit-updated slice and the 1.1 tile with spare groups added (``signoff/hma_slice-eco3.toml``, ``signoff/hma_tile-eco3.toml``, run eco3-1). It has the function of the layouts that it starts from.

A spare group is 11 cells of the updated kit, 1.385 um² in all. Every cell is LVT, and none is SLVT or banned by the kit update. The group's TIELOx1 ties every gate input and the D pins of both flops low, and every gate output is left open. Cells are named ``spare_REGION_NN_KIND``. REGION is ``regs`` or ``sched`` at the tile, ``bank`` or ``conv`` at the slice, or ``spread``. NN numbers the groups of a region from 00, and KIND is one of the kinds below.

.. list-table:: Cells of a spare group (LVT masters, ``_ASAP7_75t_L``)
   :header-rows: 1

   * - kind
     - master
     - use
   * - ``nand2_0``
     - NAND2xp5
     - two-input logic
   * - ``nor2_0``
     - NOR2xp33
     - two-input logic
   * - ``inv_0``, ``inv_1``
     - INVx1, INVx2
     - polarity
   * - ``buf``
     - BUFx2
     - a hold or slew buffer
   * - ``ao21``
     - AO21x1
     - and-or logic in one cell
   * - ``oa21``
     - OA21x2
     - or-and logic in one cell
   * - ``xor2``
     - XOR2xp5
     - parity and compare
   * - ``flop_0``, ``flop_1``
     - SDFHx1
     - new state, with scan
   * - ``tielo``
     - TIELOx1
     - holds the unused inputs low

The tile carries 55 groups, 605 cells, which is about 1% of its 60,350 own instances (run eco3-1).

- 14 groups stand beside the register block, the control unit that a change of the registers touches. Their 28 flops are on the fabric clock.
- 10 groups stand beside the scheduler, which holds the control of the core domain. Their flops are on the core clock.
- 31 groups are spread over the standard-cell area, with their flops on the core clock.

The slice takes only the area that its 63% utilization leaves on the frozen basis. The frozen placement holds 8,712.0 um² and the kit-update ECO added 34.0 um², over 13,887.9 um² of rows, which leaves 3.4 um² (run eco3-1). That is two groups, one beside bank control and one beside convolution control. A third group would take the slice over 63%. The design review's estimate of about seven groups came from the rounded figures 62.7% and 62.95%.

Groups are placed by free area. The core is cut into 5 um bins, and the free row area of each bin is counted after fill is taken out. A group that belongs to a unit goes into the bin nearest the centre of the unit's cells whose free area is at least twice the group's cell area, one group to a bin. Spread groups go into bins that hold logic cells and have that room and lie within 20 um of a leaf driver of the core clock, taken evenly in rows from the south. The channels between the slices hold logic cells but no clock leaf, and spares there would hang on leaves 150 to 215 um away (229 ps of clock slew in the first build of the base). The cells are then legalized into free sites with every other cell locked, and no existing cell moves. Because free sites near the register block are short, its groups spread up to about 70 um north of the block, and 8 of their 28 fabric flops lie within 15 um of it (run eco3-1). A spare flop farther than 80 um from its leaf driver stops the round.

Spare flops
~~~~~~~~~~~

The clock pin of each spare flop joins the nearest leaf of the free-running tree of its clock. A leaf is on that tree when the clock port reaches it through buffers and inverters alone, with no clock gate and none of the skew buffers of the kit-update ECO between. About 60% of the slice's flops sit behind clock gates, and a spare there would get an enable that the RTL lacks. A leaf behind a skew buffer would give the spare about 21 ps of deliberate skew.

Each spare flop is stitched into its clock's scan chain, on the scan enable net of the flop it follows. It goes behind the nearest chain flop whose next flop is also on the free-running tree, because a flop behind a gate is clocked later and the new link into it would miss hold. A hold round on the extraction then adds delay buffers where a new scan link misses hold. It found no hold miss at either level and added none (run eco3-1). Spares are marked dont_touch in the base.

Frozen items
~~~~~~~~~~~~

The configuration ``hma_slice-eco3`` holds the placement (no cell of the starting layout moved or removed), the ports, pins, pin order and outline. It names no layer, because every supply layer of the slice below M8 also carries signal wires. The supply wiring of the slice is held by the project's own frozen-item check instead. ``hma_tile-eco3`` holds the same items and also M8 and M9.

Refused interrupt in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 tile (``signoff/hma_tile-eco4.toml``, run eco4-1) takes the refused interrupt onto 15 spares of the register block's region of the 1.2 base. A hand-written recipe (``eco/v1.2/refused.tsv``) wires them in metal and vias alone.

.. list-table:: Spares taken by the refused interrupt (run eco4-1)
   :header-rows: 1

   * - cell
     - count
   * - SDFHx1
     - 2
   * - INV
     - 3
   * - NAND2
     - 1
   * - NOR2
     - 3
   * - OA21
     - 1
   * - AO21
     - 5

The two spare flops were already in the fabric chain and hold IRQ_STATUS bit 1 and IRQ_ENABLE bit 1. The gates form their next states, the new term of ``irq`` and read data bit 1.

The recipe reuses nets of the base for the set term, the fabric reset, the word-write decode and the address decodes of IRQ_STATUS and IRQ_ENABLE, so the new logic needs no copy of them. The set term is the next state of the register that holds the ERROR's first cycle, which already includes the reset. The D pin of the ``irq`` register and the input of the ``ahb_hrdata[1]`` output buffer are moved onto new nets. No cell is added, removed, resized or moved, fill included. The configuration holds the base layers, the ports, pins, pin order and outline, and M8 and M9. Equivalence proves the changed tile equal to the 1.2 RTL.

Release 1.3
-----------

Release 1.3 mends the register block's status crossings (Faille-HMA interface, Register port). STATUS, DROPPED and the acc_done flag follow the core domain across a fabric reset, and DROPPED never reads a value torn by the step in which a core reset clears its count. The mesh links, the scheduler, the accelerator and the slice behave as in release 1.2. The RTL and bench changes are patches in ``eco/v1.3``, which the build applies on top of those of 1.2 to a copy under ``build/eco5/src``.

Status crossings
~~~~~~~~~~~~~~~~

A fabric reset alone leaves the core domain running, so the fabric side's picture of it has no reason to reset.

- The synchronizers of the in-reset level, of core_loaded, acc_busy and the push acknowledge, and of the Gray-coded DROPPED count have no reset, and neither has the three-cycle history of the in-reset level that holds off run-done edges after a core reset. The first read after a fabric reset therefore sees the core as it is, and a run-done edge counts from the first cycle after the reset.
- While both resets are held (at least 4 cycles of each clock, with both clocks running) these registers load the core domain's reset values, so no control output of the register port is unknown after reset.
- The acknowledge's synchronizer keeps its value through a fabric reset too, so a push never starts while the acknowledge of a push from before the reset is still high.

A Gray count crosses safely only one step at a time, and a core reset clears the count in one step of many bits, one core cycle after the in-reset level changes.

- The count takes a third synchronizer stage, one more than the in-reset level, and reads 0 while the in-reset level is seen and for three fabric cycles after it falls.
- Each crossing wire is bounded to 700 ps, so the first stage of the in-reset level sees the reset at the latest one fabric cycle after the first stage of the count sees the clearing step, even when clock skew in the core domain puts the step ahead of the level or the level resolves late. The third stage absorbs that cycle, so a torn value reaches the read-back only while it reads 0.

The patch
~~~~~~~~~

The 1.3 tile (``signoff/hma_tile-eco5.toml``, run eco5-1) is a patch of the register block's logic on the release 1.2 tile, made as the 1.1 patch was. The 1.3 RTL is synthesized with the updated kit, and ``scripts/eco_patch.py`` cuts from that netlist the cells of the new count stage, of the DROPPED read-back (``ahb_hrdata`` bits 0 to 15) and of the new data inputs of the 43 registers that lose their reset. Those registers stay where they are, their data inputs move onto the new logic, and the old reset gating and read-back cells are removed once they drive nothing. The 16 new flops take the fabric clock from the nearest leaf of its free-running tree and join the fabric chain behind the nearest chain flop, never in front of a spare. Free sites beside the register block are short, so 155 of the new cells stand up to 79 um north of it, among its spare groups (run eco5-1).

The change is not made in metal alone. The count's third stage takes 16 flops, and with its masking and the 43 rewired inputs it would use most of the register block's 26 free spare flops and many of its gates for one fix. The patch adds cells instead and changes the base layers in the register block's region only. It takes no spare. The old read-back of bit 1 that release 1.2 built from three spares (two AO21 and an inverter) drives nothing once the new read-back is in, and is removed with the rest of the old logic, so 12 of the 15 spares that 1.2 took remain in use. The configuration holds the ports, pins, pin order and outline of the 1.2 tile and its M8 and M9 grid. Equivalence proves the changed tile equal to the 1.3 RTL.

Verification
------------

The Python reference model in ``model/`` gives the testbench's expected data. The scheduler's ordering and credit rules were model-checked before its RTL was written (Faille-HMA protocol model checking). The self-checking top-level testbench is written from this specification by another author than the RTL's and tests the slices where they stand (Faille-HMA test plan).
