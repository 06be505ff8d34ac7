Faille-HMA test plan
====================

The self-checking testbench ``hma_tb`` drives ``hma_tile`` (instance ``dut``) at its ports only, with the clocks of the specification (``clk_core`` 0.714 ns, ``clk_fabric`` 2.5 ns, asynchronous). It is written from the interface document (Faille-HMA interface) and takes every expected response from the Python reference model in ``model/``. The slices are tested where they stand, so ``dut.u_slice_0`` gets its activity and its checks from the tile's runs.

Testbench
---------

The testbench has four parts, one module each:

- ``hma_mesh_model``, the router. It sends request flits only on credits from the tile, takes response flits into an 8-deep input buffer and returns a credit for each flit that leaves that buffer. Its drain can run every cycle, stop, or run at random, which is how transmit credits are withheld. It resets with ``rst_core_n`` through its own two-stage synchronizer and returns its 8 credits 8 cycles after its reset ends.
- ``hma_ahb_master``, the register bridge. It owns ``rst_fabric_n``, feeds ``ahb_hreadyout`` back as ``ahb_hready``, and holds an address phase while ``ahb_hready`` is low. Transfers may overlap (address phase of the next in the data phase of the last). A deselected transfer can be given wait states, as if another slave answered it, and ``ahb_hready`` is then low for those cycles while ``ahb_hreadyout`` stays high. The tile's own integration never does this, because its bridge returns ``ahb_hreadyout`` unchanged, but it is how an AHB-Lite slave is checked to take an address phase only while ``ahb_hready`` is high.
- ``hma_response_checker``, which compares every response flit with the model.
- ``hma_tb``, which reads the run's script from ``tests/cases/<run>/`` and steps through it.

The generator ``model/gen_vectors.py`` writes each run's script and expected responses from the model (see the README in ``tests/cases``). The model applies requests in arrival order and labels each response with its stream. The checker holds the read stream and the write stream each to its own order and leaves them free against each other, as the interface allows. Where the order between them is fixed (a READ_DATA waiting for transmit room, and the turn of the two streams right after a core reset), the script gives a response the most responses of other streams that may leave between it and the previous response of its stream, or the last core reset. Errors of ACC and unknown opcodes may arrive at any point. ACC_DONE is a barrier: every response to a request that arrived before the ACC must come before its ACC_DONE, and every response to a request that arrived after it must come after. Where the specification leaves two outcomes open (an ACC sent while a commit is still pending), the script carries both and either is accepted.

Checks that hold in every run:

- The tile never sends without a credit, never returns more than 8 receive credits, and sends every flit with class 1 and the request's source as destination.
- A response has no gap while the tile has held a transmit credit for 4 cycles.
- After each core reset the tile returns its 8 credits in 8 consecutive cycles, starting 8 to 16 cycles after the pin rises, and returns none while it is in reset.
- ``ahb_hresp`` is OKAY on every transfer. ``ahb_hreadyout`` is low from the fourth fabric cycle of a fabric reset, and never falls outside one.
- While ``test_mode`` is 1, ``mesh_tx_valid`` and ``mesh_rx_credit`` stay low.
- ACC_DONE reports exactly ``H * width_blocks * Cin * 9`` MAC cycles and at least as many run cycles.
- A latency probe (workload, directed) sees the READ_DATA head at most 12 cycles after the READ.
- Every expected response arrives, and none other. A run that ends with a response missing, or outlasts its watchdog, fails.

