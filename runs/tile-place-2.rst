tile-place-2
============

The tile placed again on commit a2b2ea7 plus the fixes of run tile-place-1, against the routed 8-column slice's views (175.932 x 128.250 um), so the outline grew to fit the taller slices. Placed timing at SS:

::

    worst slack max -112.4
    tns max -4957.0
    place: hub utilization 66.3% (7358.7 um2 of cells in 11098.9 um2 of rows)

The fixes of run tile-place-1 cleared their paths, and two others took their place:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_xbar.xbar_wr_data[251]`` to ``u_slice_5/xbar_wr_data[251]``
     - -112.4
     - one hub register per bit drives all six slices: 571 ps of wire and 10 buffers against the slice pins' 300 ps budget
   * - ``u_slice_5/xbar_rd_data[180]`` to ``u_xbar.ret_data[180]``
     - -72.7
     - the wire from the south-east slice to the one hub return register takes 500 ps
   * - ``u_regs_core.dropped_*``
     - -8.9
     - the 16-bit increment and Gray code after the registered drop flag

The fix follows the plan's intent that each row's buses run east at the row's height: the hub registers that drive the slices are copied per slice row, and a row return register at each row's height gathers its two slices before the hub return register. This adds one cycle to the read (latency 11 of 12) and one flit to the transmit queue.
