trial-synthesis
===============

First synthesis of both levels at full size, at 714 ps on the SS libraries, with the slice at the planned 6 columns. It sets ``COLUMNS``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - note
   * - slice, 6 columns
     - 31,491
     - 10,598
     - 8 SRAMs, 77 clock gates
   * - slice, 2 and 8 columns (RTL trial, other flags)
     - 15,181 and 44,418
     - 5,224 and 14,378
     -
   * - tile's own logic
     - 30,985
     - 10,115
     - slice as a black box

At 6 columns the tile comes to 6 x 31,491 + 30,985 = 219,931 cells, against the estimate of 290,000. The plan estimated 42,000 cells a slice at 6 columns, and the MAC columns came out smaller. The slice grows by about 5,200 cells a column, so 7 columns give about 251,000 and 8 about 283,000. We set ``COLUMNS`` = 8, the nearest to 290,000 within its range. Synthesis of the slice at 8 columns then gave 41,895 cells (run slice-c8-2), so the tile holds 6 x 41,895 + 30,985 = 282,355 synthesized cells, 2.6% under the estimate. No function was added or cut to reach it.

The slice's synthesis closes at 714 ps with about 85 ps of margin at 8 columns (a build at 614 ps missed by 15 ps). The worst path is the accumulate stage of a MAC column.
