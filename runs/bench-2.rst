bench-2
=======

``signoff run --only lock,design,bench`` at both levels on commit 5deaeab, and ``--only mutants`` at both levels on the same RTL.

::

    PASS  bench        15 of 15 items passed, 45 s
    figures: bench_spm_rx_flits_per_cycle=1 bench_spm_tx_flits_per_cycle=1 bench_spm_read_latency_cycles=11 bench_acc_macs_per_column_cycle=8
    hma_slice: PASS  mutants      2 of 2 items passed, 241 s
    hma_tile:  PASS  mutants      2 of 2 items passed, 667 s

The read latency is 11 cycles since the row return register was added (run tile-place-2). Mutants at the slice left 2 survivors and at the tile 5 (4 in the general draw, 1 in the control draw), each within the bars. Each survivor gets a better test or a written reason in the test plan.
