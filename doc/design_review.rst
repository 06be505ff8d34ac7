Faille-HMA design review
========================

The plan's design review, made before design work from the requirements and the plan alone, works concrete cases through the plan and lists the faults that they show. A second round of cases was read from the plan and the requirements alone. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (Faille-HMA test plan).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - One arrival-ordered receive queue: on a read, read, write, write mix of 16-word requests the second read waits for the read engine and blocks both writes, so 12 flits move in 15 cycles (0.80 per link).
     - serious
     - Separate read-request, write-request and write-data queues with arrival stamps.
     - ``+test=directed`` (O1 groups at 1.0 flit per cycle per link)
   * - O2
     - A read and a write on lines of equal parity in one slice meet in one bank; the write slips a cycle and never recovers, so 32-word pairs give 10 flits in 11 cycles (0.91).
     - serious
     - A write buffer of one line; a line that lost the bank is written in the next cycle, because the read engine never takes one bank in two cycles running. The buffer had two lines at the RTL freeze. Its second place never loaded and was excluded from coverage (run coverage-1), and logic that no input reaches was then taken out: the scheduler model passes with one line (runs bank_burst, one_word_lines, free and free_safety) and fails without the READ head's own cycle (run line_with_head).
     - ``+test=directed`` (O2 lines), ``+test=workload``, ``+test=random`` (lines parked and written from the buffer)
   * - O3
     - A write at word 1 of 128 words covers lines 0 to 32: 33 data flits, not 32.
     - minor
     - Every counter and queue is sized for 33 data flits.
     - ``+test=directed`` (writes at words 1 and 3, read back)
   * - O4
     - 4-word reads arriving one per cycle each need two transmit flits, so the read pipeline overruns the transmit queue.
     - minor
     - A line is issued only with transmit room reserved for it and its response head.
     - ``+test=backpressure``
   * - O5
     - With activations and results split by bank, software must load on even lines only, doubling the packets.
     - minor
     - Contiguous regions; bank control arbitrates each SRAM, the feed's read wins, the packer buffers two lines.
     - ``+test=workload``, ``+test=acc`` (packer at its highest rate)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The router holds full credits at reset release and sends a READ at once, while the tile's receive register is still in reset; the flit and its credit are lost.
     - serious
     - Credit counters reset to zero; each receiver returns its depth a fixed number of cycles after its own reset ends.
     - ``+test=reset_core`` (READ in the first cycle with a credit)
   * - L2
     - After a core reset alone the core copy of MODE reads scratchpad while the register reads accelerator, so every ACC gets ERROR.
     - serious
     - Core copy resets not loaded; the fabric side pushes again when it sees the core reset end; ACC waits until loaded.
     - ``+test=reset_core`` (ACC first after a core reset in accelerator mode)
   * - L3
     - A register write right after a fabric reset, or during a handshake, changes the source mid-copy or is never carried.
     - serious
     - Holding register loaded between handshakes, pending flag, STATUS.update_pending, rule in the interface document.
     - ``+test=reset_fabric``, ``+test=acc``
   * - L4
     - A WRITE of length 8 followed by one data flit marked tail, then a READ: framing by length writes the READ head as data.
     - serious
     - Framing by flit kind; an early tail or a head inside a packet ends the write with ERROR; surplus flits are dropped, counted and return their credit.
     - ``+test=errors``
   * - L5
     - A core reset of one tile while the mesh runs tears a half-sent packet, and routers keep its path reserved.
     - serious
     - The core reset covers the whole mesh (integration rule); the router model resets with the tile.
     - ``+test=reset_core`` (router model resets with the tile); integration notes
   * - L6
     - In scan shift, ``mesh_tx_valid`` and ``mesh_rx_credit`` toggle with scan data and the router counts false credits.
     - minor
     - Both held low while ``test_mode`` is 1; the link is reset after test mode.
     - ``+test=reset_core`` (outputs in test mode); scan flush simulation ``make simcheck`` on the frozen and the ECO'd netlists: 0 test-mode output violations (run release-1)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A row of eight SRAMs in a 162 um slice leaves 28 um for pin channels, where 278 pins per shared channel on M3 and M5 need about 33 um.
     - serious
     - Slice about 172 x 102 um with 10 um shared and 5 um end channels.
     - slice global route, runs slice-c8-2 and slice-final-1: no overflow (congestion map in the run record)
   * - B2
     - The crossbar run vertically in the 12 um channel needs 566 to 822 of its about 580 vertical tracks.
     - serious
     - The hub fans out in its own strip; each row's buses run east on M6 at the row's height.
     - tile global route, runs tile-place-1, tile-final-1 and tile-final-2: no overflow in any channel, over the slices or in the hub (congestion map in the run record)
   * - B3
     - At 2.3 to 3.8 W/mm² a 50 um bump pitch gives 1.8 to 3.0% drop, over the tile's 2% share.
     - serious
     - 40 um bump pitch per rail, feed points under each pad, straps sized for 2% with 10% headroom.
     - sign-off ir at both levels with the tile's bumps as sources (110 VDD and 100 VSS since run tile-drop-1): slice 0.41% (runs slice-final-3 and release-1); tile, runs tile-final-4 and release-1: the sign-off analysis charges each slice at one node at its centre and reads 4.7% there, **open** with a 'tool:' reason; the stand-in check ``make tile-drop-standin`` reads 1.70% on VDD and 1.69% on VSS at the slice pins and 0.94% and 1.30% at the tile's cells, and 2.11% with the slice's own drop added (runs tile-drop-1, tile-final-4)
   * - B4
     - The trunk on M7 (vertical), a missing root-to-hub leg and a 150 ps slice tree gave 700 ps of insertion against 650.
     - serious
     - Trunk on M6 then M7, root in the channel, per-leg budget near 450 to 500 ps, fishbone along the mesh port registers.
     - flat clock script, run tile-final-4: insertion 606.8 ps at SS, skew 40.7 to 59.3 ps across the tile and at most 36.6 ps in a slice, met (run tile-final-1 missed insertion at 715.0 ps, before the trunk had a buffer every 100 um and its buffers were held on their sites)
   * - B5
     - The workload clocks most SRAMs a fraction of cycles, so a check on average power passes while the view gives 3.77 mW at every-cycle access.
     - serious
     - The SRAM power script reports power divided by the measured access duty; the miss is listed with the view as its cause.
     - SRAM power script, pending row
   * - B6
     - The drop analysis at workload power loads a slice's SRAM row with about 15 mW instead of 8 x 3.9 mW, so a grid sized on it is too weak.
     - serious
     - Each SRAM is charged at least its every-cycle power in the drop analysis at both levels.
     - ``[power] macro_mw`` of 3.9 mW on each SRAM in the slice; at the tile each slice is charged its own sign-off power of 59.3 mW, which holds its SRAMs at that power (run tile-drop-1 found them charged twice at 90.5 mW); the stand-in places each SRAM's share on the SRAM; sign-off ir and the stand-in, runs slice-final-3 and tile-final-4

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Software writes WIDTH and then HEIGHT while an ACC waits behind a long read. WIDTH is pushed alone, the read ends, and the ACC runs on a shape that was never set (64 x 20 instead of 16 x 20 or 64 x 5), overrunning the slice.
     - serious
     - Registers reach the core only as a set, on a write to COMMIT.
     - ``+test=acc`` (SHAPE written twice without COMMIT while an ACC waits)
   * - R2
     - In one mesh row, two tiles each fill their transmit queue with responses; the requests then filling the shared router buffers block the responses that would drain them, and the row hangs.
     - serious
     - Class bit in the flit header; separate request and response channels are an integration rule.
     - integration notes; class bit checked on every response by the bench
   * - R3
     - A reset that asserts asynchronously reaches registers that reset synchronously inside their setup window, so some reset a cycle later or go metastable.
     - serious
     - Both edges of each reset pass a two-stage synchronizer; minimum reset width of 4 cycles stated.
     - sign-off crossings at the tile, runs tile-final-1 and tile-final-2: both reset pins as listed reset schemes into their two-stage synchronizers, passed
   * - R4
     - The AHB bridge leaves reset first and writes MODE while the register block is still in reset; the slave answers OKAY and the write is lost.
     - serious
     - ``ahb_hreadyout`` held low while the register block is in reset; the bridge returns it on ``ahb_hready``.
     - ``+test=reset_fabric`` (register write in the first fabric cycle after release)
   * - R5
     - A WRITE whose lane masks disagree with its address and length has two readings (complete, or short), and a mask lane outside the range overwrites words that an older read may still return.
     - minor
     - Lanes are written only when in the mask and in the range; length counts by line position; a cleared lane in range is a sparse write.
     - ``+test=directed`` (sparse write), ``+test=random``
   * - R6
     - The slice grid is frozen without headroom, and the kit update's 12% of wire capacitance lifts a 0.97% drop over the 1% limit of the ECO configuration.
     - serious
     - The slice grid is sized for 0.9% at freeze.
     - sign-off ir at the slice: 0.41% at the freeze (run slice-final-3) and 0.43% with the updated kit's capacitance (run kit-study-1), each SRAM charged 3.9 mW more; at the tile the stand-in check reads 1.70% at the freeze and 1.70% with the updated kit, under the 1.8% left for it (runs tile-final-4, kit-study-1)
