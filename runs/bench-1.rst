bench-1
=======

``signoff run --only lock,design,bench`` at the tile on commit 3685ec5. Lock and design passed, and 10 of the 11 bench runs passed. The run ``+test=model`` failed at once because its scenarios had not yet been turned into a script::

    fail run/test=model: BENCH FAIL (1 errors), after: ERROR at 0.000 ns: tests/cases/model/script.hex holds no usable script
    figures: bench_spm_rx_flits_per_cycle=1 bench_spm_tx_flits_per_cycle=1 bench_spm_read_latency_cycles=10 bench_acc_macs_per_column_cycle=8

The four figures meet their goals.
