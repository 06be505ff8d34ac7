kit-study-1
===========

The frozen layouts of runs slice-final-3 and tile-final-4 judged with the updated kit, before the freeze, to find what the ECO could not mend without the items that it may not change (outline, partition pins, macro places, power grid, clock entry). Commands: ``make kit-study`` (commit 70310c1 with the configuration fixes of the freeze commit), which runs ``make kit-update`` and writes the slice's views again from its layout extracted with the updated rules; sign-off's timing, power and drop groups at both levels with ``signoff/hma_slice-eco.toml`` and ``signoff/hma_tile-eco.toml`` pointed at the frozen layouts; and the project's flat timing, clock and drop checks with ``FLOW_HOME`` on the updated kit.

The first tile run errored in ``power`` and ``ir``, because the ECO configuration looked for the slice's ECO sign-off report, which did not exist yet. The configuration now takes that report's folder as a variable, and the two groups ran again on their own (``--only power,ir``, folder ``build/signoff/kit-study-tile-power``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen kit
     - updated kit
   * - slice wire capacitance (sign-off extraction)
     - 69.31 pF
     - 77.63 pF (x 1.120)
   * - slice setup at SS, hold at FF (sign-off)
     - +29.0 ps, +7.1 ps
     - +24.7 ps, +7.4 ps
   * - slice power, workload at TT
     - 59.25 mW
     - 59.50 mW
   * - slice drop (sign-off, slice pins as sources)
     - 0.41%
     - 0.43% (limit 1%)
   * - tile wire capacitance
     - 230.6 pF
     - 245.6 pF
   * - tile setup at SS, hold at FF (sign-off, slices by their views)
     - +15.2 ps, +10.1 ps
     - +5.3 ps, +10.1 ps
   * - tile power, slices at 59.3 mW
     - 397.3 mW
     - 397.9 mW
   * - flat register paths, setup at SS and hold at FF
     - +11.1 ps, +7.6 ps
     - -1.1 ps (2 ends), +8.3 ps
   * - flat mesh ports, setup at SS and hold at FF
     - +55.3 ps, +10.5 ps
     - +52.9 ps, +10.6 ps
   * - clk_core insertion at SS, flat
     - 606.8 ps
     - 615.7 ps (limit 650)
   * - clock skew across the tile at SS / TT / FF, flat
     - 59.3 / 40.7 / 41.8 ps
     - 62.7 / 42.4 / 41.8 ps
   * - drop at the slice pins, VDD / VSS (stand-in)
     - 1.70% / 1.69%
     - 1.70% / 1.68% (1.8% left at the freeze)
   * - drop at the slice pins plus the slice's own
     - 2.11% / 2.07%
     - 2.13% / 2.09% (limit 3%)
   * - banned instances, slice (SLVT minimum drive, four-input AOI and OAI)
     - 2,074
     - 2,021 and 53
   * - banned instances, tile's own cells
     - 6,486
     - 2,440 and 4,046

No SLVT sequential cell is used at either level.

The one miss is flat setup at SS on two ends, ``u_mesh_tx.tx_flit[72]`` and one more (-1.1 ps). The path runs from the transmit queue's read pointer through a chain of repair buffers and a weak ``AO32x1`` in SLVT, which drives the wire to the port register at the west edge with 127 ps of slew:

.. code-block:: text

   15.26  127.47   77.04 1088.07 v _40599_/Y (AO32x1_ASAP7_75t_SL)
    3.79   51.23  109.31 1197.38 v _40600_/Y (OA332x1_ASAP7_75t_L)
                          -1.14   slack (VIOLATED)

The ``AO32x1`` in SLVT is banned and will be replaced in any case, and sizing and buffering mend the path without moving a pin or a macro.

Verdict for the freeze
----------------------

Nothing that the ECO may not change needs to change. The grid keeps the drop under 2% at the tile and 1% at the slice with the updated kit's power, with the headroom that the freeze left. The trunk's insertion grows by 9 ps to 615.7 ps, 34 ps under its limit. Every timing miss is on a path that cell swaps and buffers can mend. The design is frozen as it stands.

Not run: the sign-off's drop analysis at the tile is open for the reason in the pending list (4.69% at the slice centres with the updated kit, as with the frozen one). The study ran sign-off's timing, power and drop groups only, with the frozen slice's views written again from the updated extraction.
