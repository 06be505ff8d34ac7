// Receive port register, framing by flit kind, request and write-data queues, credit return.
module hma_mesh_rx
  import hma_pkg::*;
#(
  parameter int REQ_DEPTH = RX_CREDITS,               // read-request and write-request queues
  parameter int DATA_DEPTH = RX_CREDITS + 1           // write data, plus one end marker
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,           // synchronized
  input  logic                  test_mode,

  // MESH RECEIVE
  input  logic                  mesh_rx_valid,
  input  logic [FLIT_W-1:0]     mesh_rx_flit,
  output logic                  mesh_rx_credit,

  output logic                  flit_dropped,
  input  logic                  hold_credits,         // an ACC runs

  // REQUEST BEING QUEUED, range of a READ, WRITE or ACC
  output logic [13:0]           new_addr,             // word address inside the tile
  output logic [LEN_W-1:0]      new_len,
  output logic                  new_ordered,          // has a range to keep in order
  output logic                  new_whole,            // ACC, meets every request

  // READ-REQUEST QUEUE, also ACC and unknown opcodes
  output logic [REQ_DEPTH-1:0]  rq_valid,
  output logic [REQ_DEPTH-1:0]  rq_push,              // one-hot slot written this cycle
  output logic [REQ_DEPTH-1:0]  rq_head,              // one-hot slot of the head
  output logic [11:0]           rq_first [REQ_DEPTH],
  output logic [11:0]           rq_last [REQ_DEPTH],
  output logic [REQ_DEPTH-1:0]  rq_ordered,
  output logic [REQ_DEPTH-1:0]  rq_whole,
  output logic                  rq_head_valid,
  output logic [3:0]            rq_head_opcode,
  output logic                  rq_head_read,         // opcode READ
  output logic                  rq_head_acc,          // opcode ACC
  output logic                  rq_head_good,         // READ that passes its checks
  output logic                  rq_head_length_ok,
  output logic [TAG_W-1:0]      rq_head_tag,
  output logic [ADDR_W-1:0]     rq_head_addr,
  output logic [LEN_W-1:0]      rq_head_len,
  output logic [5:0]            rq_head_reply_dst,
  output logic [5:0]            rq_head_reply_src,
  output logic [11:0]           rq_head_first,
  output logic [5:0]            rq_head_lines,
  output logic [1:0]            rq_head_end_lane,
  input  logic                  rq_pop,

  // WRITE-REQUEST QUEUE
  output logic [REQ_DEPTH-1:0]  wq_valid,
  output logic [REQ_DEPTH-1:0]  wq_push,
  output logic [REQ_DEPTH-1:0]  wq_head,
  output logic [11:0]           wq_first [REQ_DEPTH],
  output logic [11:0]           wq_last [REQ_DEPTH],
  output logic [REQ_DEPTH-1:0]  wq_ordered,
  output logic                  wq_head_valid,
  output logic                  wq_head_good,         // passes its checks and carries data
  output logic                  wq_head_length_ok,
  output logic                  wq_head_range_ok,
  output logic [TAG_W-1:0]      wq_head_tag,
  output logic [ADDR_W-1:0]     wq_head_addr,
  output logic [LEN_W-1:0]      wq_head_len,
  output logic [5:0]            wq_head_reply_dst,
  output logic [5:0]            wq_head_reply_src,
  input  logic                  wq_pop,

  // WRITE-DATA QUEUE, the arriving flit stands at the head when the queue is empty
  output logic                  dq_head_valid,
  output logic                  dq_head_marker,       // no data, the write ended short
  output logic                  dq_head_short,        // data, then the write ends short
  output logic                  dq_head_last,         // last data flit of the write
  output logic [2:0]            dq_head_slice,
  output logic                  dq_head_bank,
  output logic [7:0]            dq_head_row,
  output logic [LANES-1:0]      dq_head_mask,
  output logic [PAYLOAD_W-1:0]  dq_head_data,
  input  logic                  dq_pop
);

  // PORT REGISTER
  logic              port_valid;
  logic [FLIT_W-1:0] port_flit;

  always_ff @(posedge clk_core) begin
    port_valid <= mesh_rx_valid;
    port_flit <= mesh_rx_flit;
  end

  // FIELDS
  logic [1:0]         kind;
  logic [3:0]         opcode;
  logic [ADDR_W-1:0]  addr;
  logic [LEN_W-1:0]   len;
  logic [ADDR_W:0]    end_word;                      // address of the last word
  logic               length_ok;
  logic               range_ok;
  logic [5:0]         lines;
  logic [LANES-1:0]   first_mask;
  logic [LANES-1:0]   last_mask;
  logic [5:0]         reply_dst;
  logic [5:0]         reply_src;

  assign kind = port_flit[PAYLOAD_W + HDR_KIND_LSB +: 2];
  assign opcode = port_flit[PL_OPCODE_LSB +: 4];
  assign addr = port_flit[PL_ADDR_LSB +: ADDR_W];
  assign len = port_flit[PL_LEN_LSB +: LEN_W];
  assign reply_dst = port_flit[PAYLOAD_W + HDR_SRC_Y_LSB +: 6];
  assign reply_src = port_flit[PAYLOAD_W + HDR_DST_Y_LSB +: 6];

  assign end_word = (ADDR_W + 1)'(addr) + (ADDR_W + 1)'(len) - 1'b1;
  assign length_ok = (len != '0) & (len <= LEN_W'(MAX_WORDS));
  assign range_ok = (end_word < (ADDR_W + 1)'(TILE_WORDS));
  assign lines = 6'((9'(addr[1:0]) + 9'(len) + 9'd3) >> 2);
  assign first_mask = 4'b1111 << addr[1:0];
  assign last_mask = 4'b1111 >> (2'd3 - end_word[1:0]);

  // FRAMING
  logic               is_data;
  logic               is_start;
  logic               is_read;
  logic               is_write;
  logic               is_acc;
  logic [5:0]         expected;                      // data flits the open write still takes
  logic               expecting;
  logic               first_data;
  logic [11:0]        data_line;
  logic [LANES-1:0]   open_first_mask;
  logic [LANES-1:0]   open_last_mask;
  logic               data_accept;
  logic               data_drop;
  logic               cut_short;
  logic               write_accepted;

  assign is_data = port_valid & ((kind == KIND_BODY) | (kind == KIND_TAIL));
  assign is_start = port_valid & ((kind == KIND_HEAD) | (kind == KIND_SINGLE));
  assign is_read = (opcode == OP_READ);
  assign is_write = (opcode == OP_WRITE);
  assign is_acc = (opcode == OP_ACC);
  assign expecting = (expected != '0);
  assign data_accept = is_data & expecting;
  assign data_drop = is_data & ~expecting;
  assign cut_short = is_start & expecting;
  assign write_accepted = is_write & length_ok & range_ok & (kind == KIND_HEAD);

  // Only an open write expects data, so every other BODY or TAIL flit is dropped
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      expected <= '0;
    end else if (is_start) begin
      expected <= write_accepted ? lines : '0;
    end else if (is_data && expecting) begin
      expected <= (kind == KIND_TAIL) ? '0 : expected - 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (is_start) begin
      first_data <= 1'b1;
      data_line <= addr[13:2];
      open_first_mask <= first_mask;
      open_last_mask <= last_mask;
    end else if (data_accept) begin
      first_data <= 1'b0;
      data_line <= data_line + 1'b1;
    end
  end

  assign flit_dropped = data_drop;

  // NEW REQUEST
  logic request_push;
  logic read_push;
  logic write_push;

  assign request_push = is_start;
  assign write_push = request_push & is_write;
  assign read_push = request_push & ~is_write;

  assign new_addr = addr[13:0];
  assign new_len = len;
  assign new_ordered = (is_read | is_write) & length_ok & range_ok & (kind == KIND_HEAD || is_read);
  assign new_whole = is_acc;

  // READ-REQUEST QUEUE
  logic [3:0]          rq_opcode [REQ_DEPTH];
  logic [REQ_DEPTH-1:0] rq_read;
  logic [REQ_DEPTH-1:0] rq_acc;
  logic [REQ_DEPTH-1:0] rq_good;
  logic [REQ_DEPTH-1:0] rq_length_ok;
  logic [TAG_W-1:0]    rq_tag [REQ_DEPTH];
  logic [ADDR_W-1:0]   rq_addr [REQ_DEPTH];
  logic [LEN_W-1:0]    rq_len [REQ_DEPTH];
  logic [5:0]          rq_reply_dst [REQ_DEPTH];
  logic [5:0]          rq_reply_src [REQ_DEPTH];
  logic [5:0]          rq_lines [REQ_DEPTH];
  logic [1:0]          rq_end_lane [REQ_DEPTH];
  logic [REQ_DEPTH-1:0] rq_tail;                      // one-hot slot written next

  assign rq_push = rq_tail & {REQ_DEPTH{read_push}};

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (rq_push[i]) begin
        rq_opcode[i] <= opcode;
        rq_read[i] <= is_read;
        rq_acc[i] <= is_acc;
        rq_good[i] <= is_read & length_ok & range_ok;
        rq_length_ok[i] <= length_ok;
        rq_tag[i] <= port_flit[PL_TAG_LSB +: TAG_W];
        rq_addr[i] <= addr;
        rq_len[i] <= len;
        rq_reply_dst[i] <= reply_dst;
        rq_reply_src[i] <= reply_src;
        rq_first[i] <= addr[13:2];
        rq_last[i] <= end_word[13:2];
        rq_lines[i] <= lines;
        rq_end_lane[i] <= end_word[1:0];
        rq_ordered[i] <= new_ordered;
        rq_whole[i] <= new_whole;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rq_valid <= '0;
      rq_tail <= REQ_DEPTH'(1);
      rq_head <= REQ_DEPTH'(1);
    end else begin
      rq_valid <= (rq_valid & ~(rq_head & {REQ_DEPTH{rq_pop}})) | rq_push;
      if (read_push) begin
        rq_tail <= {rq_tail[REQ_DEPTH-2:0], rq_tail[REQ_DEPTH-1]};
      end
      if (rq_pop) begin
        rq_head <= {rq_head[REQ_DEPTH-2:0], rq_head[REQ_DEPTH-1]};
      end
    end
  end

  always_comb begin
    rq_head_valid = |(rq_valid & rq_head);
    rq_head_opcode = '0;
    rq_head_read = 1'b0;
    rq_head_acc = 1'b0;
    rq_head_good = 1'b0;
    rq_head_length_ok = 1'b0;
    rq_head_tag = '0;
    rq_head_addr = '0;
    rq_head_len = '0;
    rq_head_reply_dst = '0;
    rq_head_reply_src = '0;
    rq_head_first = '0;
    rq_head_lines = '0;
    rq_head_end_lane = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      rq_head_opcode |= rq_opcode[i] & {4{rq_head[i]}};
      rq_head_read |= rq_read[i] & rq_head[i];
      rq_head_acc |= rq_acc[i] & rq_head[i];
      rq_head_good |= rq_good[i] & rq_head[i];
      rq_head_length_ok |= rq_length_ok[i] & rq_head[i];
      rq_head_tag |= rq_tag[i] & {TAG_W{rq_head[i]}};
      rq_head_addr |= rq_addr[i] & {ADDR_W{rq_head[i]}};
      rq_head_len |= rq_len[i] & {LEN_W{rq_head[i]}};
      rq_head_reply_dst |= rq_reply_dst[i] & {6{rq_head[i]}};
      rq_head_reply_src |= rq_reply_src[i] & {6{rq_head[i]}};
      rq_head_first |= rq_first[i] & {12{rq_head[i]}};
      rq_head_lines |= rq_lines[i] & {6{rq_head[i]}};
      rq_head_end_lane |= rq_end_lane[i] & {2{rq_head[i]}};
    end
  end

  // WRITE-REQUEST QUEUE
  logic [REQ_DEPTH-1:0] wq_good;
  logic [REQ_DEPTH-1:0] wq_length_ok;
  logic [REQ_DEPTH-1:0] wq_range_ok;
  logic [TAG_W-1:0]    wq_tag [REQ_DEPTH];
  logic [ADDR_W-1:0]   wq_addr [REQ_DEPTH];
  logic [LEN_W-1:0]    wq_len [REQ_DEPTH];
  logic [5:0]          wq_reply_dst [REQ_DEPTH];
  logic [5:0]          wq_reply_src [REQ_DEPTH];
  logic [REQ_DEPTH-1:0] wq_tail;

  assign wq_push = wq_tail & {REQ_DEPTH{write_push}};

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (wq_push[i]) begin
        wq_good[i] <= write_accepted;
        wq_length_ok[i] <= length_ok;
        wq_range_ok[i] <= range_ok;
        wq_tag[i] <= port_flit[PL_TAG_LSB +: TAG_W];
        wq_addr[i] <= addr;
        wq_len[i] <= len;
        wq_reply_dst[i] <= reply_dst;
        wq_reply_src[i] <= reply_src;
        wq_first[i] <= addr[13:2];
        wq_last[i] <= end_word[13:2];
        wq_ordered[i] <= new_ordered;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wq_valid <= '0;
      wq_tail <= REQ_DEPTH'(1);
      wq_head <= REQ_DEPTH'(1);
    end else begin
      wq_valid <= (wq_valid & ~(wq_head & {REQ_DEPTH{wq_pop}})) | wq_push;
      if (write_push) begin
        wq_tail <= {wq_tail[REQ_DEPTH-2:0], wq_tail[REQ_DEPTH-1]};
      end
      if (wq_pop) begin
        wq_head <= {wq_head[REQ_DEPTH-2:0], wq_head[REQ_DEPTH-1]};
      end
    end
  end

  always_comb begin
    wq_head_valid = |(wq_valid & wq_head);
    wq_head_good = 1'b0;
    wq_head_length_ok = 1'b0;
    wq_head_range_ok = 1'b0;
    wq_head_tag = '0;
    wq_head_addr = '0;
    wq_head_len = '0;
    wq_head_reply_dst = '0;
    wq_head_reply_src = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      wq_head_good |= wq_good[i] & wq_head[i];
      wq_head_length_ok |= wq_length_ok[i] & wq_head[i];
      wq_head_range_ok |= wq_range_ok[i] & wq_head[i];
      wq_head_tag |= wq_tag[i] & {TAG_W{wq_head[i]}};
      wq_head_addr |= wq_addr[i] & {ADDR_W{wq_head[i]}};
      wq_head_len |= wq_len[i] & {LEN_W{wq_head[i]}};
      wq_head_reply_dst |= wq_reply_dst[i] & {6{wq_head[i]}};
      wq_head_reply_src |= wq_reply_src[i] & {6{wq_head[i]}};
    end
  end

  // WRITE-DATA QUEUE
  localparam int DATA_W = PAYLOAD_W + LANES + 12 + 3;

  logic [DATA_W-1:0]     new_data;
  logic                  data_push;
  logic [DATA_W-1:0]     dq_entry [DATA_DEPTH];
  logic [DATA_DEPTH-1:0] dq_tail;
  logic [DATA_DEPTH-1:0] dq_head;
  logic [DATA_DEPTH-1:0] dq_valid;
  logic                  dq_empty;
  logic                  dq_bypass;
  logic [DATA_W-1:0]     dq_head_entry;
  logic [LANES-1:0]      data_mask;
  logic                  data_last;
  logic                  data_short;

  // Lanes outside the write's range are never written, whatever the flit's mask
  assign data_last = (expected == 6'd1);
  assign data_short = (kind == KIND_TAIL) & ~data_last;
  assign data_mask = port_flit[PAYLOAD_W + HDR_MASK_LSB +: LANES]
                   & (first_data ? open_first_mask : '1)
                   & (data_last ? open_last_mask : '1);

  // An end marker is the only entry without a flit behind it
  assign new_data = cut_short ? {1'b1, 1'b0, 1'b0, 12'b0, {LANES{1'b0}}, port_flit[PAYLOAD_W-1:0]}
                              : {1'b0, data_short, data_last, data_line, data_mask, port_flit[PAYLOAD_W-1:0]};
  assign data_push = data_accept | cut_short;

  assign dq_empty = ~|dq_valid;
  assign dq_bypass = dq_empty & dq_pop;

  // The tail slot is written even when the flit bypasses, so that its enable does not
  // wait for the scheduler. Only the valid bit and the pointer follow the bypass.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DATA_DEPTH; i++) begin
      if (data_push && dq_tail[i]) begin
        dq_entry[i] <= new_data;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dq_valid <= '0;
      dq_tail <= DATA_DEPTH'(1);
      dq_head <= DATA_DEPTH'(1);
    end else begin
      dq_valid <= (dq_valid & ~(dq_head & {DATA_DEPTH{dq_pop && !dq_empty}}))
                | (dq_tail & {DATA_DEPTH{data_push && !dq_bypass}});
      if (data_push && !dq_bypass) begin
        dq_tail <= {dq_tail[DATA_DEPTH-2:0], dq_tail[DATA_DEPTH-1]};
      end
      if (dq_pop && !dq_empty) begin
        dq_head <= {dq_head[DATA_DEPTH-2:0], dq_head[DATA_DEPTH-1]};
      end
    end
  end

  always_comb begin
    dq_head_entry = '0;
    for (int i = 0; i < DATA_DEPTH; i++) begin
      dq_head_entry |= dq_entry[i] & {DATA_W{dq_head[i]}};
    end
    if (dq_empty) begin
      dq_head_entry = new_data;
    end
  end

  assign dq_head_valid = ~dq_empty | data_push;
  assign {dq_head_marker, dq_head_short, dq_head_last, dq_head_slice, dq_head_row, dq_head_bank,
          dq_head_mask, dq_head_data} = dq_head_entry;

  // CREDIT RETURN
  // The router's eight credits are returned CREDIT_DELAY cycles after the reset ends.
  // An end marker holds no credit.
  localparam int DELAY_W = $clog2(CREDIT_DELAY);

  logic [3:0] owed;
  logic [DELAY_W-1:0] delay;
  logic       credit;
  logic       data_freed;
  logic       give;
  logic [2:0] freed;

  assign data_freed = dq_pop & ~dq_head_marker;
  assign freed = 3'(rq_pop) + 3'(wq_pop) + 3'(data_freed) + 3'(data_drop);
  assign give = (delay == '0) & (owed != '0) & ~hold_credits;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      owed <= 4'(RX_CREDITS);
      delay <= DELAY_W'(CREDIT_DELAY - 1);
      credit <= 1'b0;
    end else begin
      if (delay != '0) begin
        delay <= delay - 1'b1;
      end
      credit <= give;
      owed <= owed + 4'(freed) - 4'(give);
    end
  end

  // No credit leaves once the synchronized reset is asserted, and scan data never reaches the router
  assign mesh_rx_credit = credit & rst_core_n & ~test_mode;

endmodule
