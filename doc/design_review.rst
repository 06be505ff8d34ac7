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

Release 1.1
-----------

The register port's ERROR response (Faille-HMA interface, Register port) had the same review before its RTL change was written: concrete cases were worked through the change and its reset rules. Every case is now a step of the 1.1 bench, which runs from the patched copy under ``build/eco2/src`` and checks ``ahb_hreadyout`` and ``ahb_hresp`` in every cycle against a decode of its own, and every register transfer against the model's response. Runs are named by their plusargs and the step that they print.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Each refused kind alone (a write to STATUS, DROPPED or ID, a write of size 0, 1, 3 or 7, a narrow write of IRQ_STATUS or COMMIT, a write or read at an unmapped offset): an ERROR that is missing, or a register that changes anyway.
     - serious
     - The refusal is decoded from the address phase, and the 1.0 write decode stores nothing for a refused transfer.
     - ``+test=registers``, refused transfers alone, every register read back after each
   * - E2
     - A refused transfer back to back with good ones: the good transfer behind it is taken during the ERROR's first cycle, or loses its data phase.
     - serious
     - The ERROR's first cycle holds ``ahb_hreadyout`` low, so the next address phase waits, as AHB-Lite requires.
     - ``+test=registers``, refused among good transfers
   * - E3
     - A refused transfer held in its address phase while another slave of the bridge inserts wait states is answered more than once, or before it is accepted.
     - serious
     - The ERROR starts only from a cycle with ``ahb_hready`` high.
     - ``+test=registers``, refused behind 1 to 4 wait states; mutant ``no_hready`` of ``make eco2-mutants``
   * - E4
     - IDLE and BUSY cycles, and deselected ones, with a stale ``ahb_hwrite``, ``ahb_hsize`` or address that would be refused as a transfer.
     - serious
     - The decode is qualified by ``ahb_hsel`` and ``ahb_htrans[1]``.
     - ``+test=registers``, idle, busy and deselected cycles; mutants ``no_htrans`` and ``no_hsel``
   * - E5
     - Byte and halfword reads inside a mapped word are refused by a size check that should only hold for writes.
     - minor
     - The size test is on writes alone, and a read of any size at a mapped offset is OKAY.
     - ``+test=registers``, byte reads (the transfer's lanes compared); mutant ``reads_refused``
   * - E6
     - A read of COMMIT is refused as a write-only offset, or a narrow write of COMMIT commits the staged set.
     - serious
     - COMMIT is mapped and reads 0; a narrow write of it is refused and commits nothing.
     - ``+test=registers``, commit reads and narrow writes, and a refused commit that keeps the set (an ACC runs on the committed set)
   * - E7
     - Refused transfers in mid-traffic on the mesh, and during an accelerator run, disturb the mesh or the run, or clear IRQ_STATUS.
     - minor
     - The register port and the mesh share no logic but the committed set.
     - ``+test=refused``, refused transfers in mesh traffic and during a run
   * - E8
     - The fabric reset falls in the ERROR's first cycle: a reset of both response registers leaves the master with a first cycle and no second, so it waits on a response that never ends.
     - serious
     - The second cycle's register has no reset, so a shown ERROR always ends, and ``ahb_hreadyout`` falls one cycle later.
     - ``+test=reset_fabric``, reset in the first error cycle; mutants ``second_with_reset`` and ``second_dropped_in_reset``
   * - E9
     - The fabric reset falls in the ERROR's second cycle, and the transfer accepted in it is answered as refused after the reset.
     - serious
     - The first cycle's register resets synchronously, so a transfer accepted with the reset asserted is lost and completes OKAY after release, as in 1.0.
     - ``+test=reset_fabric``, reset in the second error cycle; mutant ``first_without_reset``
   * - E10
     - The fabric reset falls one cycle before the ERROR, in the refused transfer's address phase, and the transfer gets half an ERROR.
     - serious
     - ``ahb_hreadyout`` falls with the reset, so the transfer waits through it and is refused after release.
     - ``+test=reset_fabric``, reset in the address phase
   * - E11
     - A refused transfer in the first cycle after the fabric reset ends is taken while the block still counts as in reset.
     - minor
     - The decode uses the synchronized reset of the same cycle as ``ahb_hreadyout``.
     - ``+test=reset_fabric``, refused right after release
   * - E12
     - The bridge ties its response to OKAY, as release 1.0 allowed, and software never sees the refusal.
     - serious
     - From 1.1 on the bridge must pass ``ahb_hresp`` on (Faille-HMA integration notes, Register port).
     - integration notes

Release 1.2
-----------

The plan for spare cells at both levels and the refused interrupt as a metal-only tile ECO had the same review, read against the register block, the clock structure, the frozen comparison and the release run's time.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - About 60% of the slice's flops sit behind clock gates (MAC chunk and result registers, packer slots, bank control's read data), so a spare flop hung on the nearest leaf often lands on a gated clock that pulses only when its unit works. A later metal fix that uses it gets an enable that the RTL lacks and fails equivalence. At the tile, a leaf behind one of the kit update's 36 skew buffers gives a spare about 21 ps of deliberate skew.
     - serious
     - Spare flops hang on a leaf of the free-running tree only, with no clock gate or skew buffer between them and the clock port, and are stitched in front of a flop of that tree, so that no new scan link runs into a later clock.
     - ``make spare-clock`` on the 1.2 base and the 1.2 tile; ``make spare-clock-fault`` (a spare moved onto a gated leaf fails)
   * - S2
     - At the slice, M2 to M5 carry supply and signal wires alike, so a [frozen] table that keeps the power layers reports every new tie, clock and chain wire and fails.
     - serious
     - The slice's [frozen] names no layer and the tile's only M8 and M9. The supply wiring below them is held by the project's own frozen-item check.
     - ``hma_slice-eco3`` and ``hma_tile-eco3`` sign-off; ``make eco3-frozen``
   * - S3
     - The slice meets 63% at placement with 62.7%, and the kit update took it to about 62.95%. Spares at 1% of its instances (about 60 um²) take it to about 63.4%. The estimate of the room left was about seven groups.
     - minor
     - Slice spares take only the area left under 63% on the frozen basis, and the tile carries the larger pool. Counted from the unrounded areas (8,712.0 um² placed and 34.0 um² from the kit update over 13,887.9 um² of rows), 3.4 um² is left, which is two groups of 1.385 um², not seven.
     - ``make spare-report``: 63.00% on the frozen basis with 0.6 um² to spare (run eco3-1)
   * - R1
     - Each refused kind (unmapped reads and writes of three sizes, writes to STATUS, DROPPED and ID, narrow and double-word writes to every writable register) must set the refused flag, and IDLE, BUSY and deselected cycles must not.
     - serious
     - The flag's set term is the next state of the ERROR's first-cycle register, so it follows the refusal decode of 1.1 exactly.
     - ``+test=registers``; mutants ``set_without_hready``, ``set_without_hsel``, ``set_without_htrans``, ``set_by_any_transfer``
   * - R2
     - A refused transfer whose address phase meets the data phase of a W1C write of bit 1 loses its flag to the clear.
     - serious
     - A set wins over a clear in the same cycle.
     - ``+test=registers``, refusal behind a clear; mutant ``clear_wins``
   * - R3
     - A W1C write of IRQ_STATUS that is itself refused (narrow) clears the flag that it sets.
     - minor
     - The clear needs a word write; a refused write stores nothing and only sets the flag.
     - ``+test=registers``, narrow clears of sizes 0, 1 and 3; mutant ``clear_any_size``
   * - R4
     - Back-to-back refusals, and ``irq`` one cycle after the flag when enabled and never when disabled.
     - minor
     - ``irq`` is the OR of both enabled flags, from a register.
     - ``+test=registers``; bus checker in every cycle; mutants ``irq_combinational``, ``enable_ignored``, ``irq_flags_unqualified``, ``set_one_cycle_late``
   * - R5
     - acc_done and refused set together, and the clear of one drops ``irq`` that the other still holds.
     - serious
     - Each bit is cleared by its own W1C bit and enabled by its own enable bit.
     - ``+test=registers``, both flags; mutants ``clear_by_bit0``, ``irq_cross_enable``, ``irq_acc_done_unqualified``
   * - R6
     - A fabric reset in either ERROR cycle or one cycle before it leaves the flag set for a transfer that was lost, or keeps the flag or its enable through the reset.
     - serious
     - The set term holds the reset, and both new registers reset synchronously.
     - ``+test=reset_fabric``, pulses in each ERROR cycle and the address phase; mutants ``reset_keeps_flag``, ``reset_keeps_enable``
   * - R7
     - A refused transfer in the first cycle after the fabric reset ends sets no flag, and refusals in mesh traffic disturb the mesh.
     - minor
     - The set term uses the synchronized reset of the same cycle as ``ahb_hreadyout``; the register port and the mesh share no logic.
     - ``+test=reset_fabric``, refused right after release; ``+test=refused``
   * - R8
     - The change must use spares alone, and a wrong connection in the hand-drawn recipe would pass the layout checks.
     - serious
     - The recipe names the base's nets it uses; the 1.2 tile is proved equal to the 1.2 RTL, with the two taken flops named after their registers, and the proof fails with the names swapped.
     - ``make eco4-equiv``, ``make eco4-equiv-fault``; ``hma_tile-eco4`` sign-off, ``[frozen]`` base layers

Release 1.3
-----------

The faults of the register block's status crossings that release 1.3 mends, each with the case that shows it. They are in releases 1.0 to 1.2 alike.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the core loaded and DROPPED at 37, a read of STATUS or DROPPED presented during a fabric reset of 4 to 7 cycles is accepted when ``ahb_hreadyout`` rises and returns STATUS 0x3 or DROPPED 0. The status synchronizers are reset by the fabric reset, and ``ahb_hreadyout`` rises while their second stages still hold the reset values.
     - serious
     - The synchronizers of the in-reset level, the levels and the count have no reset and follow the core domain through a fabric reset.
     - ``+test=reset_fabric``, status part; mutants ``in_reset_fabric_reset``, ``in_reset_fabric_reset_low``, ``levels_fabric_reset``, ``dropped_fabric_reset``
   * - C2
     - A run whose ACC_DONE head follows the rise of ``ahb_hreadyout`` after a fabric reset by 13 to 15 core cycles leaves acc_done at 0. The fabric reset sets the quiet window and the in-reset level, which block run-done edges for about four fabric cycles after the release, although a fabric reset clears no toggle.
     - serious
     - The quiet window and the in-reset level have no reset, so a fabric reset alone opens no window.
     - ``+test=reset_fabric``, done part (fails on the 1.2 RTL); mutants ``quiet_fabric_reset``, ``done_fabric_reset``
   * - C3
     - DROPPED at 4,660 is cleared by a core reset 250 ps before a fabric edge, with bit i of the count arriving 40·i ps late, and reads 4,660, 4,608, 0. A Gray count crosses safely only one step at a time, and the clearing step changes many bits.
     - serious
     - The count takes a third stage and reads 0 while the in-reset level is seen and for three cycles after.
     - ``make eco5-regs-unit``; mutants ``count_stage_skipped``, ``dropped_unmasked``, ``dropped_hidden_in_reset_only``, ``dropped_hidden_quiet_only``
   * - C4
     - The push acknowledge's synchronizer is cleared by a fabric reset too, so a push could start while an acknowledge from before the reset is still high.
     - minor
     - It has no reset either. No case at the ports shows the difference, because the minimum fabric reset of 4 cycles outlasts the acknowledge's fall.
     - none at the ports; ``levels_fabric_reset`` restores the reset of the levels and the acknowledge together
   * - C5
     - The constraints and the tile flow say that test mode takes the resets past their synchronizers. ``hma_reset_sync`` has no bypass, and ``test_mode`` reaches only the clock gates and the two mesh outputs. The comment on the crossing bound says that the bits of a Gray count never part by more than one step, which holds for increments only.
     - minor
     - The comments say what the RTL does. No command changes.
     - not applicable

Release review
--------------

Findings of the reviews of releases 1.0 and 1.1, which hold for every release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``make signoff`` from a clean clone of the release in a folder with no lock beside it took 123 minutes, not the 80 that the README gave, on the same core count.
     - minor
     - The README states the time that each release run measured, with the run.
     - README (Status: release 1.1), runs release-1, release-2 and release-3
   * - V2
     - The directed run writes its O2 lines through the write buffer and never reads them back, so a corrupted parked line passes it.
     - serious
     - The directed run reads back every O2 line after the O2 window, and a copy of the RTL that drops the parked line must fail it.
     - ``+test=directed``; ``make bench-write-buffer-fault`` (drop-directed)
   * - V3
     - The surviving Booth-digit mutant is called equivalent on a comparison that is not in the tree.
     - minor
     - ``make booth-exhaustive`` compares one MAC column with the exact product over all 65,536 weight and activation pairs in CI. It fails on a copy whose digits lose their negative mark and passes on the mutant.
     - ``make booth-exhaustive``, ``make booth-exhaustive-fault``
   * - V4
     - The release run of 1.0 did not build the hand-off, so the integration notes' arc table came from an earlier build.
     - minor
     - ``make signoff`` ends with ``make handoff`` and ``make handoff-arcs`` for the frozen, kit-updated and 1.1 designs.
     - run release-3: ``make signoff`` built the hand-off sets ``frozen``, ``eco`` and ``eco2`` and the arc comparison, from which the integration notes' table comes
   * - V5
     - The pending row ``hma_tile-eco2:ir`` names its stand-in check but gives none of its figures, where the other tile rows give theirs.
     - minor
     - The row gives the stand-in's figures on the 1.1 tile: 1.70% on VDD and 1.68% on VSS at the slice pins, 2.13% with the slice's own drop (run release-3).
     - ``signoff/pending``
   * - V6
     - The README's weaknesses of 1.0 still list the directed run's missing O2 read-back, which V2 has added to the bench.
     - minor
     - The weakness is taken off the list.
     - README (Status: release 1.0)
