bench-3
=======

The function checks after run ``acc`` gained its last part, a COMMIT placed around each ACC's start (Faille-HMA test plan, Snapshot), on commit d8bfb5d. No design, constraint or layout input changed, so no layout was drawn again.

Commands and verdicts:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
   * - ``signoff run signoff/hma_tile.toml --only lock,design,bench,coverage,mutants -j 4``
     - PARTIAL (the five checks pass): bench 15 of 15 items, lines 1085 of 1085, branches 340 of 340, mutants 29 of 30 and 19 of 20
   * - ``signoff run signoff/hma_slice.toml --only lock,design,bench,coverage,mutants -j 4``
     - PARTIAL (the five checks pass): bench 14 of 14 items, lines 369 of 369, branches 91 of 91, mutants 29 of 30 and 19 of 20
   * - ``make eco2-bench``, ``make eco4-bench``, ``make eco5-bench``, each with the checks ``lock,design,bench,coverage``
     - PARTIAL (the four checks pass) on releases 1.1, 1.2 and 1.3: bench 16 of 16 items each
   * - ``make eco2-mutants``, ``make eco4-mutants``, ``make eco5-mutants``
     - 17 of 17, 23 of 23 and 10 of 10 caught
   * - ``make bench-snapshot-fault``
     - passes: run ``acc`` fails on the copy whose scheduler takes the core copy in every cycle but that of the ACC's start
   * - ``make eco5-run-acc ECO5_RUN_RTL=`` a copy of the 1.3 RTL with the same edit
     - BENCH FAIL, as on the tree's RTL

Sign-off excerpt of the tile::

    PASS  bench        15 of 15 items passed, 62 s
    PASS  coverage     4 of 4 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 721 s
            note: survivor 19 (all): rtl/hma_mac_column.sv:57: '!(weight[2*digit+1] && weight[2*digit])' stuck at 1, in the logic of u_slice_3.g_column[2].u_mac_column.digit_negative
            note: survivor 92 (control): rtl/hma_operand_feed.sv:47: u_slice_0.u_bank_ctrl.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_slice_3.u_operand_feed.tap_q
    figures: bench_spm_rx_flits_per_cycle=1 bench_spm_tx_flits_per_cycle=1 bench_spm_read_latency_cycles=11 bench_acc_macs_per_column_cycle=8

The survivors at both levels are those that the test plan lists under Surviving mutants. Run ``acc`` now takes 21 us of simulated time and 4.2 s on the simulator. The branch count of the tile reads 340, where run coverage-1 read 339.

The first failure of the fault copy, the same on the tree's RTL and on 1.3's::

    ERROR at 11357.955 ns: unexpected ERROR response: kind 3 opcode 15 tag 88 cause 6 flit ee2c...0603580f

Cause 6 is the shape. That ACC is the eleventh of the first pass, whose push reaches the core copy in the first cycle of the shape check. The run then waits for its ACC_DONE until the bench's wait limit ends it.

Where the pushes land
---------------------

A probe run of ``acc`` on a copy of the RTL that printed the cycle of each ACC's start and of each load of the core copy (not kept in the tree) put the load of the 64 ACCs' COMMITs from 21 core cycles before to 10 after the start, every cycle between at least once. Within a pass a step of one core cycle in the ACC's delay moves the start by 0 to 2 cycles against the load, since each trial begins at another phase of the core clock against the fabric clock, so one pass alone missed some cycles; the second pass, whose COMMITs start one fabric cycle later, fills them. An edit of the scheduler that moves its ACC start or the core copy's load by some cycles moves this window, which spans 32 cycles and is not checked by the run itself.
