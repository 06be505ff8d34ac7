Faille-HMA integration notes
============================

These notes are for the chip integration of the sixteen Faille-HMA tiles in the 8x8 mesh. What is seen at the ports is in the interface document (Faille-HMA interface).

Rules for the mesh
------------------

- Requests and responses travel in separately buffered and credited channels between routers. The class bit of the flit header (bit 285 of the flit) tells them apart. With one shared channel two tiles in a row can deadlock: each fills its transmit queue with responses, stops taking requests, and the requests that fill the shared buffers block the responses that would drain them.
- A core reset resets the core domain of the whole processor, the mesh and the core logic of every tile together. Resetting one tile's core logic while the mesh runs is not supported, because the mesh would keep half-sent packets and reserved paths.
- Each receiver returns its queue depth as credits a fixed number of cycles after its own reset ends, and both credit counters start at zero. The tile waits 8 cycles and returns 8 credits. The router must do the same with its own depth, starting at least 3 cycles after its reset ends, which covers the release skew between the two reset synchronizers.
- While ``test_mode`` is 1 the tile holds ``mesh_tx_valid`` and ``mesh_rx_credit`` at 0. Apply the core reset again after test mode, because the link's credit counts are lost.
- A reset pulse lasts at least 4 cycles of its own clock, with that clock running.

Register port
-------------

- The AHB-Lite port is a point-to-point slave. The bridge must return ``ahb_hreadyout`` on ``ahb_hready``, because ``ahb_hreadyout`` is 0 while the register block is in reset and the address phase must wait with it.
- ``ahb_hreadyout`` is 0 during a fabric reset. An AHB-Lite slave usually drives it high in reset. Here it is held low, so that a bridge that leaves reset first cannot complete a write that the register block would lose.
- ``irq`` is a level in the fabric domain.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, middle 200 um
     - mesh link, in the router's pin order below
   * - south
     - ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north-east corner
     - ``clk_core``, ``rst_core_n``

The mesh pins run from north to south in this order, so each bit's receive and transmit registers stand side by side in one column and the router's abutting pins line up with them:

``mesh_rx_flit[287]``, ``mesh_tx_flit[287]``, ``mesh_rx_flit[286]``, ``mesh_tx_flit[286]``, and so on down to ``mesh_rx_flit[144]``, ``mesh_tx_flit[144]``, then ``mesh_rx_valid``, ``mesh_rx_credit``, ``mesh_tx_valid``, ``mesh_tx_credit``, then ``mesh_rx_flit[143]``, ``mesh_tx_flit[143]`` and so on down to ``mesh_rx_flit[0]``, ``mesh_tx_flit[0]``.

The pin positions are written by the tile's pin script, which the router's block uses mirrored.

Power
-----

The tile is fed from the chip's bumps over it, one rail every 40 um, with each bump's feed points under its pad on M9. The bump positions used by the drop analysis are listed in the tile's sign-off configuration.
