slice-place-1
=============

The first slice floorplan and placement, at 6 columns, with the outline sized from the synthesized cell area at 63%.

Timing met at placement (worst slack +41.1 ps, WNS 0), but the floorplan check failed its utilization item::

    place: standard cells 6710.0 um2, rows 9008.3 um2, utilization 74.5%

The outline had been sized before the scan swap, which takes the cell area from 63% to 72.1%, and placement repair added the rest. The fix sizes the rows from the scan netlist's area with an allowance for placement growth (run slice-c8-2).
