// One scratchpad and convolution slice: eight SRAMs, bank control and the MAC array.
module hma_slice
  import hma_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,     // already synchronized
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,

  // CROSSBAR WRITE
  input  logic                        xbar_wr_valid,
  input  logic                        xbar_wr_bank,
  input  logic [7:0]                  xbar_wr_row,
  input  logic [LANES-1:0]            xbar_wr_mask,
  input  logic [PAYLOAD_W-1:0]        xbar_wr_data,

  // CROSSBAR READ
  input  logic                        xbar_rd_valid,
  input  logic                        xbar_rd_bank,
  input  logic [7:0]                  xbar_rd_row,
  output logic [PAYLOAD_W-1:0]        xbar_rd_data,

  // ACCELERATOR
  input  logic                        acc_start,
  input  logic [$bits(shape_t)-1:0]   acc_shape,
  output logic                        acc_done,
  output logic                        acc_busy,
  output logic                        acc_mac_active
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
