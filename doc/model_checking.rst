Faille-HMA protocol model checking
==================================

The ordering and credit rules of the mesh link are checked in two Murphi models before the scheduler RTL is written. The message model (``murphi/hma_messages.m``) fires one rule per message and covers the packets, the credit loops, framing, both resets and the register handshake. The scheduler model (``murphi/hma_scheduler.m``) fires one rule per core cycle and covers the receive queues, the two engines, the write buffer, the transmit queue and the ACC barrier. Both are checked by Rumur, which writes a C verifier that is compiled and run on 4 threads.

Each model takes its sizes and rule variants from constants at its top. A value of 1 for a rule variant is the rule set in force. A run either checks a configuration (it must pass) or sets one variant to 0 to show that the rule is needed (it must fail with the named error). ``make model`` runs them all into ``build/model`` and fails if any run gives another result, times out (300 s) or cannot run. It needs ``rumur`` (Debian package ``rumur``) and a C compiler. The verifier is built with ``cc -O2 -mcx16 -lpthread``.

Message model
-------------

The router sends request flits on credits and takes response flits into a buffer, whose entries it frees at any time and returns as credits. The tile sorts every flit as it arrives, serves the read-request queue with a read engine (READ, ACC and unknown opcodes in arrival order) and the write-request queue with a write engine that takes the write-data queue, and queues responses for the transmit port. The core copy of the registers, the fabric's committed and holding registers, the four-phase handshake between them (each direction through a synchronizer that samples at any time), software commits and its reads of STATUS.update_pending are all in the model. A core reset clears the tile and the router model together, and each leaves reset on its own. A fabric reset clears the fabric side alone.

The router picks every request kind and framing: READ, WRITE, ACC and unknown opcodes, sent as HEAD or SINGLE, WRITE data as BODY or TAIL, short packets, surplus and stray data flits, and READ or WRITE beyond the address space.

The model checks these properties in every state or step.

- No flit is sent without a credit. The credits held by the router, the flits in the tile and the credits the tile owes add up to the queue depth, and likewise on the transmit side with the router's buffer. No credit or flit reaches a side in reset.
- No receive queue, write-data queue or transmit queue overflows.
- Every READ_DATA word equals the last WRITE line that reached the tile before the READ, short packets included.
- A READ_DATA is a HEAD, then exactly one data flit per line with TAIL last. Every other response is a SINGLE.
- Every request gets exactly one response, with the right opcode and cause. A WRITE is answered only when its packet can no longer complete.
- Responses of one stream leave in arrival order. ACC_DONE leaves after every response to an older READ or WRITE and before every response to a younger one.
- An ACC runs on a loaded core copy, whose set is the one software had seen pushed or a later one. The holding register never changes while the core may be loading it.
- The only state without an enabled rule is the end of a run with every request answered, and from every state a state is reachable in which every request is answered.

Scheduler model
---------------

A rule firing is one core cycle. Its two inputs are the flit that the router sends in that cycle (idle, a data flit of the open WRITE, or a new head) and whether the router frees a response buffer entry. The tile captures the flit in the port register, sorts it into a queue in the next cycle and returns one credit per cycle. Heads are stamped with an arrival counter. The read engine takes the head of the read-request queue when no older unfinished WRITE overlaps it and the transmit queue has room for the head and a line. It queues the head in that cycle, as the RTL does, and issues line 0 in the next cycle and then one line per cycle while there is room for it. Line data reach their transmit entry 2 cycles after issue. The write engine takes the head of the write-request queue when no older unfinished READ overlaps it and no older ACC is pending, and takes one data flit per cycle. The write port writes one line per cycle whose bank the read leaves free, the oldest buffered line first and then the new line, which may pass a buffered line of the other bank. A new line that is not written waits in the write buffer of one line. The transmit port holds a READ_DATA head until its first line is in the queue.

The model checks data (read at issue against the arrival-order memory), response order at the router, overflow of every queue and of the write buffer, that a stamp comparison always agrees with arrival order, that a READ_DATA has no gap while the tile holds a credit, that no producer is passed twice by the other while it waits for the transmit port, and that every request is eventually answered.

Results
-------

All runs use one slice. The message model has 2 words of one word per line (so a READ or WRITE covers 1 or 2 lines), request queues of 2, a transmit queue of 3 and a router buffer of 2. The scheduler model has 3 words in 2 lines of 2 words (banks 0 and 1), receive queues of 2, a write buffer of 1, a transmit queue of 3, a router buffer of 2 and stamps of 3 bits that start at 6 so that they wrap within a run. Times are wall-clock for the verifier on 4 threads, on a machine shared with other jobs (load average 9 to 13), and generating and compiling the verifier adds about 10 s per run.

