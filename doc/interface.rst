Faille-HMA interface
====================

Faille-HMA is seen from outside through four interfaces: the mesh receive link, the mesh transmit link, the AHB-Lite register port and the interrupt. This document gives what is seen at each of them, fully enough to verify the tile from its ports. Sizes and codes are those of ``hma_pkg``.

Releases 1.0, 1.1 and 1.2 differ only at the register port, in how it answers a transfer that it cannot carry out and, in release 1.2, in the interrupt flag that such a transfer sets. Where a rule of the register port belongs to some releases only, it names them. Every other rule holds for all three.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 714 ps
   * - ``rst_core_n``
     - 1
     - in
     - any
     - core reset, active low
   * - ``clk_fabric``
     - 1
     - in
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - 1
     - in
     - any
     - fabric reset, active low
   * - ``mesh_rx_valid``
     - 1
     - in
     - core
     - a flit is on ``mesh_rx_flit``
   * - ``mesh_rx_flit``
     - 288
     - in
     - core
     - received flit
   * - ``mesh_rx_credit``
     - 1
     - out
     - core
     - one receive credit returned to the router
   * - ``mesh_tx_valid``
     - 1
     - out
     - core
     - a flit is on ``mesh_tx_flit``
   * - ``mesh_tx_flit``
     - 288
     - out
     - core
     - transmitted flit
   * - ``mesh_tx_credit``
     - 1
     - in
     - core
     - one transmit credit from the router
   * - ``ahb_*``
     -
     -
     - fabric
     - AHB-Lite slave, 12-bit address, 32-bit data
   * - ``irq``
     - 1
     - out
     - fabric
     - level interrupt
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - both
     - scan controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 9
     - in, out
     - both
     - scan chains 0 to 7 (core) and 8 (fabric)

Clocks and resets
-----------------

The two clocks are asynchronous. Each reset pin passes a two-stage synchronizer in its own domain, for assertion and release alike, so a reset takes effect two to three cycles of its clock after the pin falls and ends two to three cycles after it rises. A reset pulse must last at least 4 cycles of its own clock, with that clock running.

A core reset resets the core domain of the whole processor: the mesh and the core logic of every tile go down together. Resetting the core logic of one tile while the mesh runs is not supported (see the integration notes). A fabric reset alone leaves the core domain running.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - state cleared
     - state kept
   * - core alone
     - receive and transmit queues, engines, write buffer, array, both credit counters, the core copy of the registers (scratchpad mode, not loaded), DROPPED count
     - SRAM contents, all fabric registers
   * - fabric alone
     - staged and committed registers (scratchpad mode), IRQ_STATUS, IRQ_ENABLE
     - the core copy until the next push, every queue and engine, a run in progress (it completes on its snapshot), SRAM contents

Flit format
-----------

A flit is 288 bits. Bits [287:256] are the header field and bits [255:0] the payload.

.. list-table:: Header field (bit numbers relative to bit 256)
   :header-rows: 1

   * - bits
     - field
     - values
   * - [31:30]
     - kind
     - 0 HEAD, 1 BODY, 2 TAIL, 3 SINGLE
   * - [29]
     - class
     - 0 request, 1 response
   * - [28:26], [25:23]
     - destination x, y
     -
   * - [22:20], [19:17]
     - source x, y
     -
   * - [16:13]
     - mask
     - valid 64-bit lanes of a data flit, 0 in a HEAD or SINGLE flit
   * - [12:0]
     - reserved
     - sent as 0, ignored on receive

HEAD opens a packet of several flits and TAIL closes it. SINGLE is a packet of one flit. The tile reads neither the class nor the coordinates of a received flit. Every flit that the tile sends has class 1, the request's source as destination and the request's destination as source, so the tile needs no coordinate straps.

.. list-table:: Head payload of a request
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - opcode: READ 1, WRITE 2, ACC 3
   * - [15:8]
     - tag
   * - [47:32]
     - word address (64-bit words)
   * - [71:64]
     - length in words (READ, WRITE)

Other payload bits of a request head are ignored.

