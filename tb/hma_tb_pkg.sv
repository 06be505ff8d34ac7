package hma_tb_pkg;

  // SCRIPT COMMANDS (model/gen_vectors.py)
  localparam logic [7:0] CMD_END                  = 8'h00;
  localparam logic [7:0] CMD_SEND                 = 8'h01;
  localparam logic [7:0] CMD_WAIT_SENT            = 8'h02;
  localparam logic [7:0] CMD_WAIT_RESP            = 8'h03;
  localparam logic [7:0] CMD_IDLE                 = 8'h04;
  localparam logic [7:0] CMD_TX_MODE              = 8'h05;
  localparam logic [7:0] CMD_AHB_WRITE            = 8'h06;
  localparam logic [7:0] CMD_AHB_READ             = 8'h07;
  localparam logic [7:0] CMD_AHB_POLL             = 8'h08;
  localparam logic [7:0] CMD_CORE_RESET_ASSERT    = 8'h09;
  localparam logic [7:0] CMD_CORE_RESET_RELEASE   = 8'h0A;
  localparam logic [7:0] CMD_FABRIC_RESET_ASSERT  = 8'h0B;
  localparam logic [7:0] CMD_FABRIC_RESET_RELEASE = 8'h0C;
  localparam logic [7:0] CMD_MEASURE_BEGIN        = 8'h0D;
  localparam logic [7:0] CMD_MEASURE_END          = 8'h0E;
  localparam logic [7:0] CMD_LATENCY_REPORT       = 8'h0F;
  localparam logic [7:0] CMD_WAIT_IRQ             = 8'h10;
  localparam logic [7:0] CMD_TEST_MODE            = 8'h11;
  localparam logic [7:0] CMD_NOTE                 = 8'h12;
  localparam logic [7:0] CMD_AHB_IDLE             = 8'h13;

  // RESPONSE STREAMS
  localparam int STREAM_READ  = 0;
  localparam int STREAM_WRITE = 1;
  localparam int STREAM_OTHER = 2;                  // errors of ACC and unknown opcodes, any order
  localparam int STREAM_ACC   = 3;

  // ROUTER DRAIN MODES
  localparam int DRAIN_ALWAYS = 0;
  localparam int DRAIN_HOLD   = 1;
  localparam int DRAIN_RANDOM = 2;

  // REGISTER PORT OPERATIONS
  localparam int AHB_WRITE          = 0;
  localparam int AHB_READ           = 1;
  localparam int AHB_POLL           = 2;
  localparam int AHB_IDLE           = 3;
  localparam int AHB_WAIT_IRQ       = 4;
  localparam int AHB_RESET_ASSERT   = 5;
  localparam int AHB_RESET_RELEASE  = 6;

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] data;
    logic [31:0] mask;
    int unsigned count;                             // poll, idle and irq cycles
    bit          hold;                              // irq must hold its level for count cycles
    bit          pipelined;                         // next address phase may overlap the data phase
  } ahb_op_t;

  localparam int ENTRY_W = 320;
  localparam int MAX_ERRORS = 10;

  int unsigned errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 2 * MAX_ERRORS) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

endpackage
