coverage-1
==========

``signoff run --only design,bench,coverage,mutants -j 4`` at both levels on commit e420b44, after the bench gained the ACC behind a full transmit queue, an all-taps pass with inverted operands, and the wait states of another slave on the register port.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, overall
     - mutants, control logic
     - run time at -j 4
   * - tile
     - 1,085 of 1,085
     - 339 of 339
     - 29 of 30
     - 19 of 20
     - 13 min 21 s
   * - slice
     - 369 of 369
     - 91 of 91
     - 29 of 30
     - 19 of 20
     - 7 min 27 s

Two exclusions take out code that no input reaches, each with its reason in the sign-off configuration: the default item of the convolution control's phase case, and the second place of the scheduler's write buffer. The test plan (Coverage) lists the points that were missed before and what reached them. The second exclusion also marks a mismatch between the RTL and the interface's Throughput paragraph, which is still open.
