tile-place-1
============

The first tile floorplan and placement, on the tile RTL of commit 5767068 and the slice's 6-column views. Global route showed no overflow anywhere, the vertical channel included (design review B2), with the tightest gcell at 118% in the hub. Placed timing at SS missed the target of -36 ps:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_xbar.stage_select[5][1]`` to ``ret_data[244]``
     - -107
     - one select flop drives 256 AND gates of the return mux through 8 buffer levels
   * - synchronized core reset to the slices' ``rst_core_n``
     - -64
     - one flop drives six slices across the tile
   * - ``rst_core_n`` pin to the slices
     - -72
     - synthesis merged the reset synchronizer's test bypass into a gate that case analysis does not cut
   * - ``u_mesh_rx.port_flit[286]`` to ``u_regs_core.dropped_gray[13]``
     - -29
     - 18 levels, framing logic then a 16-bit increment
   * - ``u_scheduler.acc_shape[24]`` to ``u_slice_0``
     - -15
     - one flop drives six slices
   * - ``scan_out[k]``
     - -63
     - the 300 ps scan budget leaves too little for the wire from the channel to the south edge

Fixes, in commit 3685ec5 and the next: registered lane enables in four copies per lane, a reset, start and shape copy per slice, the drop flag registered before the count, the test bypass removed from the reset synchronizer (a synchronous reset acts only through the functional input, which shift does not use), and a 100 ps scan budget. Latency stayed at 10 cycles.