A failed check prints a line starting with ``ERROR``. The run stops after 10 of them, prints ``BENCH FAIL`` and then calls ``$error``. Verilator stops at the first ``$error``, so ``BENCH FAIL`` is printed ahead of it and the simulator's own stop message comes last. A run without errors ends with ``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (plusargs)
     - what it checks
     - covers
   * - ``+test=workload``
     - The scratchpad mix: alternating 32-word READs and WRITEs at line-aligned addresses over all slices and both banks, back to back, with every transmit credit returned at once. Then the read latency on an idle tile, then a convolution (width 16, height 4, 3 input channels, ``COLUMNS`` output channels) in all six slices, operands loaded by WRITE packets and results read back. Prints the four figures below. It is the activity run for power.
     - throughput and latency goals, O5, slice 0
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 240 random READs and WRITEs of 1 to 128 words inside a small window, so that they overlap often, with sparse masks, random gaps, junk in every ignored field and lane, some requests with length, range or opcode errors, and stretches of random credit return. Seed 1 straddles slices 0 and 1, seed 2 slices 4 and 5 and the end of memory. The window is read back at the end.
     - ordering, overlap, sparse writes
   * - ``+test=errors``
     - Every error cause, each answered as specified and without side effect: length and range limits and their order, unknown opcodes, ACC with mode off, ACC with an illegal shape. Early tail, head inside an open WRITE, a WRITE sent as SINGLE, surplus data flits, a complete WRITE left open, stray BODY and TAIL flits, READ and ACC sent as HEAD with body flits. DROPPED is polled after each group, and normal requests follow.
     - L4
   * - ``+test=backpressure``
     - Transmit credits withheld with six 32-word READs queued, then short reads (1 to 4 words, one per cycle) with 30% credit return, short reads and writes with credits withheld, ten rounds of READs followed by overlapping WRITEs queued behind withheld credits (the WRITEs must wait for the older READs), ten rounds in which a WRITE overlaps exactly one queued READ (three READs a round, so that READ takes every place of the read queue), and long requests with 50% credit return.
     - O4, credit rules
   * - ``+test=reset_core``
     - A core reset in the middle of READ and WRITE traffic, with STATUS.core_in_reset polled during it, then a READ in the first cycle in which the router holds a credit. A core reset with responses held by withheld credits, then a WRITE first. A core reset with accelerator mode committed, then an ACC as the first request (it waits for the push and runs). A core reset in traffic followed by an ACC. Test mode with the outputs held low, then a core reset.
     - L1, L2, L5, L6 at the ports
   * - ``+test=reset_fabric``
     - A fabric reset in the middle of mesh traffic, which must carry on untouched, then a register write in the first fabric cycle after release, read back. The registers read their reset values, the reset set is pushed (an ACC gets ERROR mode), and a new configuration runs. A fabric reset during an ACC run, which completes on its snapshot. IRQ_STATUS cleared by a fabric reset and not set again by it.
     - L3
   * - ``+test=acc``
     - ACC behind WRITEs of its operands and ahead of READs of its results, back to back. The interrupt and its RW1C status. An ACC held behind READs (credits withheld) while SHAPE is written twice without COMMIT (it runs the old set), and while a COMMIT settles (it runs the new set). A COMMIT during a run (the run keeps its snapshot). A COMMIT right behind a COMMIT. An ACC sent before its COMMIT settles (either set, whole). ACC with mode off, every kind of illegal shape, and legal shapes at each region limit, at width 64, at 8 input channels and at ``COLUMNS`` output channels. Shapes that use every weight tap of every column, and one (width 64, one input channel, results in the bank of the activations) that keeps the output packer at its highest rate against the feed's reads. Shapes one block wide with heights 2 to 9, whose runs end with the last operand address on each SRAM of the slice in turn and results still to be written there, so a feed read left on after the last tap stops the run. An ACC behind a 21-flit READ_DATA that fills the router's buffer and the transmit queue while credits are withheld, once with a legal shape and once with mode off, so that its ACC_DONE or ERROR waits for transmit room, with a READ behind it that must still leave after it. The shape with 8 input channels once more with every operand bit inverted, so that each bit of every weight of every column is seen at both values. A COMMIT that reaches the core copy in each core cycle around an ACC's start (see Snapshot below). Results are read back from all six slices.
     - L3, commit rules
   * - ``+test=registers``
     - Reset values of every register, read and write of every RW field (all ones, patterns, walking ones), read-only registers, COMMIT reading 0, unmapped offsets (including aliases of mapped ones), narrow, idle and deselected transfers, a SEQ transfer, overlapped transfers, STATUS.update_pending right after COMMIT, DROPPED, IRQ_STATUS and ``irq`` against IRQ_ENABLE, STATUS.acc_busy during a run, ID. Deselected writes answered by another slave after 1 to 3 wait states, each with the tile's next transfer (a COMMIT with bit 0 clear, a read or a write) waiting on the bus behind it. The other slave's data has every bit set, so a tile that sampled the waiting address phase early would commit (STATUS.update_pending must stay 0) or would write that data into the register it last addressed.
     - register port
   * - ``+test=directed``
     - O1: 24 groups of READ, READ, WRITE, WRITE of 16 words, which must move 1.0 flit per cycle on both links. O2: 32-word READs and WRITEs on lines of one slice whose banks meet, also at 1.0 flit per cycle, with every word of its WRITEs read back after the window. In both, the reads and writes use neighbouring lines, so an overlap check that is too wide shows as lost link cycles. For every bit of the line address, a READ and a WRITE whose first lines differ in that bit alone (set in the WRITE's line, then in the READ's), each group measured on its own at 1.0 flit per cycle: a WRITE held by an older READ that overlaps it, with two READs of the pair behind it, and a WRITE that arrives while the READ of the pair runs. O3: WRITEs of 128 words at words 1 and 3 and across slices 0 and 1 (33 data flits), read back with their neighbours. A sparse WRITE whose mask sets lanes outside its range and clears one inside it. A READ_DATA waiting for transmit room, which at most two single-flit responses may pass, once in mid-run and once right after a core reset, and a 128-word READ without gaps after the transmit queue has filled. The turn after a core reset, 22 times: a WRITE of four lines cut short by a READ head after three data flits has its ERROR ready in the same cycle as the READ_DATA, which must leave first. The interface leaves the order between the streams free within its turn bound, so this check holds the design to its own turn rule. The two first lines differ in one bit and the ranges don't overlap, so a READ held back by an overlap check that is too wide loses its turn. READs and WRITEs on one address back to back. In O2 the receive credits must also come back at one per cycle, because the write engine takes a data flit in every cycle while a line waits in the write buffer.
     - O1, O2, O3, sparse writes, order of the streams, write buffer
   * - ``+test=model``
     - Every scenario of the protocol model checking (``tests/cases/model_*.txt``), each started from both resets. The model gives the responses. Words that a scenario reads before it writes them are written first. Where a scenario allows two outcomes (an ACC right after a fabric reset runs on the pushed set or gets ERROR mode), either is accepted.
     - model-checking counterexamples