.. list-table:: Head payload of a response
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - opcode: READ_DATA 8, WRITE_ACK 9, ACC_DONE 10, ERROR 15
   * - [15:8]
     - the request's tag
   * - [23:16]
     - ERROR: the request's opcode field. ACC_DONE: run status, 0.
   * - [31:24]
     - ERROR cause: 1 range, 2 length, 3 opcode, 4 mode, 5 short packet, 6 shape
   * - [47:32]
     - READ_DATA, WRITE_ACK and ERROR: the request's word address
   * - [71:64]
     - READ_DATA, WRITE_ACK and ERROR: the request's length
   * - [127:96]
     - ACC_DONE: run cycles, from the cycle after the array starts to the cycle in which it finishes, both included (see Run timing)
   * - [159:128]
     - ACC_DONE: MAC cycles, from the first to the last cycle in which slice 0 multiplies, inclusive

All other payload bits of a response head are 0. An ERROR for an ACC or an unknown opcode carries 0 in the address and length fields.

Data flits
~~~~~~~~~~

Data flits are line aligned. Lane i (payload bits [64i+63:64i]) holds the word whose address bits [1:0] equal i, and the k-th data flit of a packet covers line ``(address >> 2) + k``. A request of ``length`` words at ``address`` covers

``lines = ((address + length - 1) >> 2) - (address >> 2) + 1``

lines, so a request of 128 words at an odd address has 33 data flits.

READ_DATA is a HEAD flit followed by exactly ``lines`` data flits, the last of kind TAIL and the others BODY. Each data flit's mask marks the lanes inside ``[address, address + length)``, and lanes outside the mask are 0. WRITE_ACK, ACC_DONE and ERROR are SINGLE flits.

Requests
--------

Addresses and lengths count 64-bit words. The tile holds 12,288 words (96 KB).

.. list-table:: Request checks, in this order
   :header-rows: 1

   * - request
     - condition
     - response
   * - any
     - opcode other than 1, 2 or 3
     - ERROR, cause opcode
   * - READ, WRITE
     - length 0 or over 128
     - ERROR, cause length
   * - READ, WRITE
     - address + length over 12,288
     - ERROR, cause range
   * - ACC
     - MODE.acc_enable is 0 in the core copy
     - ERROR, cause mode
   * - ACC
     - the committed shape is not legal (below)
     - ERROR, cause shape

A request answered with ERROR has no side effect. Otherwise a READ is answered with READ_DATA, a WRITE with WRITE_ACK and an ACC with ACC_DONE.

Writes
~~~~~~

A WRITE expects ``lines`` data flits. Lane i of its k-th data flit is written when the lane's mask bit is set and its word lies inside ``[address, address + length)``. A lane outside the range is never written, whatever its mask. A cleared mask bit inside the range is a legal sparse write and leaves that word unchanged. The WRITE_ACK is sent once every line has been written.

Framing
~~~~~~~

Packets are framed by the flit kind, not by the length field.

- A WRITE whose packet closes (TAIL) before ``lines`` data flits have arrived, or that is followed by a HEAD or SINGLE flit while it still expects data, ends with ERROR, cause short packet. The lines that did arrive stay written. A WRITE sent as a SINGLE flit is short at once and writes nothing. In the HEAD or SINGLE case the new flit starts a new request.
- A WRITE that has received all its data flits is complete and gets WRITE_ACK, even if its last data flit was BODY. Its packet stays open until a TAIL, HEAD or SINGLE arrives.
- These flits are dropped and counted in DROPPED: data flits beyond ``lines`` while the packet is still open, BODY or TAIL flits with no packet open, every data flit of a WRITE that was answered with ERROR for length or range, and BODY or TAIL flits after a READ, ACC or unknown opcode sent as HEAD.
- Every flit returns its credit, whether it is used or dropped.

Link flow control
-----------------

Each link is valid and credit based. A flit is transferred in each cycle in which valid is 1, and a credit in each cycle in which the credit line is 1. A sender may send only while it holds a credit.

After the core reset ends (at the synchronizer output), the tile waits 8 cycles and then returns 8 receive credits, one per cycle. From then on it returns one credit for each flit that leaves its receive queues. Its transmit credit counter is 0 after reset, and the router returns its own buffer depth after its reset. A flit therefore never reaches a receiver that is still in reset.

While ``test_mode`` is 1, ``mesh_tx_valid`` and ``mesh_rx_credit`` are held at 0. The core reset must be applied again after test mode. The SRAM contents are unspecified after scan shift, because the SRAM clock gates are open in test mode and the SRAM enables come from flops that shift with the chains.

A response is sent without gaps, its data flits following its head in consecutive cycles, unless the tile has no transmit credit. A credit returned on ``mesh_tx_credit`` in cycle n can carry a flit from cycle n+3 on.

