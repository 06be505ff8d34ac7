tile-slack-1
============

The first sign-off slack check of the routed tile (``signoff run signoff/hma_tile.toml --only slack``), on the tile built at commit 3141e76 with the slice of run slice-final-1. The flow's own timing of the same database read setup +42.3 ps at SS and hold +0.1 ps at FF, every corner met. Sign-off found eight ends short:

.. code-block:: text

   fail setup/func/SS: -0.003167 ns (at least 0), u_xbar.xbar_wr_data[753]$_DFF_P_/QN to u_slice_1/xbar_wr_data[241]; 4 of 27285 endpoints miss, by 0.00892 ns in all
   fail hold/func/FF: -0.008248 ns (at least 0), u_slice_2/xbar_rd_data[37] to u_xbar.row_data[1][37]$_DFF_P_/D; 4 of 27281 endpoints miss, by 0.01064 ns in all
   fail hold/shift/FF: -0.008248 ns (at least 0), u_slice_2/xbar_rd_data[37] to u_xbar.row_data[1][37]$_DFF_P_/D; 13 of 27281 endpoints miss, by 0.03573 ns in all

Cause
-----

We timed both paths in one session on the same database, once with the flow's parasitics and once with sign-off's:

.. list-table::
   :header-rows: 1

   * - path
     - flow's parasitics
     - sign-off's parasitics
   * - ``xbar_wr_data[753]`` to ``u_slice_1/xbar_wr_data[241]``, setup at SS
     - +55.3 ps (arrival 874.5 ps)
     - -3.1 ps (arrival 945.2 ps)
   * - ``u_slice_2/xbar_rd_data[37]`` to ``u_xbar.row_data[1][37]``, hold at FF
     - +20.2 ps
     - -8.3 ps

The net's total resistance and capacitance agree within 3% between the two, but not their shape. The flow's extraction splits the 2.3 kohm wire into 48 segments of at most 50 ohms, while sign-off's keeps its straight run on M6 as one resistor of 2,046 ohms, so the delay to the far pin comes out larger, and the last buffer before the slice pin gained 38 ps. Sign-off also gives each cut layer the platform's via resistance (17.2 ohms on V1 to V3 down to 6.3 on V8) before it extracts; setting the same values in the flow's own extraction left its parasitics unchanged.

Fix
---

The routed and final layouts are now extracted by OpenROAD from their DEF, with the same cut resistances (``flow/lib/extract.tcl``). On the slice of run slice-final-1 that extraction equals sign-off's for all 50,907 nets. The ECO stage times the route stage's parasitics from it, the slice's views are written from it, and the tile is built again from its floorplan on those views (run tile-final-1).