The sign-off command appends ``+period_ns`` (the period of ``clk_core``), which sets the core clock.

Write buffer
~~~~~~~~~~~~

The bench checks the write buffer at the ports. A parked line that is lost or corrupted shows when a later READ of its words is compared with the model. With the parked line dropped, the read-backs fail in ``model`` (the write buffer burst scenario), ``directed`` (the O2 read-back), both ``random`` runs, ``errors``, ``backpressure``, ``reset_core``, ``reset_fabric`` and ``acc``. ``workload`` parks no line. The O2 read-back comes after the O2 window, so the link and credit figures of O2 are measured on the writes alone. The rule that the write engine never stalls for the buffer is checked by the receive credits of O2.

``make bench-write-buffer-fault`` runs the bench on two copies of the RTL in ``build/tb-fault``, the first in two runs, and passes only if all three runs fail:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - run
     - expected failure
   * - the parked line is dropped
     - ``model``
     - response mismatch in the read-back of the write buffer burst
   * - the parked line is dropped
     - ``directed``
     - response mismatch in the O2 read-back
   * - the write engine takes no data flit while a line is parked
     - ``directed``
     - O2 returns fewer than 1.0 receive credits per cycle

Snapshot
~~~~~~~~

A run uses exactly one committed set, never parts of two, and runs on the snapshot taken at its start (Faille-HMA interface, Commit), whose mode and shape are checked when the ACC starts (Faille-HMA specification, Scheduler rules). A COMMIT may reach the core copy of the registers in any core cycle. The last part of ``acc`` places that COMMIT around the start: two sets, each legal alone and one block wide, whose mix is not legal, since the first set's results at the second set's output base run past the end of the slice. Each of 64 ACCs follows the COMMIT's write by 0 to 31 core cycles, in two passes whose COMMITs start one fabric cycle apart, which moves the core clock's phase at the write by half a core cycle. In a probe run on a copy of the RTL that printed the cycle of each start and of each load of the core copy (not kept in the tree, run bench-3), the loads fell in every core cycle from 21 before to 10 after the start. The run does not check where the loads fall, so a change of the scheduler's or the register block's latency moves that window unseen. Every ACC must end with ACC_DONE, whose MAC cycles are at least those of the shorter set, and a READ behind it that spans both output regions of slice 0 must hold the results of one set. An ACC that checked a mix of the two sets would get an ERROR.

