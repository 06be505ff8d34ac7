mutants-2
=========

``signoff run signoff/hma_tile.toml --only mutants`` on the same draw as run bench-2, after the tests that answer its survivors (commit 48d057d).

.. list-table::
   :header-rows: 1

   * - draw
     - bench-2
     - mutants-2
   * - all modules (bar 26 of 30)
     - 26 of 30
     - 29 of 30
   * - control logic (bar 14 of 20)
     - 19 of 20
     - 19 of 20

The reset value of the response turn and a stuck bit of a WRITE's first line, as the overlap check sees it, are now caught by a turn check after each of 22 core resets. An extra SRAM read after the last multiply is caught by shapes that end their operands on each SRAM: it blocks the last result writes there and the run never ends. A Booth digit of -0 still survives and is equivalent, because the negative mark turns the zero row into all ones plus a 1 in the next row. A one-off comparison over all 65,536 weight and activation pairs showed no difference. That script is not in the tree. A lost reset of ``tap_q`` still survives, because the slot in front of it resets and empties it within six cycles. The slice's own draw was not run again, so its two survivors (the same ``tap_q`` reset, and an SRAM enabled but not written during reset) rest on the reasons written in the test plan.