Order of requests
-----------------

Requests are served in two streams, reads and writes, each in arrival order. The two streams run side by side, and their responses may interleave in any order, with these rules.

- A READ and a WRITE whose word ranges overlap never run together. The younger of the two (by arrival) waits until the older has finished. A READ therefore returns exactly the data of the WRITEs that arrived before it, and none of those that arrived after it.
- READ_DATA responses leave in the arrival order of their READs, and WRITE_ACK responses in the arrival order of their WRITEs. An ERROR for a READ or a WRITE takes the place of that request's normal response in its stream.
- ACC is a barrier. It starts when every READ and WRITE that arrived before it has finished and its response has been queued. READs and WRITEs that arrive after it wait until the run has ended and ACC_DONE has been queued. While the array runs, the tile consumes no flit from its receive queues and returns no credit.
- An ERROR for an ACC or for an unknown opcode may leave in any order relative to the responses of the other streams.
- The order between a WRITE's response and a response to a READ, ACC or unknown opcode is free, with one bound. When both sides have a response ready to send, they take turns, so a response that is ready is passed by at most one response of the other side.
- Two WRITEs to the same word are written in arrival order.

Throughput
~~~~~~~~~~

With transmit credits available, the tile sustains one flit per cycle on each link over a mix of READs and WRITEs. A READ and a WRITE that meet on one bank of one slice cost no link cycle. The read takes the bank, and the write's line waits in a write buffer of one line. The tile never reads one bank in two consecutive cycles, because the lines of a READ alternate banks and each READ's head takes a cycle of its own, so a line that waited for its bank is written in the next cycle. The tile takes the WRITE's data flits in every cycle meanwhile, and the write buffer never holds up the receive side, also for READs that waited behind an ACC.

Remote read latency
~~~~~~~~~~~~~~~~~~~

On an idle tile with transmit credits available, the head of a READ_DATA response is valid on ``mesh_tx_*`` 11 cycles after the READ's head flit was valid on ``mesh_rx_*``, and its first data flit follows in the next cycle. The bound is 12 cycles.

Register port
-------------

The register port is an AHB-Lite slave on ``clk_fabric``, with 32-bit registers at word offsets of ``ahb_haddr[11:0]``. Bits outside the listed fields read 0 and are not stored. ``ahb_hburst`` and ``ahb_hprot`` are not used. The bridge must return ``ahb_hreadyout`` on ``ahb_hready``, because this port has no other slave.

In release 1.0 every transfer is answered with OKAY, and one that the port cannot carry out is ignored. In release 1.1 such a transfer is refused with the AHB-Lite ERROR response, so that software learns of the bad access. Release 1.2 keeps the ERROR response and also records every refusal in an interrupt flag. A write that the bridge posts returns no response to software, and without the flag a refused posted write would be lost without trace.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - MODE
     - RW
     - 0
     - [0] acc_enable
   * - 0x004
     - SHAPE
     - RW
     - 0
     - [3:0] width_blocks, [15:8] height, [19:16] in_channels, [23:20] out_channels
   * - 0x008
     - BASE_A
     - RW
     - 0
     - [8:0] act_base, [24:16] weight_base (slice lines)
   * - 0x00C
     - BASE_O
     - RW
     - 0
     - [8:0] out_base (slice line)
   * - 0x010
     - COMMIT
     - WO
     -
     - writing 1 to bit 0 commits MODE, SHAPE, BASE_A and BASE_O as one set. Reads 0.
   * - 0x014
     - STATUS
     - RO
     -
     - [0] update_pending, [1] core_in_reset, [2] core_loaded, [3] acc_busy
   * - 0x018
     - DROPPED
     - RO
     - 0
     - [15:0] dropped flits, wrapping
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] acc_done, [1] refused (release 1.2)
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - [0] acc_done, [1] refused (release 1.2)
   * - 0x024
     - ID
     - RO
     -
     - [7:0] COLUMNS, [15:8] 6, [31:16] 0x484D

MODE, SHAPE, BASE_A and BASE_O read back the values last written, committed or not. STATUS, DROPPED and the acc_done flag follow the core domain within a few fabric cycles. The interrupt registers and ``irq`` are described under Interrupt below.

In release 1.3 they follow the core domain across a fabric reset too, since a fabric reset alone leaves the core domain running.