``make bench-snapshot-fault`` runs ``acc`` on a copy of the RTL whose scheduler takes the core copy in every cycle but that of the ACC's start, so that the check and the run read it up to four cycles late, and passes only if the run fails with an unexpected ERROR. The copy checks a mix when the core copy first shows the later set in the start's cycle or in one of the two cycles after it. When it first shows it in the third or fourth cycle after the start, the copy checks the earlier set and runs the later one whole, which the run accepts as either set. CI runs it.

Multiply
~~~~~~~~

The bench reaches the multiply only through convolutions. ``make booth-exhaustive`` takes ``hma_mac_column`` alone through all 65,536 pairs of a signed 8-bit weight and a signed 8-bit activation. Its bench ``tb/booth/booth_exhaustive_tb.sv`` loads each weight into tap 0, steps every one of the eight multipliers through all 256 activations, and holds the accumulator at its start value of minus 512 times 85, so that each result is one product. Each result is compared with the exact product, and the run prints the count of products and mismatches, then ``BOOTH PASS`` or ``BOOTH FAIL``.

``make booth-exhaustive-fault`` runs the same bench on two copies of the RTL in ``build/booth``:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - expected outcome
   * - digits 101 and 110 lose their negative mark
     - fails, 357,000 of 524,288 products differ
   * - the digit 111 is marked negative (the surviving mutant)
     - passes, which shows the mutant equivalent

Figures
-------

The workload prints these lines, which sign-off reads against the goals of the tile.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - goal
   * - ``spm_rx_flits_per_cycle``
     - flits received by the tile in the mix, over the cycles from the first to the last of them, inclusive
     - at least 1.0
   * - ``spm_tx_flits_per_cycle``
     - the same for the flits the tile sends in answer to the mix
     - at least 1.0
   * - ``spm_read_latency_cycles``
     - cycles from a READ head valid on ``mesh_rx_*`` to its response head valid on ``mesh_tx_*``, idle tile
     - at most 12
   * - ``acc_macs_per_column_cycle``
     - ``W * H * Cin * 9`` over the MAC cycles of ACC_DONE
     - at least 8.0

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all eleven runs, at both levels, and requires 90% of each. The six slices count as one module. These figures are from run coverage-1.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - tile
     - 1085 of 1085 (100%)
     - 339 of 339 (100%)
   * - slice
     - 369 of 369 (100%)
     - 91 of 91 (100%)

Before the ACC behind a full transmit queue (``acc``) and the wait states of another slave (``registers``) were added, the runs reached 1090 of 1096 lines and 339 of 343 branches at the tile (99.5% and 98.8%), and 370 of 372 lines and 92 of 93 branches at the slice (99.5% and 98.9%). The missed points and what became of them:

