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

  // SRAMS
  logic [SRAMS-1:0]             sram_enable;
  logic [SRAMS-1:0]             sram_write;
  logic [SRAMS-1:0][7:0]        sram_address;
  logic [SRAMS-1:0][WORD_W-1:0] sram_write_data;
  logic [SRAMS-1:0][WORD_W-1:0] sram_read_data;

  // SRAM 4b+i holds lane i of bank b
  hma_sram_256x64 u_sram_0 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  hma_sram_256x64 u_sram_1 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  hma_sram_256x64 u_sram_2 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  hma_sram_256x64 u_sram_3 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[3]),
    .write_enable (sram_write[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3])
  );

  hma_sram_256x64 u_sram_4 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[4]),
    .write_enable (sram_write[4]),
    .address      (sram_address[4]),
    .write_data   (sram_write_data[4]),
    .read_data    (sram_read_data[4])
  );

  hma_sram_256x64 u_sram_5 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[5]),
    .write_enable (sram_write[5]),
    .address      (sram_address[5]),
    .write_data   (sram_write_data[5]),
    .read_data    (sram_read_data[5])
  );

  hma_sram_256x64 u_sram_6 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[6]),
    .write_enable (sram_write[6]),
    .address      (sram_address[6]),
    .write_data   (sram_write_data[6]),
    .read_data    (sram_read_data[6])
  );

  hma_sram_256x64 u_sram_7 (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable[7]),
    .write_enable (sram_write[7]),
    .address      (sram_address[7]),
    .write_data   (sram_write_data[7]),
    .read_data    (sram_read_data[7])
  );

  // BANK CONTROL
  logic [SRAMS-1:0]                 array_read_sram;
  logic [7:0]                       array_read_row;
  logic [SRAMS-1:0]                 array_write_valid;
  logic [SRAMS-1:0][7:0]            array_write_row;
  logic [SRAMS-1:0][WORD_W-1:0]     array_write_data;
  logic [SRAMS-1:0]                 array_write_grant;
  logic [PAYLOAD_W-1:0]             read_line;

  hma_bank_ctrl u_bank_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .xbar_wr_valid     (xbar_wr_valid),
    .xbar_wr_bank      (xbar_wr_bank),
    .xbar_wr_row       (xbar_wr_row),
    .xbar_wr_mask      (xbar_wr_mask),
    .xbar_wr_data      (xbar_wr_data),
    .xbar_rd_valid     (xbar_rd_valid),
    .xbar_rd_bank      (xbar_rd_bank),
    .xbar_rd_row       (xbar_rd_row),
    .xbar_rd_data      (xbar_rd_data),
    .array_read_sram   (array_read_sram),
    .array_read_row    (array_read_row),
    .array_write_valid (array_write_valid),
    .array_write_row   (array_write_row),
    .array_write_data  (array_write_data),
    .array_write_grant (array_write_grant),
    .read_line         (read_line),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .sram_read_data    (sram_read_data)
  );

  // RUN SEQUENCER
  logic                 packer_idle;
  logic                 slot_weight;
  logic [2:0]           slot_column;
  logic [3:0]           slot_chunk;
  logic [2:0]           slot_shift;
  logic                 slot_tap;
  logic                 slot_padding;
  logic [1:0]           slot_kx;
  logic [6:0]           slot_tap_index;
  logic                 slot_last;
  logic [1:0]           slot_lane;
  logic                 line_init;
  logic [LINE_W-1:0]    out_base;
  logic [LINE_W-1:0]    image_blocks;
  logic [3:0]           out_channels;
  logic [31:0]          accumulate_start;

  hma_conv_ctrl u_conv_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .acc_start        (acc_start),
    .acc_shape        (acc_shape),
    .packer_idle      (packer_idle),
    .acc_busy         (acc_busy),
    .acc_done         (acc_done),
    .read_sram        (array_read_sram),
    .read_row         (array_read_row),
    .slot_lane        (slot_lane),
    .slot_weight      (slot_weight),
    .slot_column      (slot_column),
    .slot_chunk       (slot_chunk),
    .slot_shift       (slot_shift),
    .slot_tap         (slot_tap),
    .slot_padding     (slot_padding),
    .slot_kx          (slot_kx),
    .slot_tap_index   (slot_tap_index),
    .slot_last        (slot_last),
    .line_init        (line_init),
    .out_base         (out_base),
    .image_blocks     (image_blocks),
    .out_channels     (out_channels),
    .accumulate_start (accumulate_start)
  );

  // OPERAND FEED
  logic [MACS*8-1:0]    activations;
  logic [71:0]          tap_select;
  logic                 accumulate_clear;
  logic                 accumulate_last;
  logic [WORD_W-1:0]    chunk_data;
  logic [COLUMNS-1:0]   chunk_column;
  logic [8:0]           chunk_index;

  hma_operand_feed u_operand_feed (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .slot_weight      (slot_weight),
    .slot_column      (slot_column),
    .slot_chunk       (slot_chunk),
    .slot_shift       (slot_shift),
    .slot_tap         (slot_tap),
    .slot_padding     (slot_padding),
    .slot_kx          (slot_kx),
    .slot_tap_index   (slot_tap_index),
    .slot_last        (slot_last),
    .slot_lane        (slot_lane),
    .read_line        (read_line),
    .activations      (activations),
    .tap_select       (tap_select),
    .multiply_valid   (acc_mac_active),
    .accumulate_clear (accumulate_clear),
    .accumulate_last  (accumulate_last),
    .chunk_data       (chunk_data),
    .chunk_column     (chunk_column),
    .chunk_index      (chunk_index)
  );

  // MAC COLUMNS
  logic [COLUMNS-1:0][LANES*WORD_W-1:0] result_lines;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    hma_mac_column u_mac_column (
      .clk              (clk_core),
      .test_mode        (test_mode),
      .activations      (activations),
      .tap_select       (tap_select),
      .accumulate_clear (accumulate_clear),
      .accumulate_start (accumulate_start),
      .accumulate_last  (accumulate_last),
      .chunk_data       (chunk_data),
      .chunk_column     (chunk_column[column]),
      .chunk_index      (chunk_index),
      .result_line      (result_lines[column])
    );
  end

  // OUTPUT PACKER
  hma_output_packer u_output_packer (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .line_init     (line_init),
    .out_base      (out_base),
    .image_blocks  (image_blocks),
    .out_channels  (out_channels),
    .block_done    (accumulate_last),
    .result_lines  (result_lines),
    .idle          (packer_idle),
    .write_valid   (array_write_valid),
    .write_row     (array_write_row),
    .write_data    (array_write_data),
    .write_grant   (array_write_grant)
  );

endmodule