- A transfer accepted in the first cycle after the fabric reset ends reads STATUS.core_in_reset, core_loaded and acc_busy and DROPPED as the core domain holds them. STATUS.update_pending shows the push of the reset set (see Commit).
- A run whose ACC_DONE head is valid on ``mesh_tx_*`` in or after the cycle in which ``ahb_hreadyout`` rises at the end of a fabric reset sets acc_done. A run whose ACC_DONE head is valid only in cycles before that cycle can leave acc_done at 0, depending on the phase of the two clocks. The run's done toggle changes in the core domain before its ACC_DONE head is sent and passes three fabric flops before it sets the flag, so its event can fall in the last fabric cycle of the reset, and the fabric reset clears IRQ_STATUS.
- During a core reset DROPPED reads the count from before the reset until the register block sees the reset, 1 to 3 fabric cycles after the core reset begins at its synchronizer output. It then reads 0 until 4 to 6 fabric cycles after the core reset ends there, and after that the count of the flits dropped since the reset. It never reads a value that the count did not hold.

The behaviour of releases 1.0 to 1.2 that release 1.3 changes is listed under Release 1.2 behaviour changed in 1.3.

Commit
~~~~~~

The array never sees a half-written set. A write of 1 to COMMIT copies the staged MODE, SHAPE, BASE_A and BASE_O into a committed set and marks it pending. When no transfer to the core is in flight, the pending set is copied into a holding register and moved into the core domain by a four-phase request and acknowledge handshake. The holding register has no reset and changes only when a transfer starts, so a reset of either domain never changes it while the core loads it. STATUS.update_pending is 1 from the COMMIT write until the core has acknowledged that set, and also while the committed set is pushed again after a core reset and while the reset set is pushed after a fabric reset.

- An ACC that starts after software has read update_pending as 0 following its COMMIT uses that committed set. An ACC that starts earlier uses the previous committed set. A run uses exactly one committed set, never parts of two.
- The array runs on the snapshot taken at its start. A register write or COMMIT during a run takes effect at the next run.
- After a core reset the core copy is in scratchpad mode and not loaded (STATUS.core_loaded = 0). Whenever the fabric side sees the core copy not loaded and no transfer pending or in flight, it pushes the committed set again. This also catches a core reset too short for the fabric clock to see. An ACC waits until the core copy is loaded, so an ACC sent right after a core reset runs on the set committed before it. Note that update_pending can read 0 while core_loaded is still 0 after a core reset.
- During a core reset the core's acknowledge follows its synchronized request, so a transfer caught by the reset still completes its handshake.
- After a fabric reset the committed set is the reset set (scratchpad mode), and it is pushed once the fabric reset ends. This relies on the minimum fabric reset of 4 fabric cycles outlasting the core's answer to a falling request (3 core cycles).

Responses
~~~~~~~~~