.. list-table::
   :header-rows: 1

   * - point
     - outcome
   * - ``hma_regs``, the data phase flag held while ``ahb_hready`` is low
     - reached by the wait states of another slave (``registers``)
   * - ``hma_scheduler``, an ACC response that waits for transmit room
     - reached by the ACC behind a full transmit queue (``acc``)
   * - ``hma_conv_ctrl``, the default item of the phase case
     - excluded, no input reaches it

The exclusion stands in the sign-off configuration with its reason.

- The phase register of ``hma_conv_ctrl`` only ever takes its five state codes, so the default item of its case is never taken. The exclusion's text also matches the empty default of the loop case, which every run reaches, so that point leaves the count too.
- The write buffer holds one line, and its points are all reached. A line is parked and then written from the buffer in ``directed`` (the O2 lines), both ``random`` runs, ``errors``, ``backpressure``, ``reset_core``, ``reset_fabric`` and ``acc``. The scratchpad mix of ``workload`` parks none. The buffer's second place, excluded in run coverage-1, has since been taken out of the RTL.

Release 1.1
-----------

Release 1.1 answers refused register transfers with ERROR (Faille-HMA interface, Register port). Its model, vectors and bench are patches in ``eco/v1.1`` that the build applies to a copy under ``build/eco2/src``, so the bench in the tree keeps the 1.0 checks, among them that ``ahb_hresp`` is always OKAY. The 1.1 bench reads its vectors from the copy (``+cases``) and adds:

- a checker that holds ``ahb_hreadyout`` and ``ahb_hresp`` to its own decode of the refusal and its own copy of the reset synchronizer in every cycle after reset, and that ``irq`` is known,
- the response that the model expects at the end of every register transfer,
- the run ``refused`` (refused transfers in mesh traffic and during an accelerator run), and new steps in ``registers`` and ``reset_fabric``,
- the script command ``FABRIC_RESET_PULSE``, which drops the reset pin for a set number of cycles whatever the bus is doing, so that the block's reset falls in an ERROR's second cycle, its first cycle or the refused transfer's address phase.

The cases and the steps that cover them are listed in the design review (Faille-HMA design review, Release 1.1). ``make eco2-bench`` runs the patched model's unit tests and the sign-off's function checks on the 1.1 configuration (``hma_tile-eco2``). ``make eco2-mutants`` applies 17 edits of the refused-transfer logic, each to its own copy of ``hma_regs.sv``, and passes only when the 1.1 bench fails on every one and passes on the unedited copy. CI runs both, without the sign-off mutants, which take 11 minutes; ``make signoff`` runs them in full.

.. list-table::
   :header-rows: 1

   * - mutants of ``make eco2-mutants``
     - run that catches them
   * - a read-only offset left out of the decode (three), the size test dropped, reads refused, the unmapped compare off by one (two), ``ahb_hready``, ``ahb_htrans`` or ``ahb_hsel`` dropped from the acceptance, ``ahb_hresp`` or ``ahb_hreadyout`` wrong in one ERROR cycle (four)
     - ``registers``
   * - the first cycle's register without reset, the second cycle's register with a reset or dropped in reset
     - ``reset_fabric``

Release 1.2
-----------

Release 1.2 adds the refused flag, bit 1 of IRQ_STATUS, with its enable in bit 1 of IRQ_ENABLE (Faille-HMA interface, Register port). Its model, vector and bench changes are patches in ``eco/v1.2`` that the build applies after those of 1.1 to a copy under ``build/eco4/src``. The 1.2 bench adds:

