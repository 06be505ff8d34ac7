tile-place-3
============

The tile placed on commit 5846193 (hub registers copied per slice row, row return registers) against the routed 8-column slice. The outline is 394.956 x 421.200 um. The tile's own logic synthesized to 34,829 cells (12,632 registers), so the tile holds 34,829 + 6 x 41,903 = 286,247 synthesized cells.

With the placement script as it was, one repair round left the row buses a few tens of ps short::

    worst slack max -42.7
    tns max -323.5
    u_slice_1/xbar_wr_data[251] (hma_slice)  439.58  482.29  -42.71 (VIOLATED)

The worst path ran from an SDFHx1 row register through an inverter and eleven BUFx2 and BUFx3 repeaters to the north-east slice. The drivers were too weak for the wire across the hub and over the west slice. A second repair round with 20 ps of margin for routing sizes them up, and was tried on the saved placement first (worst slack +34.4 ps). The full run with it in the script gave::

    worst slack max 28.3
    wns max 0.0
    tns max 0.0
    place: hub utilization 66.1% (8175.5 um2 of cells in 12369.4 um2 of rows)
    place: standard cells 8912.1 um2, rows 27923.9 um2, utilization 31.9%, SLVT 5196 of 50464 instances (10.3%)

Hold at placement reads -9.6 ps with ideal clocks. It is not judged before the clock tree, which the tile does not have yet. The floorplan check passes 6 of 6 items (pins in the router's order, west column mirrored, channels of 11.958 to 11.976 um, 9 chains), and sign-off's early run passes lock, taps, sdc, constrained and exceptions. 141 logic cells stand in the channels, mostly repair buffers of the row buses.