A transfer is a cycle with ``ahb_hsel`` = 1, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` = 1. The register is chosen by ``ahb_haddr[11:2]``. The ten offsets of the register table (0x000 to 0x024), COMMIT included, are mapped, and every other offset is unmapped.

.. list-table:: Responses by release
   :header-rows: 1

   * - cycle or transfer
     - release 1.0
     - release 1.1
     - release 1.2
   * - IDLE or BUSY cycle, or a cycle with ``ahb_hsel`` = 0
     - OKAY, no wait state
     - OKAY, no wait state
     - OKAY, no wait state
   * - read of any size from a mapped offset
     - OKAY, no wait state
     - OKAY, no wait state
     - OKAY, no wait state
   * - word write (``ahb_hsize`` = 2) to an RW, RW1C or WO register
     - OKAY, no wait state, written
     - OKAY, no wait state, written
     - OKAY, no wait state, written
   * - write of any other size to a mapped offset
     - OKAY, no wait state, ignored
     - refused
     - refused, sets IRQ_STATUS.refused
   * - write to STATUS, DROPPED or ID
     - OKAY, no wait state, ignored
     - refused
     - refused, sets IRQ_STATUS.refused
   * - read from an unmapped offset
     - OKAY, no wait state, reads 0
     - refused
     - refused, sets IRQ_STATUS.refused
   * - write to an unmapped offset
     - OKAY, no wait state, ignored
     - refused
     - refused, sets IRQ_STATUS.refused

In releases 1.1 and 1.2 a refused transfer gets the two-cycle ERROR response. In release 1.1 it changes no register. In release 1.2 it changes no register but the refused flag (see Interrupt). The refusal is decided from the address phase, and the block registers the ERROR's first cycle at the clock edge that accepts the refused transfer. The master therefore sees the response in these cycles of the data phase:

.. list-table:: ERROR response, releases 1.1 and 1.2
   :header-rows: 1

   * - data phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - first
     - 0
     - ERROR
   * - second
     - 1
     - ERROR

The read data of a refused read are not to be used.

Interrupt
~~~~~~~~~

IRQ_STATUS holds the interrupt flags and IRQ_ENABLE an enable bit for each flag. Both registers read back every bit that they hold. Bit 1 of both exists in release 1.2 only. In releases 1.0 and 1.1 it reads 0 and is not stored.

.. list-table:: Interrupt bits
   :header-rows: 1

   * - register
     - bit
     - name
     - access
     - releases
     - meaning
   * - IRQ_STATUS
     - [0]
     - acc_done
     - RW1C
     - all
     - an accelerator run has ended, cleared by a word write with bit 0 set
   * - IRQ_STATUS
     - [1]
     - refused
     - RW1C
     - 1.2
     - a transfer has been refused (see Responses), cleared by a word write with bit 1 set
   * - IRQ_ENABLE
     - [0]
     - acc_done
     - RW
     - all
     - enables IRQ_STATUS.acc_done onto ``irq``
   * - IRQ_ENABLE
     - [1]
     - refused
     - RW
     - 1.2
     - enables IRQ_STATUS.refused onto ``irq``

When a flag is set and cleared on the same clock edge, the set wins and the flag stays 1. This holds for acc_done in every release and for refused in release 1.2.

The refused flag follows these rules in release 1.2.

- The flag is set at the clock edge that accepts the refused transfer, which is the edge that registers the first cycle of its ERROR. Refused reads set it as well as refused writes.
- A word write to IRQ_STATUS clears the flag at the end of its data phase when bit 1 of the written data is 1, and leaves it when bit 1 is 0.
- A write to IRQ_STATUS of any size but a word is refused. It sets the flag and clears neither flag.
- A refused transfer changes no register but this flag.

``irq`` is the OR of the enabled flags, (IRQ_STATUS.acc_done AND IRQ_ENABLE[0]) OR (IRQ_STATUS.refused AND IRQ_ENABLE[1]), taken from a register. It therefore follows a change of a flag or of an enable bit one fabric cycle later. With IRQ_ENABLE[1] set, a refusal raises ``irq`` with the second cycle of its ERROR. In releases 1.0 and 1.1 the second term is 0.

Fabric reset
~~~~~~~~~~~~

In this section the fabric reset is the reset at the synchronizer output (see Clocks and resets), which follows the pin ``rst_fabric_n`` by two to three fabric cycles.

In release 1.0, ``ahb_hreadyout`` is 0 while the register block is in reset, from the fabric reset's assertion until its release, and at no other time, so no transfer is accepted then.

In every release a transfer in progress when the fabric reset is asserted, before any ERROR cycle, is lost whatever its kind. Its data phase waits through the reset with ``ahb_hreadyout`` low, completes with OKAY after the release and changes no register. In release 1.2 such a transfer sets no flag either, because it never reaches the first cycle of an ERROR.

Releases 1.1 and 1.2 add these rules:

- ``ahb_hreadyout`` is 0 in the first cycle of every ERROR as well as in reset.
- An ERROR is never cut short. Once its first cycle has shown, its second cycle follows even if the fabric reset is asserted in between, and ``ahb_hreadyout`` falls one cycle later.
- A transfer whose address phase is accepted in such a second cycle, with the fabric reset already asserted, is lost in the same way.
- A transfer presented in the first cycle after the fabric reset ends is answered normally, and a refused one gets its ERROR.

Release 1.2 adds these rules:

- The fabric reset clears IRQ_STATUS.refused and IRQ_ENABLE[1] together with the rest of both registers.
- A refused transfer accepted in the first cycle after the fabric reset ends is refused and sets IRQ_STATUS.refused.

In every release no control output of the register port (``ahb_hreadyout``, ``ahb_hresp``, ``irq``) is unknown after reset.

Release 1.0 rules replaced in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 documents state the rules below, which hold for release 1.0 only. In release 1.1 the rules of Responses and Fabric reset above replace them.

.. list-table::
   :header-rows: 1

   * - release 1.0 text
     - where it stands in release 1.0
     - release 1.1
   * - "Transfers have no wait states, and ``ahb_hresp`` is always OKAY."
     - Faille-HMA interface, Register port
     - A refused transfer gets ERROR, whose first cycle is a wait state.
   * - "Only word transfers (``ahb_hsize`` = 2) write; narrower writes are ignored."
     - Faille-HMA interface, Register port
     - A write of any other size is refused.
   * - "Unmapped offsets read 0 and ignore writes."
     - Faille-HMA interface, Register port
     - A read or write at an unmapped offset is refused.
   * - Rows STATUS, DROPPED and ID of the register table, access RO. No sentence states what a write to them does. It is ignored with OKAY, which follows from RO and the first row.
     - Faille-HMA interface, Register port
     - The rows stay. A write to these registers is refused.
   * - "``ahb_hreadyout`` is 0 while the register block is in reset, from the fabric reset's assertion at the synchronizer output until its release, so no transfer is accepted then."
     - Faille-HMA interface, Register port
     - ``ahb_hreadyout`` is also 0 in an ERROR's first cycle, and 1 in the second cycle of an ERROR that the reset overtakes.
   * - "``ahb_hreadyout`` is 0 during a fabric reset."
     - Faille-HMA integration notes, Register port
     - The same exception for an ERROR that the reset overtakes.
   * - "``ahb_hresp`` is OKAY on every transfer. ``ahb_hreadyout`` is low from the fourth fabric cycle of a fabric reset, and never falls outside one."
     - Faille-HMA test plan, Testbench
     - ``ahb_hresp`` is ERROR in both cycles of a refused transfer. ``ahb_hreadyout`` falls in an ERROR's first cycle, and an ERROR's second cycle can hold off its fall in a fabric reset by one cycle.

Release 1.2 behaviour changed in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.2 behave as below, which no document of theirs states. In release 1.3 the rules of Register port above replace it.

.. list-table::
   :header-rows: 1

   * - releases 1.0 to 1.2
     - release 1.3
   * - A transfer accepted in the first cycle after a fabric reset ends reads STATUS as 0x3 (update_pending and core_in_reset set, core_loaded clear) and DROPPED as 0, whatever the core domain holds. The correct values follow from the next cycle on.
     - The first transfer reads the core domain's values.
   * - A run that ends in the first two fabric cycles after a fabric reset ends leaves acc_done at 0. A run sets acc_done only when ``ahb_hreadyout`` rises 16 to 18 core cycles or more before its ACC_DONE head, depending on the phase of the two clocks.
     - A run whose ACC_DONE head is valid in or after the cycle of the rise sets acc_done. One whose head is valid only before that cycle can leave acc_done at 0.
   * - A read of DROPPED while a core reset clears the count can return a value that the count never held, above or below the old count (4,608 for a count of 4,660).
     - DROPPED reads the old count or 0 during a core reset.

Release 1.1 rules replaced in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 documents state the rules below. The first two hold for release 1.1 alone and the last two for releases 1.0 and 1.1. In release 1.2 the rules of Register port, Responses and Interrupt above replace them.

.. list-table::
   :header-rows: 1

   * - release 1.1 text
     - where it stands in release 1.1
     - release 1.2
   * - "In release 1.1 a refused transfer gets the two-cycle ERROR response and changes no register."
     - Faille-HMA interface, Responses
     - A refused transfer sets IRQ_STATUS.refused and changes no other register.
   * - "A refused transfer changes no register without any new logic, because the write decode of release 1.0 stores nothing for it."
     - Faille-HMA specification, Release 1.1
     - The write decode still stores nothing for a refused transfer, and the refused flag is set from the refusal itself.
   * - Rows IRQ_STATUS and IRQ_ENABLE of the register table, each with the field [0] acc_done alone. Together with "Bits outside the listed fields read 0 and are not stored." this makes bit 1 of both registers read 0.
     - Faille-HMA interface, Register port
     - Bit 1 of IRQ_STATUS is the refused flag (RW1C) and bit 1 of IRQ_ENABLE its enable (RW). Both read back.
   * - "``irq`` is IRQ_STATUS.acc_done AND IRQ_ENABLE[0], from a register."
     - Faille-HMA interface, Register port
     - ``irq`` is the OR of both enabled flags, from a register.

Accelerator
-----------

ACC runs a 3x3 convolution in every slice at once, each slice on its own 16 KB, with stride 1 and a padding of one zero pixel. Activations and weights are signed INT8, results signed INT32 that wrap on overflow.

``out[o][y][x] = sum over c, ky, kx of act[c][y+ky-1][x+kx-1] * w[o][c][ky][kx]``

with ``c`` below in_channels (Cin), ``ky`` and ``kx`` from 0 to 2, and activations outside the image taken as 0. The width is ``W = 8 * width_blocks``, the height ``H``, and ``o`` counts output channels below out_channels (Cout).

Slice addresses
~~~~~~~~~~~~~~~

A tile word address splits into slice = address[13:11] and slice word = address[10:0]. Slice word ``w`` lies in slice line ``w >> 2``. Base registers name slice lines, the same in every slice.

.. list-table:: Layout in each slice
   :header-rows: 1

   * - data
     - slice word
     - position in the word
   * - activation (c, y, x)
     - ``4*act_base + (c*H + y)*width_blocks + (x >> 3)``
     - byte ``x & 7`` (bits [8b+7:8b])
   * - weight (o, c, ky, kx), with ``j = (o*Cin + c)*9 + ky*3 + kx``
     - ``4*weight_base + (j >> 3)``
     - byte ``j & 7``
   * - result (o, y, x)
     - ``4*out_base + (((o*H + y)*W + x) >> 1)``
     - bits [31:0] for even x, [63:32] for odd x

A shape is legal when width_blocks is 1 to 8, height is at least 1, in_channels is 1 to 8, out_channels is 1 to COLUMNS, and each region ends inside the slice's 2,048 words:

- ``4*act_base + Cin*H*width_blocks <= 2048``
- ``4*weight_base + ceil(Cout*Cin*9 / 8) <= 2048``
- ``4*out_base + Cout*H*W/2 <= 2048``

Regions may overlap. When the results region overlaps the activations region, the results of the run are unspecified. Every other overlap gives exact results, because the weights are read in full before the first result is written. A run writes only the results region.

Run timing
~~~~~~~~~~

The array sustains 8 MACs per column in every cycle from its first to its last MAC, so MAC cycles equal ``H * width_blocks * Cin * 9``. The weights are loaded first, and the first MAC falls in run cycle ``8 + Cout*(Cin + 2)``. The run ends 5 to 12 cycles after the last MAC, once every result is in its SRAM. For every legal shape the run cycles therefore lie between

``8 + Cout*(Cin + 2) + MAC cycles + 4`` and ``8 + Cout*(Cin + 2) + MAC cycles + 11``.

On an idle tile with its core copy loaded and transmit credits available, the first run cycle comes 9 cycles after the ACC's head flit was valid on ``mesh_rx_*``, and the ACC_DONE head is valid on ``mesh_tx_*`` 12 cycles after the last run cycle. The ACC_DONE head thus follows the ACC's head by its run cycles plus 20.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - READ and WRITE overlap
     - served in arrival order; the READ sees exactly the older WRITEs
   * - READ and WRITE on one bank of one slice, no overlap
     - both served, in any order, with no lost link cycle
   * - two WRITEs to one word
     - written in arrival order
   * - two READs
     - responses in arrival order
   * - ACC behind READs and WRITEs
     - waits until they have finished and their responses are queued
   * - READ or WRITE behind an ACC
     - waits until ACC_DONE is queued
   * - register write or COMMIT during a run
     - takes effect at the next run
   * - COMMIT while a push is in flight
     - the newest committed set is pushed after it
   * - ACC while update_pending is 1
     - the run uses either the previous or the new committed set, whole
   * - core reset in mid-traffic
     - requests in the tile are lost with the mesh; the first flit after the credits return is served
   * - fabric reset in mid-traffic
     - a run in progress completes; the register port accepts its first transfer once hreadyout rises at the end of the reset
   * - fabric reset during an ERROR (releases 1.1 and 1.2)
     - the ERROR ends with its second cycle, then hreadyout stays low until the reset ends
   * - a word write to IRQ_STATUS with bit 1 set, followed at once by a refused transfer (release 1.2)
     - the refusal's set and the write's clear fall on one clock edge, the set wins, and IRQ_STATUS.refused stays 1
   * - a narrow write to IRQ_STATUS with bit 1 set (release 1.2)
     - refused, sets IRQ_STATUS.refused and clears neither flag
   * - a run ends and a transfer is refused in the same cycle (release 1.2)
     - both flags are set, each is cleared by its own bit, and ``irq`` stays high while either flag is set with its enable bit
