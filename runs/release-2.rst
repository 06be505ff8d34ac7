release-2
=========

``make signoff`` at commit 1c495e4, from a clean checkout (a fresh clone with an empty ``build/``), on one machine with 15 cores and 47 GB, started at 23:24. It was to rebuild both levels to GDS, the frozen design, the kit-update ECO and release 1.1, run the sign-off command in full on the five configurations and the project's checks on the three designs, and build the hand-off of all three. It was stopped at 02:06, after 2 hours 42 minutes, with the frozen tile's verdict and none for the kit-updated or the 1.1 tile.

What it reached
---------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - both levels to GDS, the slice's views, the updated kit
     - 23:49
     - built
   * - kit-update ECO of both levels
     - 00:12
     - built
   * - ``hma_slice`` sign-off, 6 jobs
     - 00:26
     - SIGNOFF PASS, 29 passed
   * - ``hma_slice-eco`` sign-off, 8 jobs
     - 00:36
     - SIGNOFF PASS, 30 passed
   * - release 1.1 patch round and repair rounds, GDS
     - 00:45
     - built, 19 cells added, the repair rounds with nothing to repair
   * - ``hma_tile`` sign-off, 6 jobs, holding the tile lock from 00:26
     - 01:50
     - SIGNOFF OPEN, 29 passed, only ``ir`` open on its 'tool:' row (4.69% on VDD, 4.68% on VSS); ``drc`` took 5,027 s
   * - ``hma_tile-eco`` sign-off, 8 jobs, holding the lock from 01:50
     - stopped
     - ``grid``, ``rtl`` and ``macros`` had passed; no DRC window had ended
   * - ``hma_tile-eco2`` sign-off, the three sets of project checks, ``make handoff``
     - not started
     - waiting on the tile lock

.. code-block:: text

   SIGNOFF PASS hma_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hma_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN hma_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every DEF that it built (the frozen slice and tile, the kit-updated slice and tile, and the 1.1 tile), the 1.1 patch and the netlist of the patched RTL are identical to those of the builds behind runs eco2-1 and the partial sign-off ``eco2-dev``, so the 1.1 figures of run eco2-1 hold for this commit's layouts.

Cause
-----

The tile's DRC checks 344 windows, and each took about 1.5 minutes here with six running at once (123 windows in the first 48 minutes of the frozen tile's run, the rest faster once its other checks had ended), so the frozen tile's sign-off took 84 minutes at 6 jobs. The three tile sign-off runs and the three sets of tile checks take turns on the lock, which leaves most of the 15 cores idle while they run: at that pace the whole target would have taken well over five hours. The DRC of run eco2-1 (8 jobs) took 81 minutes for the same windows.

Fix
---

From the next commit the three tile sign-off runs take 12 jobs each (``SIGNOFF_TILE_JOBS``), since they never run side by side. A release run of 1.1 is still to be made, and it should be started early in a session: at 1.5 minutes a window, the three tile DRC runs alone need about 1 hour 50 minutes of the 15 cores.
