sram-view
=========

``make sram-power`` runs ``scripts/sram_power.py`` on the platform's Liberty view of ``fakeram_256x64`` at 714 ps. It reads the clock tables at the 60 ps clock slew limit and prints every power table of the view:

.. code-block:: text

   table clk rise_power: input_transition_time 9 to 227 ps, 1.345 pJ, read 1.345 pJ at 60 ps
   table clk fall_power: input_transition_time 9 to 227 ps, 1.345 pJ, read 1.345 pJ at 60 ps
   table we_in rise_power: input_transition_time 9 to 227 ps, 0.013 pJ, per transition of the pin, outside the figure
   ...
   load: no power table of the view is indexed by output load
   leakage: cell_leakage_power 128.9 uW, scalar
   view: 2.690 pJ per access cycle, leakage 0.129 mW, 3.896 mW at every-cycle access (estimate, typical-only view)
   set by: clk rise_power and fall_power, 3.768 mW of 3.896 mW (97%) at 60 ps; across the index the clock energy goes from 2.690 to 2.690 pJ per cycle (+0.000 mW)
   FAIL every SRAM: 3.896 mW every cycle from the view, limit 3.0 mW

The view charges 1.345 pJ on each clock edge, rising and falling, so an access every cycle costs 2.69 pJ, which is 3.77 mW at 1.4 GHz. The scalar leakage of 128.9 uW brings it to 3.90 mW. The clock tables carry no ``when`` condition, so an edge costs the same with ``ce_in`` low. The wrapper already clocks an SRAM only in cycles that access it. The miss is listed in ``signoff/pending``.

Slew and load
-------------

Both clock tables are indexed by ``input_transition_time`` at 9 and 227 ps and hold 1.345 pJ at both points, so the slew at the clock pin does not enter the figure. The SRAM clock pins of the final slice see the following slews in the sign-off timing of run slice-final-2.

.. list-table:: Worst slew at the SRAM clock pins, rise (fall)
   :header-rows: 1

   * - corner
     - u_sram_0 to u_sram_7
   * - TT
     - 30.8 to 35.2 ps (26.2 to 32.0 ps)
   * - SS
     - 45.1 to 49.9 ps (35.1 to 39.8 ps)
   * - FF
     - 23.3 to 29.2 ps (21.1 to 28.0 ps)

We ran a single-threaded timing session of the place-and-route tool on ``build/hma_slice/final.odb`` with the TT view and the TT parasitics of run slice-final-2. With the clock pin of ``u_sram_0`` toggled every cycle and its slew assigned, the instance's internal power stayed at 3.7675 mW at 9, 30, 60, 120, 227 and 300 ps. A sharper clock edge therefore saves nothing anywhere below the 60 ps limit.

The same session gives the other pins at TT. The inputs see 40 to 80 ps on ``ce_in``, 20 to 154 ps on ``we_in``, 20 to 157 ps on ``addr_in`` and 19 to 245 ps on ``wd_in``. Their tables hold 0.013 pJ per transition at every slew. The power analysis charges only the ``ce_in`` and ``we_in`` tables, since those of ``addr_in`` and ``wd_in`` stand in bus groups. At access every cycle ``ce_in`` stays high, so these pins add nothing to the figure.

``rd_out`` has no internal power table, and no table of the view is indexed by output load. The read data nets carry 3.9 to 39.6 fF a bit, 494 to 1,859 fF an SRAM, and the east four SRAMs carry the larger loads. Their switching power is booked to the SRAM outside the view's figure. It came to 4 to 17 uW an SRAM at the workload, and would be at most 0.17 to 0.64 mW if every bit changed every cycle.

Workload
--------

The sign-off power run of slice-final-2 (TT, the workload's activity) agrees with the view. Each SRAM's internal power equals its clock edges at 1.345 pJ plus the ``ce_in`` and ``we_in`` transitions at 0.013 pJ, to 0.1 nW.

.. list-table:: Sign-off power of each SRAM, scaled to every-cycle access
   :header-rows: 1

   * - SRAM
     - clock duty
     - workload power (mW)
     - every cycle (mW)
   * - u_sram_0
     - 0.101
     - 0.521
     - 4.00
   * - u_sram_1
     - 0.101
     - 0.517
     - 3.98
   * - u_sram_2
     - 0.104
     - 0.532
     - 3.99
   * - u_sram_3
     - 0.104
     - 0.529
     - 3.99
   * - u_sram_4
     - 0.103
     - 0.534
     - 4.06
   * - u_sram_5
     - 0.103
     - 0.537
     - 4.11
   * - u_sram_6
     - 0.100
     - 0.522
     - 4.08
   * - u_sram_7
     - 0.100
     - 0.523
     - 4.08

The duty is the transition rate at each SRAM's clock pin over that of ``clk_core``. The scaled figure divides all but the leakage by it, so it also scales the control pins and the read data switching, which do not grow in step with the accesses. It is given for comparison and is not wired into ``make sram-power``.

Checks
------

``make sram-power-fault`` passes the view at 5 mW and fails it at 2 mW. A copy of the view whose clock energy rises from 1 pJ an edge at 9 ps to 3 pJ at 227 ps passes 3 mW when read at 9 ps (2.930 mW) and fails it at 60 ps (4.241 mW), which shows that the slew is read. A copy with one clock value for two slews and a missing view both fail.

The view is typical only, so no figure here covers SS or FF. The energy per access is the view's, not a characterized SRAM's.