.. list-table:: Passing runs
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
   * - messages link
     - 3 requests, well-formed packets, range errors and unknown opcodes, accelerator mode loaded
     - 2,825,534
     - 53 s
   * - messages framing
     - 2 requests, every framing, one surplus or stray flit
     - 492,429
     - 6 s
   * - messages link_reset
     - 2 well-formed requests, one core reset
     - 2,822,529
     - 44 s
   * - messages registers
     - 2 ACC, two core resets, one fabric reset, two commits, start unloaded
     - 2,720,081
     - 30 s
   * - scheduler free
     - 3 requests of any kind, liveness
     - 290,853
     - 6 s
   * - scheduler free_safety
     - 4 requests of any kind, without liveness
     - 7,443,861
     - 54 s
   * - scheduler one_word_lines
     - 3 requests of any kind, 4 words of one word per line (WRITEs of up to 3 lines), without liveness
     - 2,192,741
     - 21 s
   * - scheduler bank_burst
     - ACC, WRITE of 3 lines, 3 one-line READs in one bank, 6 words of one word per line, queues of 8, transmit queue of 8
     - 751
     - under 1 s

The passing runs take 133 s for the message model and 81 s for the scheduler model. The failing runs below stop at their first error, within 20 s each, and ``make model`` takes about 8 minutes in all.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has no cycle timing, so latency, throughput and gaps are left to the scheduler model. It also leaves out word masks and sparse writes, length errors (range errors stand for both), illegal shapes (mode errors stand for both), DROPPED, IRQ and test mode. A request flit is decoded in the step that sends it, and a READ_DATA is queued whole. The fabric samples ack, core_loaded and core_in_reset in one step, and the synchronizers have no timing beyond the assumption on the fabric reset width below. A run with three requests and malformed packets passes too (32,515,227 states, 588 s), but it is too long for ``make model``.

The scheduler model leaves out resets, the register handshake (an ACC always runs), request errors, malformed packets and unknown opcodes. Its read pipeline is 2 cycles instead of 7, an ACC run takes 1 cycle (8 in bank_burst), credits come back in the next cycle, and the slice writes a line in the cycle the port sends it. Liveness is checked with 3 requests, because with 4 the liveness search alone takes over 3 minutes, so the 4-request run checks safety only.

Both models have one slice and a few requests per run.

Scenarios
~~~~~~~~~

The files ``tests/cases/model_*.txt`` hold one scenario each, as testbench commands in script order. ``SEND`` gives the idle cycles before the flit, its kind, and the opcode and fields of a head or the mask and lanes of a data flit (lanes not listed are zero). Requests carry class 0, dst = tile and src = requester. ``REPEAT name = first..last`` repeats the lines up to ``END``. ``EXPECT`` lines give the responses of one stream (read, write, acc) in their order, each data flit after its head, and comment lines give the checks that are not stream order.

Counterexamples and fixes
-------------------------

Each counterexample below has a run in ``make model`` that turns its rule off and must fail, and a scenario in ``tests/cases`` for the testbench.

.. list-table::
   :header-rows: 1

   * - run
     - error found
     - rule in force
     - scenario
   * - scheduler line_with_head
     - write buffer overflow
     - a READ's head takes a cycle of its own, so the read engine never issues lines of one bank in consecutive cycles
     - ``model_write_buffer_burst.txt``
   * - scheduler fixed_priority
     - READ_DATA passed by WRITE_ACKs again and again
     - the read engine and single-flit responses take turns at packet boundaries
     - ``model_tx_fairness.txt``
   * - scheduler overlap_running_only
     - READ returns the data of a younger WRITE
     - the overlap check covers every older request of the other stream, queued or running
     - ``model_overlap_older_read.txt``
   * - scheduler stamp_plain_compare
     - a younger WRITE seen as older than an ACC
     - stamps are compared modulo their range
     - ``model_stamp_wrap.txt``
   * - scheduler short_txq
     - gap inside a READ_DATA
     - the transmit queue is deeper than the read pipeline
     - ``model_tx_gap.txt``
   * - scheduler txq_one
     - no READ is ever answered
     - the transmit queue holds at least a head and a line
     - (sizing, no scenario)
   * - messages missed_core_reset
     - ACC waits forever for core_loaded
     - the fabric pushes again when it sees core_loaded = 0
     - ``model_missed_core_reset.txt``
   * - messages ack_cleared_by_reset
     - holding register changes while the core loads it, ACC on the older set
     - the core's ack follows its synchronized req during a core reset
     - ``model_core_reset_during_push.txt``
   * - messages holding_reset
     - holding register changes while the core loads it
     - the fabric reset leaves the holding register alone
     - ``model_fabric_reset_during_push.txt``
   * - messages short_fabric_reset
     - first push after a fabric reset meets a stale ack
     - fabric reset longer than the core's answer (assumption)
     - ``model_fabric_reset_during_push.txt``
   * - messages early_credit
     - credit returned to a router still in reset
     - first credits only after the peer has left reset
     - ``model_reset_credit_order.txt``
   * - messages data_queue
     - write-data queue overflow with one entry less
     - the write-data queue holds RX_CREDITS entries, markers included
     - ``model_data_queue_markers.txt``