- in the model, the flag set by every refused read or write and the clear and enable of both bits, with an accelerator run adding acc_done alone,
- in the bus checker, its own copy of the flag and of IRQ_ENABLE, built from the transfers it sees. While IRQ_ENABLE bit 0 is 0 it holds ``irq`` to the flag AND enable bit 1 one cycle later, in every cycle, and it compares every read of IRQ_STATUS and IRQ_ENABLE,
- a stop in the vector generator when a script waits for an ``irq`` level or reads an interrupt register value that the model does not give, which found the three 1.1 lines whose expectations change in 1.2,
- new steps in ``registers``, ``reset_fabric`` and ``refused``, listed with the cases that they cover in the design review (Faille-HMA design review, Release 1.2).

``make eco4-bench`` runs the patched model's unit tests (31) and the sign-off's function checks on the 1.2 configuration (``hma_tile-eco4``). ``make eco4-mutants`` applies 23 edits of the new logic, each to its own copy of ``hma_regs.sv``, and passes only when the 1.2 bench fails on every one and passes on the unedited copy. CI runs both, without the sign-off mutants.

.. list-table::
   :header-rows: 1

   * - mutants of ``make eco4-mutants``
     - run that catches them
   * - a clear that wins over a set, the set term without ``ahb_hready``, ``ahb_hsel`` or ``ahb_htrans``, a set one cycle late, a set by any transfer, a clear of any size, any value, by bit 0, at IRQ_ENABLE or at any offset, the enable ignored or taken from bit 0, ``irq`` with the enables crossed, with either flag unqualified or combinational, a read-back bit missing or swapped (four)
     - ``registers`` (the late set also in ``reset_fabric``)
   * - a fabric reset that keeps the flag or its enable
     - ``reset_fabric``

Three mutants (the late set, ``irq`` combinational, the set term without ``ahb_hready``) are caught only by the bus checker's cycle-by-cycle ``irq`` check, and the model's reads miss them. While IRQ_ENABLE bit 0 is 1, the checker holds ``irq`` only to at least its refused part, because acc_done crosses from the core domain at a time that the bench cannot know. The refusal rule stands in three places (the model, the 1.2 checker and the 1.1 checker). The sign-off's random mutants put none into the new logic, so its coverage rests on ``make eco4-mutants``.

Release 1.3
-----------

Release 1.3 mends the register block's status crossings (Faille-HMA interface, Register port). Its vector and bench changes are patches in ``eco/v1.3`` that the build applies after those of 1.2 to a copy under ``build/eco5/src``. The 1.3 bench adds two parts at the end of ``reset_fabric`` and a unit test. The sign-off's bench takes at most 12 runs, which the earlier releases fill, so the parts join the run whose subject they share. Each fails on the 1.2 RTL or on mutants of the mend that restore a piece of it, and passes on 1.3.

- The status part drops 37 BODY flits with no packet open, so that DROPPED reads 37 with the core copy loaded, and then applies 16 fabric resets of 4 to 7 fabric cycles. During each reset the bus master presents a read of STATUS or DROPPED, whose address phase waits for ``ahb_hreadyout`` and is accepted at its rise, and reads both back to back six times. A last case holds a core reset across the fabric reset. Release 1.2 reads STATUS 0x3 or DROPPED 0 in the first cycle.
- The done part, which runs first, measures an ACC's latency on the idle tile with a probed ACC, and then places a 4-cycle fabric reset (script command ``CMD_FABRIC_RESET_TIMED``) so that ``ahb_hreadyout`` rises 2 to 18 core cycles before the ACC_DONE head, each lead at 7 phases of the core clock against the fabric clock (119 resets). Every run must set acc_done and raise ``irq`` with IRQ_ENABLE[0] set. The bench prints the lead it reached and fails the step when it is more than 2.5 core cycles off. Release 1.2 misses acc_done at 4 or 5 of the 7 phases of each lead from 13 to 15 core cycles, and sets it only from a lead of about 16. On the 1.2 RTL the run stops on these misses, before the status part, which the mutants below then show failing.
- ``make eco5-regs-unit`` drives ``hma_regs`` from ``hma_reset_sync`` and ``hma_regs_core`` and reads DROPPED in every fabric cycle through 1,500 core resets, with bit i of the Gray count arriving 40·i ps late. The clearing step sweeps one fabric period in steps of 20 ps, for a count of 4,660 with a 4-cycle core reset, 192 with a 12-cycle reset and the in-reset wire at 350 ps, and in steps of 2 ps for 85 with the in-reset wire at 700 ps. A read must be a value that the count held within about 11 ns, or 0 around a core reset, and must equal the count once it has rested. Release 1.2 fails 146 checks (4,660, 4,608, 0 at the phase of 250 ps).

