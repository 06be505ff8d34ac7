// Sizes, field positions and codes shared by the tile and its slices.
package hma_pkg;

  // SIZING
  parameter int COLUMNS = 8;                 // MAC columns per slice, 2 to 8
  parameter int SLICES = 6;
  parameter int SLICE_ROWS = 3;              // slices 2r and 2r+1 stand in row r
  parameter int LANES = 4;                   // 64-bit words per line
  parameter int SRAMS = 8;                   // per slice, two banks of four lanes
  parameter int ROWS = 256;
  parameter int MACS = 8;                    // MAC units per column

  // LINK
  parameter int FLIT_W = 288;
  parameter int PAYLOAD_W = 256;
  parameter int WORD_W = 64;
  parameter int RX_CREDITS = 8;              // receive queue depth, returned as credits
  parameter int CREDIT_DELAY = 8;            // cycles from reset release to the first credit

  // ADDRESSES (64-bit words)
  parameter int ADDR_W = 16;                 // address field of a request head
  parameter int TILE_WORDS = 12288;          // 96 KB
  parameter int SLICE_LINES = 512;
  parameter int LINE_W = 9;                  // slice-local line index
  parameter int LEN_W = 8;
  parameter int MAX_WORDS = 128;
  parameter int MAX_DATA_FLITS = 33;
  parameter int TAG_W = 8;

  // SLICE TIMING
  parameter int SLICE_READ_LATENCY = 5;      // xbar_rd_valid at the pin to xbar_rd_data at the pin

  // HEADER FIELD, bits of flit[287:256]
  parameter int HDR_KIND_LSB = 30;           // 2 bits
  parameter int HDR_CLASS_BIT = 29;
  parameter int HDR_DST_X_LSB = 26;          // 3 bits each
  parameter int HDR_DST_Y_LSB = 23;
  parameter int HDR_SRC_X_LSB = 20;
  parameter int HDR_SRC_Y_LSB = 17;
  parameter int HDR_MASK_LSB = 13;           // 4 bits, data flits only

  typedef enum logic [1:0] {
    KIND_HEAD   = 2'd0,
    KIND_BODY   = 2'd1,
    KIND_TAIL   = 2'd2,
    KIND_SINGLE = 2'd3
  } flit_kind_e;

  parameter logic CLASS_REQUEST = 1'b0;
  parameter logic CLASS_RESPONSE = 1'b1;

  // HEAD PAYLOAD, bits of flit[255:0]
  parameter int PL_OPCODE_LSB = 0;           // 4 bits
  parameter int PL_TAG_LSB = 8;              // 8 bits
  parameter int PL_STATUS_LSB = 16;          // 8 bits, ACC_DONE status or ERROR failing opcode
  parameter int PL_CAUSE_LSB = 24;           // 8 bits, ERROR cause
  parameter int PL_ADDR_LSB = 32;            // 16 bits, word address
  parameter int PL_LEN_LSB = 64;             // 8 bits, length in words
  parameter int PL_RUN_CYCLES_LSB = 96;      // 32 bits, ACC_DONE
  parameter int PL_MAC_CYCLES_LSB = 128;     // 32 bits, ACC_DONE

  typedef enum logic [3:0] {
    OP_READ      = 4'h1,
    OP_WRITE     = 4'h2,
    OP_ACC       = 4'h3,
    OP_READ_DATA = 4'h8,
    OP_WRITE_ACK = 4'h9,
    OP_ACC_DONE  = 4'hA,
    OP_ERROR     = 4'hF
  } opcode_e;

  typedef enum logic [7:0] {
    CAUSE_RANGE    = 8'd1,
    CAUSE_LENGTH   = 8'd2,
    CAUSE_OPCODE   = 8'd3,
    CAUSE_MODE     = 8'd4,
    CAUSE_SHORT    = 8'd5,
    CAUSE_SHAPE    = 8'd6
  } cause_e;

  // CONVOLUTION SHAPE, as committed through the register port
  typedef struct packed {
    logic [3:0]        width_blocks;         // width / 8, 1 to 8
    logic [7:0]        height;               // 1 to 255
    logic [3:0]        in_channels;          // 1 to 8
    logic [3:0]        out_channels;         // 1 to COLUMNS
    logic [LINE_W-1:0] act_base;             // slice-local line indices
    logic [LINE_W-1:0] weight_base;
    logic [LINE_W-1:0] out_base;
  } shape_t;

endpackage