Write buffer overflow
~~~~~~~~~~~~~~~~~~~~~

The first version of the model issued a READ's line 0 in its head cycle, so one-line READs of one bank took that bank in consecutive cycles. In the bank_burst sequence an ACC holds a three-line WRITE (banks 0, 1, 0) and three one-line READs of bank 0. When ACC_DONE is queued both engines start in the same cycle, the READs take bank 0 in three consecutive cycles, and the write engine's third line finds two lines already waiting. That model was fixed with a write buffer of two lines and a write engine that took no data flit in a cycle that started with two lines buffered.

The RTL gives a READ's head a slot of its own and issues line 0 in the next cycle, so its read engine never takes one bank in two cycles running, and the buffer's second place never loaded in the bench (coverage exclusion of run coverage-1). The model's read engine was brought to that timing and its write port to the RTL's order, in which a new line whose bank is free passes a buffered line of the other bank. With a buffer of one line and no stall, bank_burst, one_word_lines and the free runs pass. A buffered line that loses its bank was parked in the cycle before, so the next data line of its WRITE lies in the other bank and is written past it.

The run line_with_head issues line 0 in the head cycle again (``HEAD_OWN_CYCLE`` = 0) on the bank_burst sequence, and the one-line buffer overflows within a second (151 to 307 states, as the threads' search order varies). The head's own cycle is therefore the rule that one line relies on. The RTL's write buffer was cut to one line after these runs (Faille-HMA design review, O2).

Transmit arbitration
~~~~~~~~~~~~~~~~~~~~

The rules say nothing about who gets the transmit queue when a READ_DATA and a single-flit response (WRITE_ACK, ERROR, ACC_DONE) both want it. With a fixed priority among producers that have room, the read engine, which needs room for two entries, is passed by every WRITE_ACK that finds one free entry. The trace has 4 requests (WRITE, READ of 2 lines, READ, WRITE) with the router holding its credits, and the second READ is passed by both WRITE_ACKs. With a stream of WRITEs the READ starves. The opposite priority starves the WRITE_ACKs behind a stream of READs.

The two producers take turns at packet boundaries. The one whose turn it is keeps it until it has room, and the other waits meanwhile. A single-flit response never enters between a READ_DATA head and its data flits. Turns cost no cycle when both have room.

Overlap check scope
~~~~~~~~~~~~~~~~~~~

"A READ and a WRITE whose ranges overlap never run together" is not enough if only the running request of the other stream is compared. In the trace, READ 1..2, READ 1..2 and WRITE 2 arrive. The second READ waits in the read-request queue for transmit room, the WRITE compares itself with the running first READ only, starts, and the second READ then returns the WRITE's data. The check must compare the head of each queue with every older entry of the other stream: its queue, its engine and, for WRITEs, lines still in the write buffer.

Stamp wrap
~~~~~~~~~~

With stamps compared as plain numbers, a stamp counter that wraps makes the younger request look older. The trace is ACC (stamp 6), ACC (stamp 7), WRITE (stamp 0): the WRITE appears older than the second ACC and may start before it. Stamps must be compared modulo their range, with a the older of a and b when ``(b - a) mod 2^n`` lies between 1 and ``2^(n-1) - 1``. That holds while no two live stamps are ``2^(n-1)`` or more apart. A request waits only for older requests, the transmit port (at most one turn) or its own data flits, and requests behind it hold receive credits, so live stamps stay within about RX_CREDITS + 4 of each other. The fix is 6-bit stamps, with an RTL assertion on the distance.

Transmit queue depth
~~~~~~~~~~~~~~~~~~~~

With the read pipeline at 2 cycles and a transmit queue of 2, a READ of 2 lines sends its head and first line and then waits a cycle with a credit in hand for the second line. A queue of 3 passes, and a queue of 1 never answers a READ. The RTL queue must hold more entries than the cycles from line issue to data in the queue, plus the credit round trip for full rate, as the specification (Queue sizes) states.

Missed core reset
~~~~~~~~~~~~~~~~~

The fabric side pushes the committed set again when it sees the core reset end. A core reset of the minimum 4 cycles at the pin is 3 to 5 cycles at the synchronizer output, as short as 2.1 ns, less than one fabric cycle (2.5 ns). The fabric's synchronizer can miss it. In the trace the fabric samples the core's status only after the reset, sees nothing to push, and the ACC that follows waits for core_loaded forever. The rule stays, and one is added: when no push is pending or in flight and the fabric's synchronized core_loaded is 0, it marks the committed set for a push.

Core reset during a push
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset that clears the core's ack and req synchronizer breaks the four-phase handshake. In the trace, a push has been acknowledged and the fabric is about to drop req when the core reset comes. After the reset the core samples the old req, loads the holding register again and raises ack. The fabric meanwhile has seen ack low during the reset, counts the push as done and starts the next push, changing the holding register while the core is loading it. Carried further, the fabric takes that stale ack as the answer to the new push, software reads update_pending = 0, and an ACC runs on the older set.

The core's ack follows its synchronized req while the core is in reset, and keep the req synchronizer running through it. A push in flight then ends without a load, and the fabric pushes again because core_loaded is 0. No load can start after a core reset without a new req.

Fabric reset during a push
~~~~~~~~~~~~~~~~~~~~~~~~~~

If the fabric reset clears the holding register, a core that has just seen req can load it while it changes. The holding register therefore has no reset and changes only when a push starts. A second trace shows that the first push after a fabric reset must not meet an ack left from the push before it. That holds because a fabric reset of at least 4 fabric cycles (10 ns) outlasts the core's answer to a falling req (3 core cycles). The model takes it as an assumption.

First credits after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver that returns its first credits as soon as it leaves reset can hand them to a router still in reset, and the credits are lost. The delay of 8 cycles after release must exceed the release skew between the two ends, as the interface document (Link flow control) states.

Write-data queue depth
~~~~~~~~~~~~~~~~~~~~~~

A WRITE that a HEAD or SINGLE ends early needs a marker in the write-data queue without a data flit of its own. That head holds a receive credit, and at most one WRITE whose head has left its queue (the running one) has a marker, so data flits and markers never exceed RX_CREDITS. The queue needs no extra entry. With one entry less the model overflows within 7 steps.

Decisions for the specification
-------------------------------

Writing the models took these decisions, which the specification must state.

- The receive path never stalls. Every flit is sorted into a queue in the cycle after it arrives, and an unknown opcode goes into the read-request queue, so its ERROR leaves in read order. Credits of flits dropped during an ACC run are held until the run ends.
- Stamps have 6 bits and are compared modulo 64, with the distance rule above.
- A queue head is compared with every older request of the other stream, whether queued, running, or with lines in the write buffer. A READ is finished when its last line is issued, a WRITE when its last line has left the write buffer.
- Start conditions are taken from the registered state of the cycle, so a WRITE that waits for a READ starts in the cycle after the READ's last line.
- A READ's head takes a cycle of its own, and its line 0 issues in the next cycle. The write buffer holds one line, the write engine takes a data flit in every cycle it has one, and a new line whose bank is free is written past a buffered line of the other bank.
- The read engine and single-flit responses take turns for the transmit queue at packet boundaries, and a READ_DATA starts when there is room for its head and first line.
- An ACC's mode and shape are checked when it starts, after the barrier and once the core copy is loaded, not at decode. Its ERROR is therefore ordered like ACC_DONE.
- An ACC that arrives while a WRITE still takes data flits ends that WRITE (short packet) and waits for it. An ACC starts only when every line of older READs has reached the transmit queue and every line of older WRITEs has left the write buffer, and it ends when ACC_DONE is queued.
- An ERROR for a WRITE, short packet included, takes the WRITE's place in the write stream. The request checks come before the framing check, so a SINGLE WRITE beyond the address space gets ERROR range.
- The write-data queue holds RX_CREDITS entries, markers included.
- The holding register has no reset and is written only when a push starts. The core's ack follows its synchronized req during a core reset. The fabric pushes when it sees core_loaded = 0 with nothing pending.
- STATUS.update_pending can read 0 while core_loaded is 0 after a core reset. Software that needs the new set polls both, and an ACC waits for core_loaded anyway.
- The words of WRITEs in progress at a core reset are unspecified, and lines already written stay.