``make eco5-bench`` runs the patched model's unit tests (32) and the sign-off's function checks on the 1.3 configuration (``hma_tile-eco5``). ``make eco5-mutants`` applies 10 edits of the mend, each to its own copy of ``hma_regs.sv``, and passes only when a run listed for it fails and the unedited copy passes. CI runs the bench, the unit test and the mutants, without the sign-off mutants.

.. list-table::
   :header-rows: 1

   * - mutants of ``make eco5-mutants``
     - run that catches them
   * - the fabric reset given back to the in-reset synchronizer (resetting to 1, as in 1.2, or to 0), to the levels' or to the count's synchronizer
     - ``reset_fabric``, status part
   * - a fabric reset on the run-done toggle's synchronizer, the quiet window set by the fabric reset again
     - ``reset_fabric``
   * - the count's third stage skipped, the masking of DROPPED removed, or reduced to the in-reset level or to the quiet window alone
     - ``eco5-regs-unit``

Two of these mutants (the third stage skipped, and the masking reduced to the quiet window) give a correct DROPPED unless the in-reset level reaches the block after the first cleared bit of the count. Under the 700 ps bound on the crossing wires that can happen only through clock skew or a late resolution of the level's first stage. The unit test models the second: with the in-reset wire at 700 ps, a transition that arrives within 30 ps of a fabric edge is taken one cycle late. Only 8 of its 1,250 phases of that case catch the two mutants, and a run without per-bit delays catches neither.

Not covered here
----------------

- Scan shift through the chains, and ``scan_en``, which stays 0. The scan simulation covers them.
- DROPPED wrapping past 65,535, which would take that many flits.
- Overlapping convolution regions. A results region that overlaps the activations gives unspecified results, and one that overlaps only the weights, whose results are exact, has no test.
- A core reset during an ACC run, which the specification does not define beyond clearing the array.

Surviving mutants
-----------------

A mutant that no run catches gets a better test, and the RTL is never changed to remove one. These survivors of the sign-off draws are left, because no input at the ports that the specification defines shows them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - ``hma_mac_column``, a radix-4 digit of weight bits 111 marked negative (a digit of -0), tile draw
     - The negative mark inverts the digit's zero row to all ones and adds 1 in the next row, which sums to the value of a positive zero. ``make booth-exhaustive-fault`` runs the column with the mark over all 65,536 weight and activation pairs in each multiplier and finds every product exact, so the mutant is equivalent. CI runs that comparison.
   * - ``hma_operand_feed``, ``tap_q`` without its reset, slice 3 in the tile draw and slice 0 in the slice draw
     - The run sequencer resets its tap slot, so ``tap_q`` is empty after six cycles of core reset. A stale tap could only outlast a core reset of four or five cycles during a run, which the specification leaves undefined beyond clearing the array, so no run applies one. In the tile draw the mutant sits in slice 3, whose ``acc_mac_active`` the tile doesn't use.
   * - ``hma_bank_ctrl``, SRAM 2 enabled during reset, slice draw
     - The write enable is held low in reset, so the SRAM is read and keeps every word. Each user of the bank's read register takes only the lanes of a read of its own, which replaces the data read in reset. The only effect is SRAM power during reset.
