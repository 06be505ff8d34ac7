// Faille-HMA: hybrid scratchpad and INT8 convolution tile of the mesh.
module hma_tile
  import hma_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,

  // MESH RECEIVE
  input  logic                  mesh_rx_valid,
  input  logic [FLIT_W-1:0]     mesh_rx_flit,
  output logic                  mesh_rx_credit,

  // MESH TRANSMIT
  output logic                  mesh_tx_valid,
  output logic [FLIT_W-1:0]     mesh_tx_flit,
  input  logic                  mesh_tx_credit,

  // REGISTER PORT
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  irq,

  // TEST
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
