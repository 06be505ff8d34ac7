tile-drop-1
===========

The first runs of the drop stand-in check (``make tile-drop-standin``, the check as committed in 72cb8c5) on the layout of run tile-final-2, with the cell power of sign-off runs tile-final-3 and slice-final-2. The check cuts each slice into 32 x 16 parts, one M5 pin strap of each net wide, charges each part the power of the slice's own sign-off run that lands in it, and lets the place-and-route tool's drop analysis solve the tile from the bump points. M8 and M9 take the sign-off's 0.4 ohm a square.

Two faults came out of it.

- The tile configuration charged each slice 90.5 mW, its sign-off power of 59.3 mW and its eight SRAMs' every-cycle power on top. The slice's sign-off power already holds the SRAMs at their every-cycle power (35.4 of its 59.3 mW), so each slice was charged 31.2 mW twice. Run so, the check read 3.3% on VDD and 3.9% on VSS at the slice pins. The charge is now 59.3 mW.
- VSS read higher than VDD everywhere. The grid is not the cause: both nets have the same straps (50 and 49 on M9, 53 and 52 on M8) and nearly the same via arrays. The bump map is. With 19 columns at 20 um steps and the net set by column parity, VDD took both edge columns. The hub along the west edge draws 38.6 of the tile's own 41.4 mW, and it had ten VDD bumps over it and no VSS bump within 27 um of its worst cell. Swapping the nets of the columns swapped the result. The bump map now has 20 columns, so each rail has one edge column (110 VDD and 100 VSS bumps).

.. list-table:: Drop at 59.3 mW a slice, layout of run tile-final-2 (% of 0.7 V)
   :header-rows: 1

   * - net
     - where
     - 19 bump columns
     - 20 bump columns
   * - VDD
     - tile cells
     - 0.99
     - 0.98
   * - VDD
     - slice pins
     - 1.78
     - 1.71
   * - VSS
     - tile cells
     - 1.59
     - 1.27
   * - VSS
     - slice pins
     - 2.12 (fails 2%)
     - 1.69

With 19 columns the check printed:

.. code-block:: text

   FAIL VSS slice pins: 2.121% (14.85 mV) at part_u_slice_5_30_1 (u_slice_5), limit 2.0%
   PASS VSS slice pins + slice: 2.504% (17.53 mV) with the slice's own 2.68 mV at clkbuf_0__14980_ (49.788, 62.100), limit 3.0%

The 20-column figures come from the same check with the new bump points on the same layout, before the layout was rebuilt. The result depends on the M8 and M9 resistance: with the 0.34 and 0.36 ohm a square of the earlier estimate, VSS read 1.88% at the slice pins with 19 columns. Each part's current enters at the middle of its strap piece, and the figures moved by less than 0.01 points between 16 and 32 rows of parts. Adding the slice's own worst drop to the worst pin drop is a bound, since the two lie in different places.
