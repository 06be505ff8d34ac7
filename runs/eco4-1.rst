eco4-1
======

Release 1.2: the refused interrupt wired onto spares of the 1.2 base tile in metal and vias alone (``make eco4-tile``, recipe ``eco/v1.2/refused.tsv``), signed off with ``--record`` (``signoff/hma_tile-eco4.toml``, 6 jobs, beside the base tile's sign-off for its first half), and the project's checks (``make eco4-checks``). Layout from the flow at commit 4f882ae, on the base of run eco3-1, sign-off 1.6d.

The change
----------

The metal round took 15 spares of the register block's region, added, removed, resized and moved no cell (fill included), and routed 31 nets again with no router violation. ``make eco4-changes`` counts 33 of 62,602 nets rerouted, all of the register block's logic: the 14 new ``eco4_*`` nets, the two taken flops' scan outputs, the five tie nets that lost loads, the base's nets that the recipe reads (the set term ``eco2_net42789``, the fabric reset ``net7955`` and ``_12263_``, the word-write and address decodes, the IRQ_ENABLE write terms, ``ahb_hwdata[1]`` behind its buffer), and the ``irq`` register's old D net and ``ahb_hrdata[1]``'s old buffer input.

.. code-block:: text

   spare_regs_00_flop_0   flop   u_regs.irq_refused
   spare_regs_02_flop_1   flop   u_regs.irq_enable_refused
   spare_regs_00_inv_0    inv    refused
   spare_regs_00_inv_1    inv    write_data_1_n
   spare_regs_00_nand2_0  nand2  status_write_n
   spare_regs_00_oa21     oa21   refused_kept
   spare_regs_00_ao21     ao21   refused_next
   spare_regs_03_inv_0    inv    enable_refused
   spare_regs_00_nor2_0   nor2   enable_write
   spare_regs_01_nor2_0   nor2   enable_kept
   spare_regs_03_ao21     ao21   enable_refused_next
   spare_regs_03_nor2_0   nor2   refused_enabled
   spare_regs_02_ao21     ao21   irq_next
   spare_regs_01_ao21     ao21   read_enable
   spare_regs_05_ao21     ao21   read_bit_1

The first equivalence run of the 1.2 tile was undecided (exit 2, "no relation between the registers was found"), because the two taken flops keep their spare names. With each named in the netlist copy after the synthesized register that it holds, the proof passes; with the two names swapped it ends undecided again (``make eco4-equiv-fault``), so the names are not taken on trust. That fault shows as exit 2, not as a proved difference.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL hma_tile-eco4 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
     drop/VDD  4.7256 % (at most 2), 33.1 mV at u_slice_3
     drop/VSS  4.7144 % (at most 2), 33 mV at u_slice_0
     frozen    base_layers, ports, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
     setup/func/SS 0.00583 ns; hold/func/FF 0.001506 ns (the base's spare scan link)

As for run eco3-1, the only failing check is the drop analysis of every tile configuration, and its row ``hma_tile-eco4:ir`` was added to ``signoff/pending`` while this run was under way, after the run had read the list, so its verdict reads FAIL where the row makes it OPEN. Power is 401.13 mW, as on the base. ``ahb_hrdata[1]`` is the register block's worst output after the change, with +495 ps of setup at SS in the layout's own timing (1.2 ns budget). DRC took 4,992 s at 6 jobs. A first run of this configuration on the base of the first build (run eco3-1, First build) was stopped by the machine's memory guard and is not counted.

Project checks
--------------

``make eco4-checks`` passes in full: equivalence of the 1.2 tile with the 1.2 RTL (EQUIVALENT); scan flush of the 9 tile chains (99,159 flops) with the 1.2 netlist; four-state reset on the netlist and the 1.2 RTL (5 of 5 control outputs known); flat timing with setup +4.76 ps and hold +1.55 ps, core clock insertion 637.1 ps and fabric clock insertion 92.0 ps at SS; the tile's drop 1.250% and 1.623%; the stand-in 1.697% and 1.683% at the slice pins, 2.129% and 2.087% with the slice's own; no banned cell; ``make eco4-frozen`` (outline, slices, supply wiring, the 60 designed clock cells, the clock entry unchanged); ``make spare-clock`` on the 1.2 tile (110 spare flops, the two taken among them); the swapped-name fault above.

Function
--------

``make eco4-bench`` on the 1.2 configuration: 31 model tests pass, and the sign-off's lock, design, bench (16 of 16), coverage (100% lines and branches) and mutants (29 of 30, 19 of 20, the survivors of 1.1) checks pass. ``make eco4-mutants``: 23 of 23 mutants of the new logic caught, the unedited copy passing.

Hand-off
--------

``make handoff-eco4`` built the 1.2 set from these layouts: 18 files under ``build/handoff/eco4``, each listed in its ``MANIFEST``. The port-arc comparison was not run on it.
