slice-eco-2
===========

The ECO'd slice's full sign-off again, on the layout of run slice-eco-1, with ``--record`` so that ``runs/signoff.csv`` holds the ECO configuration's figures (``signoff run signoff/hma_slice-eco.toml -j 5 --record``, commit 1e17fe4). Every figure is that of run slice-eco-1.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 286 s
   PASS  slack        36 of 36 items passed, 708 s
   PASS  ir           2 of 2 items passed, 2069 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hma_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO'd slice signs off with the updated kit: setup +11.2 ps at SS, hold +10.8 ps at FF, 0.43% of drop, 59.68 mW, no banned instance.
