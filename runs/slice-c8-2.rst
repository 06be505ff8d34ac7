slice-c8-2
==========

The slice at 8 columns through placement, clock tree, routing, views and GDS, then sign-off's slack, clocks and electrical checks on the routed database.

The outline is sized from the scan netlist (8,393.4 um²) with a 4% allowance for placement growth: 8,729.1 / 0.63 / 173.772 um gives 79.74 um of rows, so the core is 173.772 x 123.930 um and the die 175.932 x 128.250 um. Run slice-c8-1 had a 5% allowance and placed at 62.1%; this run placed at 62.7%.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS (ps)
     - hold SS / FF (ps)
     - SLVT
   * - synthesized
     - 41,895
     -
     - +7 (estimate)
     -
     - 0%
   * - placed
     - 44,708
     - 62.7%
     - +45.2
     - met, ideal clocks
     - 6.9%
   * - clock tree
     - 46,984
     - 64.5%
     - +27.8
     - +9.4 / +6.5
     - 8.1%
   * - global route
     - 46,994
     - 64.5%
     - +20.8
     - +5.4 / +5.2
     - 8.1%
   * - routed, extracted
     - 46,994
     - 64.5%
     - +24.1
     - +4.5 / +5.5
     - 8.1%

Stitched by location alone, the chains gave 1,563 scan inputs that missed hold at FF, and hold repair wanted over 8,000 buffers. Reordering each chain by clock leaf cut that to 135. Moving the SRAM clock gates one tree level up cut SRAM inputs that missed hold from 518 to 80. Hold repair then added 1,615 buffers. Global route had no overflow (tightest gcell 117%, design review B1) and detailed route ended with no violation.

Sign-off on the routed slice (``--only slack,electrical,clocks``): slack 36 of 36 items, clocks 10 of 10, electrical 13 of 13.

::

    func SS setup +28.0 ps  hold +6.4 ps
    func FF setup +210.1 ps hold +5.1 ps
    latency 253 ps (SS), skew 37.6 ps, port skew 20.3 ps, clock slew 50.6 ps at TT

The FF hold margin of 5.1 ps is about what flat timing loses inside a block, so the flat script must watch it. The platform has no SRAM layout, so the SRAMs are empty black-box cells in the GDS; DRC and LVS were not run.
