// Response assembly, transmit queue with reserved room, credit counter and transmit port register.
module hma_mesh_tx
  import hma_pkg::*;
#(
  parameter int DEPTH = 13                            // read pipeline 9, credit round trip 4
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,           // synchronized
  input  logic                  test_mode,

  // ROOM
  input  logic                  reserve,              // one response flit issued this cycle
  output logic                  room,                 // a flit may be issued this cycle

  // RETURNED SLOT
  input  logic                  ret_valid,
  input  logic                  ret_line,             // data flit, else head or single
  input  logic                  ret_end,              // TAIL for a data flit, SINGLE for a head
  input  logic [LANES-1:0]      ret_mask,
  input  logic [5:0]            ret_dst,
  input  logic [5:0]            ret_src,
  input  logic [3:0]            ret_opcode,
  input  logic [TAG_W-1:0]      ret_tag,
  input  logic [3:0]            ret_status,
  input  logic [2:0]            ret_cause,
  input  logic [ADDR_W-1:0]     ret_addr,
  input  logic [LEN_W-1:0]      ret_len,
  input  logic [PAYLOAD_W-1:0]  ret_data,             // lanes outside the mask already zero
  input  logic [31:0]           run_cycles,
  input  logic [31:0]           mac_cycles,

  // MESH TRANSMIT
  output logic                  mesh_tx_valid,
  output logic [FLIT_W-1:0]     mesh_tx_flit,
  input  logic                  mesh_tx_credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ASSEMBLY
  logic [1:0]           kind;
  logic [31:0]          header;
  logic [PAYLOAD_W-1:0] head_payload;
  logic [FLIT_W-1:0]    flit_in;
  logic                 acc_done;

  always_comb begin
    if (ret_line) begin
      kind = ret_end ? KIND_TAIL : KIND_BODY;
    end else begin
      kind = ret_end ? KIND_SINGLE : KIND_HEAD;
    end
  end

  always_comb begin
    header = '0;
    header[HDR_KIND_LSB +: 2] = kind;
    header[HDR_CLASS_BIT] = CLASS_RESPONSE;
    header[HDR_DST_X_LSB +: 3] = ret_dst[5:3];
    header[HDR_DST_Y_LSB +: 3] = ret_dst[2:0];
    header[HDR_SRC_X_LSB +: 3] = ret_src[5:3];
    header[HDR_SRC_Y_LSB +: 3] = ret_src[2:0];
    header[HDR_MASK_LSB +: LANES] = ret_line ? ret_mask : '0;
  end

  assign acc_done = ~ret_line & (ret_opcode == OP_ACC_DONE);

  always_comb begin
    head_payload = '0;
    if (!ret_line) begin
      head_payload[PL_OPCODE_LSB +: 4] = ret_opcode;
      head_payload[PL_TAG_LSB +: TAG_W] = ret_tag;
      head_payload[PL_STATUS_LSB +: 4] = ret_status;
      head_payload[PL_CAUSE_LSB +: 3] = ret_cause;
      head_payload[PL_ADDR_LSB +: ADDR_W] = ret_addr;
      head_payload[PL_LEN_LSB +: LEN_W] = ret_len;
    end
    if (acc_done) begin
      head_payload[PL_RUN_CYCLES_LSB +: 32] = run_cycles;
      head_payload[PL_MAC_CYCLES_LSB +: 32] = mac_cycles;
    end
  end

  // Read data is zero in a head slot, so the payload is a plain OR
  assign flit_in = {header, ret_data | head_payload};

  // CREDITS
  logic               credit_in;
  logic [3:0]         credits;
  logic [3:0]         credits_next;
  logic               credit_ok;                      // credits != 0
  logic               send;

  always_ff @(posedge clk_core) begin
    credit_in <= mesh_tx_credit;
  end

  assign credits_next = credits + 4'(credit_in) - 4'(send);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= '0;
      credit_ok <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_ok <= (credits_next != '0);
    end
  end

  // QUEUE
  logic [FLIT_W-1:0]  entry [DEPTH];
  logic [DEPTH-1:0]   write_ptr;                      // one-hot
  logic [DEPTH-1:0]   read_ptr;                       // one-hot
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] used_next;
  logic               empty;                          // used == 0
  logic               bypass;
  logic               push;
  logic               pop;
  logic [FLIT_W-1:0]  queue_head;

  assign send = credit_ok & (~empty | ret_valid);
  assign bypass = empty & ret_valid & credit_ok;
  assign push = ret_valid & ~bypass;
  assign pop = send & ~empty;
  assign used_next = used + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr[i]) begin
        entry[i] <= flit_in;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      used <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      used <= used_next;
      empty <= (used_next == '0);
    end
  end

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_head = queue_head | (entry[i] & {FLIT_W{read_ptr[i]}});
    end
  end

  // ROOM
  // Every issued flit holds a place from its issue until it leaves through the port
  // register, so the queue never overflows.
  logic [COUNT_W-1:0] held;
  logic [COUNT_W-1:0] held_next;

  assign held_next = held + COUNT_W'(reserve) - COUNT_W'(send);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held <= '0;
      room <= 1'b0;
    end else begin
      held <= held_next;
      room <= (held_next < COUNT_W'(DEPTH));
    end
  end

  // PORT REGISTER
  logic              tx_valid;
  logic [FLIT_W-1:0] tx_flit;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      tx_flit <= empty ? flit_in : queue_head;
    end
  end

  // Scan data never reaches the router
  assign mesh_tx_valid = tx_valid & ~test_mode;
  assign mesh_tx_flit = tx_flit;

endmodule
