// Request checks, read and write engines, write buffer, arrival order and ACC sequencing.
module hma_scheduler
  import hma_pkg::*;
#(
  parameter int REQ_DEPTH = RX_CREDITS,
  parameter int REPLY_DEPTH = 4                      // write responses waiting for a link slot
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,       // synchronized

  // REQUEST BEING QUEUED
  input  logic [13:0]               new_addr,
  input  logic [LEN_W-1:0]          new_len,
  input  logic                      new_ordered,
  input  logic                      new_whole,

  // READ-REQUEST QUEUE
  input  logic [REQ_DEPTH-1:0]      rq_valid,
  input  logic [REQ_DEPTH-1:0]      rq_push,
  input  logic [REQ_DEPTH-1:0]      rq_head,
  input  logic [11:0]               rq_first [REQ_DEPTH],
  input  logic [11:0]               rq_last [REQ_DEPTH],
  input  logic [REQ_DEPTH-1:0]      rq_ordered,
  input  logic [REQ_DEPTH-1:0]      rq_whole,
  input  logic                      rq_head_valid,
  input  logic [3:0]                rq_head_opcode,
  input  logic                      rq_head_read,
  input  logic                      rq_head_acc,
  input  logic                      rq_head_good,
  input  logic                      rq_head_length_ok,
  input  logic [TAG_W-1:0]          rq_head_tag,
  input  logic [ADDR_W-1:0]         rq_head_addr,
  input  logic [LEN_W-1:0]          rq_head_len,
  input  logic [5:0]                rq_head_reply_dst,
  input  logic [5:0]                rq_head_reply_src,
  input  logic [11:0]               rq_head_first,
  input  logic [5:0]                rq_head_lines,
  input  logic [1:0]                rq_head_end_lane,
  output logic                      rq_pop,

  // WRITE-REQUEST QUEUE
  input  logic [REQ_DEPTH-1:0]      wq_valid,
  input  logic [REQ_DEPTH-1:0]      wq_push,
  input  logic [REQ_DEPTH-1:0]      wq_head,
  input  logic [11:0]               wq_first [REQ_DEPTH],
  input  logic [11:0]               wq_last [REQ_DEPTH],
  input  logic [REQ_DEPTH-1:0]      wq_ordered,
  input  logic                      wq_head_valid,
  input  logic                      wq_head_good,
  input  logic                      wq_head_length_ok,
  input  logic                      wq_head_range_ok,
  input  logic [TAG_W-1:0]          wq_head_tag,
  input  logic [ADDR_W-1:0]         wq_head_addr,
  input  logic [LEN_W-1:0]          wq_head_len,
  input  logic [5:0]                wq_head_reply_dst,
  input  logic [5:0]                wq_head_reply_src,
  output logic                      wq_pop,

  // WRITE-DATA QUEUE
  input  logic                      dq_head_valid,
  input  logic                      dq_head_marker,
  input  logic                      dq_head_short,
  input  logic                      dq_head_last,
  input  logic [2:0]                dq_head_slice,
  input  logic                      dq_head_bank,
  input  logic [7:0]                dq_head_row,
  input  logic [LANES-1:0]          dq_head_mask,
  input  logic [PAYLOAD_W-1:0]      dq_head_data,
  output logic                      dq_pop,

  output logic                      hold_credits,

  // TRANSMIT ROOM
  input  logic                      tx_room,

  // CROSSBAR WRITE LINE
  output logic                      wr_valid,
  output logic [2:0]                wr_slice,
  output logic                      wr_bank,
  output logic [7:0]                wr_row,
  output logic [LANES-1:0]          wr_mask,
  output logic [PAYLOAD_W-1:0]      wr_data,

  // RESPONSE SLOT
  output logic                      slot_valid,
  output logic                      slot_line,
  output logic [2:0]                slot_slice,
  output logic                      slot_bank,
  output logic [7:0]                slot_row,
  output logic [LANES-1:0]          slot_mask,
  output logic                      slot_end,
  output logic [5:0]                slot_dst,
  output logic [5:0]                slot_src,
  output logic [3:0]                slot_opcode,
  output logic [TAG_W-1:0]          slot_tag,
  output logic [3:0]                slot_status,
  output logic [2:0]                slot_cause,
  output logic [ADDR_W-1:0]         slot_addr,
  output logic [LEN_W-1:0]          slot_len,
  input  logic                      xbar_busy,

  // CORE COPY OF THE REGISTERS
  input  logic                      acc_enable,
  input  logic [$bits(shape_t)-1:0] shape,
  input  logic                      loaded,

  // ACCELERATOR
  output logic                      acc_start,
  output logic [$bits(shape_t)-1:0] acc_shape,
  input  logic [SLICES-1:0]         slice_acc_done,
  input  logic                      slice0_acc_busy,
  input  logic                      slice0_mac_active,
  output logic [31:0]               run_cycles,
  output logic [31:0]               mac_cycles,
  output logic                      acc_running,
  output logic                      run_done
);

  typedef enum logic [2:0] {
    RD_IDLE,
    RD_LINES,
    RD_ACC_CHECK,
    RD_ACC_RUN,
    RD_ACC_REPLY
  } read_state_e;

  typedef enum logic [1:0] {
    WR_IDLE,
    WR_DATA,
    WR_DRAIN
  } write_state_e;

  read_state_e  rd_state;
  write_state_e wr_state;

  // ERROR CAUSES, in the order of the checks: opcode, length, range, short packet
  logic [2:0] rq_head_cause;
  logic [2:0] wq_head_cause;

  always_comb begin
    if (!rq_head_read) begin
      rq_head_cause = 3'(CAUSE_OPCODE);
    end else if (!rq_head_length_ok) begin
      rq_head_cause = 3'(CAUSE_LENGTH);
    end else begin
      rq_head_cause = 3'(CAUSE_RANGE);
    end
  end

  always_comb begin
    if (!wq_head_length_ok) begin
      wq_head_cause = 3'(CAUSE_LENGTH);
    end else if (!wq_head_range_ok) begin
      wq_head_cause = 3'(CAUSE_RANGE);
    end else begin
      wq_head_cause = 3'(CAUSE_SHORT);
    end
  end

  // ACTIVE REQUESTS
  logic        rd_active;                            // a READ issues lines, or an ACC is under way
  logic        rd_whole;
  logic [11:0] rd_first;
  logic [11:0] rd_last;
  logic        rd_finish;
  logic        wr_active;
  logic [11:0] wr_first;
  logic [11:0] wr_last;
  logic        wr_complete;
  logic        rd_start;                             // a READ or ACC leaves the queue and runs
  logic        wr_start;                             // a WRITE leaves the queue and takes data

  assign rd_active = (rd_state != RD_IDLE);
  assign wr_active = (wr_state != WR_IDLE);

  // ARRIVAL ORDER
  // A request records at its arrival which older requests of the other stream it meets:
  // entries of the other queue, and the request that the other engine runs. It starts
  // when all of them have finished. An ACC meets every request.
  logic [REQ_DEPTH-1:0] wait_write [REQ_DEPTH];       // read slot waits for write slot
  logic [REQ_DEPTH-1:0] wait_write_active;            // read slot waits for the running write
  logic [REQ_DEPTH-1:0] wait_read [REQ_DEPTH];        // write slot waits for read slot
  logic [REQ_DEPTH-1:0] wait_read_active;             // write slot waits for the running read or ACC
  logic [REQ_DEPTH-1:0] meets_write;
  logic [REQ_DEPTH-1:0] meets_read;
  logic                 meets_write_active;
  logic                 meets_read_active;
  logic [REQ_DEPTH-1:0] write_left;                  // slot that the write engine took last cycle
  logic [REQ_DEPTH-1:0] read_left;
  logic                 write_ran;                   // and it became the running write
  logic                 read_ran;

  // The new request's last line is not formed: first <= (addr + len - 1) >> 2 is the
  // sign of addr + len - 4 * first - 1, one carry chain instead of an adder and a compare.
  function automatic logic meets(logic [13:0] addr, logic [LEN_W-1:0] len, logic [11:0] first, logic [11:0] last);
    logic [15:0] reach;
    reach = 16'(addr) + 16'(len) + ~{2'b00, first, 2'b00};
    return (addr[13:2] <= last) && !reach[15];
  endfunction

  always_comb begin
    for (int j = 0; j < REQ_DEPTH; j++) begin
      meets_write[j] = wq_valid[j]
                     & (new_whole | (new_ordered & wq_ordered[j] & meets(new_addr, new_len, wq_first[j], wq_last[j])));
      meets_read[j] = rq_valid[j]
                    & (rq_whole[j] | (new_ordered & rq_ordered[j] & meets(new_addr, new_len, rq_first[j], rq_last[j])));
    end
  end

  assign meets_write_active = wr_active & ~wr_complete & (new_whole | (new_ordered & meets(new_addr, new_len, wr_first, wr_last)));
  assign meets_read_active = rd_active & ~rd_finish & (rd_whole | (new_ordered & meets(new_addr, new_len, rd_first, rd_last)));

  // A slot that leaves its queue is cleared from every row one cycle later, and a row
  // that named it then waits for the running request instead. A request queued in the
  // cycle after the slot left sees the running request itself. Until the clear the row
  // still names the slot, so a wait is never shorter than the rule asks.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_left <= '0;
      read_left <= '0;
      write_ran <= 1'b0;
      read_ran <= 1'b0;
    end else begin
      write_left <= wq_head & {REQ_DEPTH{wq_pop}};
      read_left <= rq_head & {REQ_DEPTH{rq_pop}};
      write_ran <= wr_start & wq_head_good;
      read_ran <= rd_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i < REQ_DEPTH; i++) begin
        wait_write[i] <= '0;
        wait_read[i] <= '0;
      end
      wait_write_active <= '0;
      wait_read_active <= '0;
    end else begin
      for (int i = 0; i < REQ_DEPTH; i++) begin
        if (rq_push[i]) begin
          wait_write[i] <= meets_write & ~write_left;
          wait_write_active[i] <= meets_write_active;
        end else begin
          wait_write[i] <= wait_write[i] & ~write_left;
          wait_write_active[i] <= (wait_write_active[i] | (write_ran & |(wait_write[i] & write_left))) & ~wr_complete;
        end
        if (wq_push[i]) begin
          wait_read[i] <= meets_read & ~read_left;
          wait_read_active[i] <= meets_read_active;
        end else begin
          wait_read[i] <= wait_read[i] & ~read_left;
          wait_read_active[i] <= (wait_read_active[i] | (read_ran & |(wait_read[i] & read_left))) & ~rd_finish;
        end
      end
    end
  end

  logic rd_blocked;
  logic wr_blocked;

  always_comb begin
    rd_blocked = 1'b0;
    wr_blocked = 1'b0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      rd_blocked |= rq_head[i] & ((|wait_write[i]) | wait_write_active[i]);
      wr_blocked |= wq_head[i] & ((|wait_read[i]) | wait_read_active[i]);
    end
  end

  // WRITE RESPONSES
  // A finished write leaves its response here, so that the engine can take the next
  // write while the response waits for a slot between read responses.
  localparam int REPLY_W = 1 + 3 + TAG_W + ADDR_W + LEN_W + 12;

  logic [REPLY_W-1:0]   reply [REPLY_DEPTH];
  logic [REPLY_DEPTH-1:0] reply_tail;                // one-hot
  logic [REPLY_DEPTH-1:0] reply_head;                // one-hot
  logic [REPLY_DEPTH-1:0] reply_valid;
  logic                 reply_room;
  logic                 reply_push;
  logic                 reply_pop;
  logic [REPLY_W-1:0]   reply_in;
  logic [REPLY_W-1:0]   reply_out;
  logic                 reply_waiting;

  assign reply_waiting = |reply_valid;
  assign reply_room = ~&reply_valid;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      if (reply_push && reply_tail[i]) begin
        reply[i] <= reply_in;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reply_tail <= REPLY_DEPTH'(1);
      reply_head <= REPLY_DEPTH'(1);
      reply_valid <= '0;
    end else begin
      if (reply_push) begin
        reply_tail <= {reply_tail[REPLY_DEPTH-2:0], reply_tail[REPLY_DEPTH-1]};
      end
      if (reply_pop) begin
        reply_head <= {reply_head[REPLY_DEPTH-2:0], reply_head[REPLY_DEPTH-1]};
      end
      reply_valid <= (reply_valid & ~(reply_head & {REPLY_DEPTH{reply_pop}}))
                   | (reply_tail & {REPLY_DEPTH{reply_push}});
    end
  end

  always_comb begin
    reply_out = '0;
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      reply_out |= reply[i] & {REPLY_W{reply_head[i]}};
    end
  end

  // WRITE ENGINE
  logic               wr_error;                      // the running write ends with ERROR
  logic [2:0]         wr_cause;
  logic [TAG_W-1:0]   wr_tag;
  logic [ADDR_W-1:0]  wr_addr;
  logic [LEN_W-1:0]   wr_len;
  logic [11:0]        wr_reply_ends;                 // dst and src
  logic               take;
  logic               take_line;
  logic               data_end;

  assign wr_start = (wr_state == WR_IDLE) & wq_head_valid & ~wr_blocked & reply_room;
  assign wq_pop = wr_start;

  assign take = ((wr_state == WR_DATA) | (wr_start & wq_head_good)) & dq_head_valid;
  assign take_line = take & ~dq_head_marker;
  assign data_end = take & (dq_head_marker | dq_head_short | dq_head_last);
  assign dq_pop = take;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_state <= WR_IDLE;
    end else begin
      case (wr_state)
        WR_IDLE: begin
          if (wr_start && wq_head_good) begin
            wr_state <= data_end ? WR_DRAIN : WR_DATA;
          end
        end
        WR_DATA: begin
          if (data_end) begin
            wr_state <= WR_DRAIN;
          end
        end
        default: begin
          if (wr_complete) begin
            wr_state <= WR_IDLE;
          end
        end
      endcase
    end
  end

  logic [11:0] wq_head_first;
  logic [11:0] wq_head_last;
  logic [11:0] rq_head_last;

  always_comb begin
    wq_head_first = '0;
    wq_head_last = '0;
    rq_head_last = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      wq_head_first |= wq_first[i] & {12{wq_head[i]}};
      wq_head_last |= wq_last[i] & {12{wq_head[i]}};
      rq_head_last |= rq_last[i] & {12{rq_head[i]}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (wr_start) begin
      wr_tag <= wq_head_tag;
      wr_addr <= wq_head_addr;
      wr_len <= wq_head_len;
      wr_reply_ends <= {wq_head_reply_dst, wq_head_reply_src};
      wr_first <= wq_head_first;
      wr_last <= wq_head_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take && data_end) begin
      wr_error <= dq_head_marker | dq_head_short;
    end
  end

  // A write that started normally can only fail by ending short
  assign wr_cause = 3'(CAUSE_SHORT);

  // WRITE BUFFER AND WRITE PORT
  // A line that meets the read line's bank, or finds the port taken, waits in the one
  // place. The read never takes one bank in two cycles running, so a waiting line that
  // loses its bank was parked the cycle before, and the next data line, in the other
  // bank, is written past it. The write engine therefore needs no stall for the place.
  logic                 line_go;                     // the read engine issues a line
  logic [11:0]          rd_line;                     // slice, row, bank of the next read line
  logic                 buf_valid;
  logic [11:0]          buf_line;
  logic [LANES-1:0]     buf_mask;
  logic [PAYLOAD_W-1:0] buf_data;
  logic [11:0]          new_line;
  logic                 buf_write;
  logic                 new_write;
  logic                 new_park;
  logic                 buf_free;

  assign new_line = {dq_head_slice, dq_head_row, dq_head_bank};

  function automatic logic same_bank(logic [11:0] a, logic [11:0] b);
    return (a[11:9] == b[11:9]) && (a[0] == b[0]);
  endfunction

  always_comb begin
    buf_write = buf_valid & ~(line_go & same_bank(buf_line, rd_line));
    new_write = take_line & ~(line_go & same_bank(new_line, rd_line)) & ~buf_write;
    new_park = take_line & ~new_write;
    buf_free = ~buf_valid | buf_write;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      buf_valid <= 1'b0;
    end else begin
      buf_valid <= (buf_valid & ~buf_write) | new_park;
    end
  end

  // A free place takes the data queue's head in every cycle, and becomes valid only
  // when that line is parked, so the wide enable does not wait for the bank check.
  always_ff @(posedge clk_core) begin
    if (buf_free) begin
      buf_line <= new_line;
      buf_mask <= dq_head_mask;
      buf_data <= dq_head_data;
    end
  end

  always_comb begin
    wr_valid = buf_write | new_write;
    if (buf_write) begin
      {wr_slice, wr_row, wr_bank} = buf_line;
      wr_mask = buf_mask;
      wr_data = buf_data;
    end else begin
      {wr_slice, wr_row, wr_bank} = new_line;
      wr_mask = dq_head_mask;
      wr_data = dq_head_data;
    end
  end

  // A write is complete when its last line has left the buffer
  assign wr_complete = (wr_state == WR_DRAIN) & ~(buf_valid & ~buf_write);

  // READ ENGINE AND SLOT ARBITER
  // One response flit enters the slot pipeline per cycle. A READ_DATA response takes
  // consecutive slots, its head and then its lines, so other responses are only
  // placed between responses, turn about between the read and write streams.
  logic              rd_ready;
  logic              acc_ready;
  logic              read_want;
  logic              write_want;
  logic              direct_reply;                   // the write completes in the slot it is granted
  logic              read_turn;
  logic              rd_grant;
  logic              wr_grant;
  logic [5:0]        rd_left;
  logic              rd_first_line;
  logic [LANES-1:0]  rd_first_mask;
  logic [LANES-1:0]  rd_last_mask;
  logic [11:0]       rd_reply_ends;
  logic              acc_error;
  logic [2:0]        acc_cause;
  logic [TAG_W-1:0]  acc_tag;

  assign rd_ready = (rd_state == RD_IDLE) & rq_head_valid & ~rd_blocked & ~rq_head_acc;
  assign acc_ready = (rd_state == RD_IDLE) & rq_head_valid & ~rd_blocked & rq_head_acc
                   & loaded & ~xbar_busy & ~reply_waiting;
  assign read_want = rd_ready | (rd_state == RD_ACC_REPLY);
  assign direct_reply = (wr_state == WR_DRAIN) & ~reply_waiting;
  assign write_want = reply_waiting | direct_reply;

  assign line_go = (rd_state == RD_LINES) & tx_room;
  assign rd_grant = (rd_state != RD_LINES) & tx_room & read_want & (~write_want | read_turn);
  assign wr_grant = (rd_state != RD_LINES) & tx_room & write_want & (~read_want | ~read_turn);

  assign rd_start = (rd_grant & rd_ready & rq_head_good) | acc_ready;
  assign rq_pop = (rd_grant & rd_ready) | acc_ready;
  assign rd_finish = (line_go & (rd_left == 6'd1)) | (rd_grant & (rd_state == RD_ACC_REPLY));

  assign reply_pop = wr_grant & reply_waiting;
  assign reply_push = (wr_start & ~wq_head_good) | (wr_complete & ~(wr_grant & ~reply_waiting));
  assign reply_in = wr_start & ~wq_head_good
                  ? {1'b1, wq_head_cause, wq_head_tag, wq_head_addr, wq_head_len, wq_head_reply_dst, wq_head_reply_src}
                  : {wr_error, wr_cause, wr_tag, wr_addr, wr_len, wr_reply_ends};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_turn <= 1'b1;
    end else if (rd_grant) begin
      read_turn <= 1'b0;
    end else if (wr_grant) begin
      read_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_grant && rd_ready) begin
      rd_line <= rq_head_first;
      rd_left <= rq_head_lines;
      rd_first_line <= 1'b1;
      rd_first_mask <= 4'b1111 << rq_head_addr[1:0];
      rd_last_mask <= 4'b1111 >> (2'd3 - rq_head_end_lane);
      rd_reply_ends <= {rq_head_reply_dst, rq_head_reply_src};
      rd_first <= rq_head_first;
      rd_last <= rq_head_last;
      rd_whole <= 1'b0;
    end else if (line_go) begin
      rd_line <= rd_line + 1'b1;
      rd_left <= rd_left - 1'b1;
      rd_first_line <= 1'b0;
    end else if (acc_ready) begin
      rd_whole <= 1'b1;
      rd_reply_ends <= {rq_head_reply_dst, rq_head_reply_src};
      acc_tag <= rq_head_tag;
    end
  end

  // ACC SEQUENCING
  // The core copy is taken whole when the ACC starts. The shape is checked over four
  // cycles, then all six slices start together on the snapshot.
  logic                      snap_enable;
  shape_t                    snap;
  logic [1:0]                check_step;
  logic                      launch;                 // the slices start next cycle
  logic                      fields_ok;
  logic [11:0]               act_rows;               // in_channels * height
  logic [11:0]               out_rows;               // out_channels * height
  logic [7:0]                kernels;                // out_channels * in_channels
  logic [15:0]               act_words;
  logic [15:0]               out_lines;              // four result words each
  logic [8:0]                weight_words;
  logic                      shape_ok;
  logic [SLICES-1:0]         done_seen;
  logic [SLICES-1:0]         done_in;
  logic                      busy_in;
  logic                      mac_in;
  logic                      mac_seen;
  logic [31:0]               mac_span;

  // The check reads its own copy of the snapshot, because acc_shape runs to all six slices
  always_ff @(posedge clk_core) begin
    if (acc_ready) begin
      acc_shape <= shape;
      snap <= shape_t'(shape);
      snap_enable <= acc_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    fields_ok <= (snap.width_blocks != '0) & (snap.width_blocks <= 4'd8)
               & (snap.height != '0)
               & (snap.in_channels != '0) & (snap.in_channels <= 4'd8)
               & (snap.out_channels != '0) & (snap.out_channels <= 4'(COLUMNS));
    act_rows <= 12'(snap.in_channels) * 12'(snap.height);
    out_rows <= 12'(snap.out_channels) * 12'(snap.height);
    kernels <= 8'(snap.out_channels) * 8'(snap.in_channels);
    act_words <= 16'(act_rows) * 16'(snap.width_blocks);
    out_lines <= 16'(out_rows) * 16'(snap.width_blocks);
    weight_words <= 9'((12'(kernels) * 12'd9 + 12'd7) >> 3);
    shape_ok <= fields_ok
              & (17'({snap.act_base, 2'b00}) + 17'(act_words) <= 17'd2048)
              & (17'({snap.weight_base, 2'b00}) + 17'(weight_words) <= 17'd2048)
              & (19'({snap.out_base, 2'b00}) + 19'({out_lines, 2'b00}) <= 19'd2048);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_state <= RD_IDLE;
      check_step <= '0;
      acc_start <= 1'b0;
      acc_running <= 1'b0;
      run_done <= 1'b0;
      acc_error <= 1'b0;
      acc_cause <= '0;
    end else begin
      acc_start <= launch;
      run_done <= 1'b0;
      case (rd_state)
        RD_IDLE: begin
          if (rd_grant && rd_ready && rq_head_good) begin
            rd_state <= RD_LINES;
          end else if (acc_ready) begin
            rd_state <= RD_ACC_CHECK;
            check_step <= '0;
          end
        end
        RD_LINES: begin
          if (line_go && rd_left == 6'd1) begin
            rd_state <= RD_IDLE;
          end
        end
        RD_ACC_CHECK: begin
          check_step <= check_step + 1'b1;
          if (check_step == 2'd3) begin
            if (!snap_enable) begin
              acc_error <= 1'b1;
              acc_cause <= 3'(CAUSE_MODE);
              rd_state <= RD_ACC_REPLY;
            end else if (!shape_ok) begin
              acc_error <= 1'b1;
              acc_cause <= 3'(CAUSE_SHAPE);
              rd_state <= RD_ACC_REPLY;
            end else begin
              acc_error <= 1'b0;
              acc_running <= 1'b1;
              rd_state <= RD_ACC_RUN;
            end
          end
        end
        RD_ACC_RUN: begin
          if (&done_seen) begin
            acc_running <= 1'b0;
            run_done <= 1'b1;
            rd_state <= RD_ACC_REPLY;
          end
        end
        default: begin
          if (rd_grant) begin
            rd_state <= RD_IDLE;
          end
        end
      endcase
    end
  end

  // Slice status is registered at the hub before use
  always_ff @(posedge clk_core) begin
    done_in <= slice_acc_done;
    busy_in <= slice0_acc_busy;
    mac_in <= slice0_mac_active;
  end

  assign launch = (rd_state == RD_ACC_CHECK) & (check_step == 2'd3) & snap_enable & shape_ok;

  always_ff @(posedge clk_core) begin
    if (launch) begin
      done_seen <= '0;
      run_cycles <= '0;
      mac_cycles <= '0;
      mac_span <= '0;
      mac_seen <= 1'b0;
    end else begin
      done_seen <= done_seen | done_in;
      if (busy_in) begin
        run_cycles <= run_cycles + 1'b1;
      end
      if (mac_in || mac_seen) begin
        mac_span <= mac_span + 1'b1;
      end
      if (mac_in) begin
        mac_seen <= 1'b1;
        mac_cycles <= mac_span + 1'b1;
      end
    end
  end

  assign hold_credits = acc_running;

  // SLOT FIELDS
  logic               rd_head_slot;
  logic               acc_slot;
  logic [REPLY_W-1:0] write_reply;

  assign write_reply = reply_waiting ? reply_out : {wr_error, wr_cause, wr_tag, wr_addr, wr_len, wr_reply_ends};

  assign rd_head_slot = rd_grant & (rd_state == RD_IDLE);
  assign acc_slot = rd_grant & (rd_state == RD_ACC_REPLY);

  assign slot_valid = line_go | rd_grant | wr_grant;
  assign slot_line = line_go;
  assign {slot_slice, slot_row, slot_bank} = rd_line;
  assign slot_mask = (rd_first_line ? rd_first_mask : '1) & ((rd_left == 6'd1) ? rd_last_mask : '1);

  always_comb begin
    slot_end = 1'b1;
    slot_dst = rd_reply_ends[11:6];
    slot_src = rd_reply_ends[5:0];
    slot_opcode = OP_ERROR;
    slot_tag = '0;
    slot_status = '0;
    slot_cause = '0;
    slot_addr = '0;
    slot_len = '0;
    if (line_go) begin
      slot_end = (rd_left == 6'd1);
    end else if (rd_head_slot) begin
      slot_end = ~rq_head_good;
      slot_dst = rq_head_reply_dst;
      slot_src = rq_head_reply_src;
      slot_opcode = rq_head_good ? OP_READ_DATA : OP_ERROR;
      slot_tag = rq_head_tag;
      slot_status = rq_head_good ? 4'd0 : rq_head_opcode;
      slot_cause = rq_head_good ? 3'd0 : rq_head_cause;
      if (rq_head_read) begin
        slot_addr = rq_head_addr;
        slot_len = rq_head_len;
      end
    end else if (acc_slot) begin
      slot_opcode = acc_error ? OP_ERROR : OP_ACC_DONE;
      slot_tag = acc_tag;
      slot_status = acc_error ? 4'(OP_ACC) : 4'd0;
      slot_cause = acc_error ? acc_cause : 3'd0;
    end else begin
      slot_opcode = write_reply[REPLY_W-1] ? OP_ERROR : OP_WRITE_ACK;
      slot_status = write_reply[REPLY_W-1] ? 4'(OP_WRITE) : 4'd0;
      slot_cause = write_reply[REPLY_W-1] ? write_reply[REPLY_W-2 -: 3] : 3'd0;
      {slot_tag, slot_addr, slot_len, slot_dst, slot_src} = write_reply[REPLY_W-5:0];
    end
  end

endmodule
