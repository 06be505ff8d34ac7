module hma_response_checker
  import hma_pkg::*;
  import hma_tb_pkg::*;
(
  input  logic              clk,
  input  logic              valid,
  input  logic [FLIT_W-1:0] flit
);

  localparam int DEPTH = 8192;

  // Entry fields beside the expected flit
  localparam int STREAM_LSB = 316;
  localparam int ALT_FIRST_BIT = 315;
  localparam int ALT_SECOND_BIT = 314;
  localparam int FIGURE_BIT = 313;
  localparam int AT_LEAST_BIT = 312;                 // either of two shapes may run, so MAC cycles are a floor
  localparam int EPOCH_LSB = 296;
  localparam int PASSING_LSB = 292;                  // 1 + most responses that may pass this read, 0 for any
  localparam int PAIR_BIT = 288;                     // ACC_DONE and ERROR of one ACC, either may come

  // Counters start at their declarations, because the bench loads the expected
  // responses at time zero and an initial block here could run after that.
  logic [ENTRY_W-1:0] entries [0:DEPTH-1];
  int                 total = 0;
  bit                 resolved [DEPTH];
  int                 lists [4][$];                  // entry numbers of each stream, in order
  int                 next [4] = '{default: 0};      // first unresolved place in each list
  int                 lowest = 0;
  int                 acc_done = 0;
  int                 passed [4] = '{default: 0};    // responses of other streams since this one's last

  // Response in progress
  bit                 in_packet = 1'b0;
  int                 packet_stream;
  int                 place_a;
  int                 place_b;
  bit                 has_b;
  bit                 match_a;
  bit                 match_b;
  bit                 reported;
  int                 offset;

  function automatic int entry_stream(int number);
    return int'(entries[number + 1][STREAM_LSB +: 4]);
  endfunction

  function automatic int entry_epoch(int number);
    return int'(entries[number + 1][EPOCH_LSB +: 16]);
  endfunction

  function automatic logic [FLIT_W-1:0] entry_flit(int number);
    return entries[number + 1][FLIT_W-1:0];
  endfunction

  function automatic void load(string path);
    $readmemh(path, entries);
    total = int'(entries[0][31:0]);
    if (total <= 0 || total >= DEPTH) begin
      fail($sformatf("%s holds no usable count (%0d)", path, total));
      total = 0;
    end
    for (int i = 0; i < total; i++) begin
      resolved[i] = 1'b0;
      lists[entry_stream(i)].push_back(i);
    end
  endfunction

  // SCRIPT INTERFACE
  function automatic void advance();
    for (int s = 0; s < 4; s++) begin
      while (next[s] < lists[s].size() && resolved[lists[s][next[s]]]) next[s]++;
    end
    while (lowest < total && resolved[lowest]) lowest++;
  endfunction

  function automatic bit done_below(int count);
    advance();
    return lowest >= count || lowest >= total;
  endfunction

  function automatic int first_open();
    advance();
    return lowest;
  endfunction

  function automatic void purge(int count);
    for (int i = 0; i < count && i < total; i++) resolved[i] = 1'b1;
    for (int s = 0; s < 4; s++) passed[s] = 0;
    in_packet = 1'b0;
    advance();
  endfunction

  // COMPARISON
  function automatic string describe(logic [FLIT_W-1:0] value);
    return $sformatf("kind %0d opcode %0d tag %0d cause %0d flit %h",
                     value[PAYLOAD_W + HDR_KIND_LSB +: 2], value[PL_OPCODE_LSB +: 4],
                     value[PL_TAG_LSB +: 8], value[PL_CAUSE_LSB +: 8], value);
  endfunction

  function automatic bit same(int number, logic [FLIT_W-1:0] seen);
    logic [FLIT_W-1:0] wanted;
    logic [FLIT_W-1:0] care;
    wanted = entry_flit(number);
    care = '1;
    if (entry_stream(number) == STREAM_ACC) care[PL_RUN_CYCLES_LSB +: 64] = '0;
    return (seen & care) === (wanted & care);
  endfunction

  function automatic void acc_cycles(int number, logic [FLIT_W-1:0] seen);
    longint wanted;
    longint run_cycles;
    longint mac_cycles;
    wanted = longint'(entry_flit(number)[PL_MAC_CYCLES_LSB +: 32]);
    run_cycles = longint'(seen[PL_RUN_CYCLES_LSB +: 32]);
    mac_cycles = longint'(seen[PL_MAC_CYCLES_LSB +: 32]);
    if (entries[number + 1][AT_LEAST_BIT] ? mac_cycles < wanted : mac_cycles != wanted) begin
      fail($sformatf("ACC_DONE reports %0d MAC cycles, expected %0d (8 MACs per column in every cycle)",
                     mac_cycles, wanted));
    end
    if (run_cycles < mac_cycles) begin
      fail($sformatf("ACC_DONE reports %0d run cycles, fewer than its %0d MAC cycles", run_cycles, mac_cycles));
    end
    if (entries[number + 1][FIGURE_BIT] && mac_cycles > 0) begin
      $display("FIGURE acc_macs_per_column_cycle %0.4f", 8.0 * real'(wanted) / real'(mac_cycles));
      $display("NOTE acc run cycles %0d, MAC cycles %0d", run_cycles, mac_cycles);
    end
  endfunction

  function automatic void order_checks(int stream, int number);
    int epoch;
    epoch = entry_epoch(number);
    if ((stream == STREAM_READ || stream == STREAM_WRITE) && acc_done < epoch) begin
      fail($sformatf("a response to a request behind ACC %0d left before its ACC_DONE (%s)", epoch,
                     describe(entry_flit(number))));
    end
    if (stream == STREAM_ACC) begin
      for (int s = STREAM_READ; s <= STREAM_WRITE; s++) begin
        if (next[s] < lists[s].size() && entry_epoch(lists[s][next[s]]) <= epoch) begin
          fail($sformatf("ACC_DONE %0d left before an older response (%s)", epoch,
                         describe(entry_flit(lists[s][next[s]]))));
        end
      end
      acc_done++;
    end
  endfunction

  function automatic int packet_end(int stream, int place);
    logic [1:0] kind;
    while (place < lists[stream].size()) begin
      kind = entry_flit(lists[stream][place])[PAYLOAD_W + HDR_KIND_LSB +: 2];
      if (kind == KIND_TAIL || kind == KIND_SINGLE) break;
      place++;
    end
    return place;
  endfunction

  function automatic bit agrees(int place, logic [FLIT_W-1:0] seen);
    return place < lists[packet_stream].size() && same(lists[packet_stream][place], seen);
  endfunction

  function automatic void mismatch(logic [FLIT_W-1:0] seen);
    int place;
    place = place_a + offset;
    fail($sformatf("response mismatch on stream %0d, entry %0d, flit %0d: expected %s, seen %s",
                   packet_stream, lists[packet_stream][place_a], offset,
                   place < lists[packet_stream].size() ? describe(entry_flit(lists[packet_stream][place]))
                                                       : "no more flits",
                   describe(seen)));
    reported = 1'b1;
  endfunction

  function automatic void start(logic [FLIT_W-1:0] seen);
    int stream;
    int number;
    case (seen[PL_OPCODE_LSB +: 4])
      OP_READ_DATA: stream = STREAM_READ;
      OP_WRITE_ACK: stream = STREAM_WRITE;
      OP_ACC_DONE:  stream = STREAM_ACC;
      OP_ERROR: begin
        case (seen[PL_STATUS_LSB +: 8])
          8'(OP_READ):  stream = STREAM_READ;
          8'(OP_WRITE): stream = STREAM_WRITE;
          default:      stream = STREAM_OTHER;
        endcase
      end
      default: begin
        fail($sformatf("response with an unknown opcode: %s", describe(seen)));
        return;
      end
    endcase

    advance();
    if (stream == STREAM_OTHER) begin
      for (int k = next[stream]; k < lists[stream].size(); k++) begin
        number = lists[stream][k];
        if (!resolved[number] && same(number, seen)) begin
          resolved[number] = 1'b1;
          if (entries[number + 1][PAIR_BIT] && number > 0) begin
            resolved[number - 1] = 1'b1;
            acc_done++;
          end
          count_passing(stream);
          advance();
          return;
        end
      end
      fail($sformatf("unexpected ERROR response: %s", describe(seen)));
      return;
    end
    if (next[stream] >= lists[stream].size()) begin
      fail($sformatf("unexpected response on stream %0d: %s", stream, describe(seen)));
      return;
    end

    packet_stream = stream;
    place_a = next[stream];
    number = lists[stream][place_a];
    has_b = entries[number + 1][ALT_FIRST_BIT];
    place_b = has_b ? packet_end(stream, place_a) + 1 : place_a;
    order_checks(stream, number);
    if (entries[number + 1][PASSING_LSB +: 4] != 4'd0 && passed[stream] > int'(entries[number + 1][PASSING_LSB +: 4]) - 1) begin
      fail($sformatf("%0d responses passed the waiting response %s, at most %0d allowed", passed[stream],
                     describe(entry_flit(number)), int'(entries[number + 1][PASSING_LSB +: 4]) - 1));
    end
    offset = 0;
    reported = 1'b0;
    match_a = agrees(place_a, seen);
    match_b = has_b && agrees(place_b, seen);
    if (!(match_a || match_b)) mismatch(seen);
    offset = 1;
    if (seen[PAYLOAD_W + HDR_KIND_LSB +: 2] == KIND_HEAD) in_packet = 1'b1;
    else finish(seen);
  endfunction

  function automatic void count_passing(int stream);
    for (int s = 0; s < 4; s++) passed[s]++;
    passed[stream] = 0;
  endfunction

  function automatic void finish(logic [FLIT_W-1:0] seen);
    int last;
    int number;
    in_packet = 1'b0;
    number = lists[packet_stream][place_a];
    if ((match_a || match_b) && packet_stream == STREAM_ACC) acc_cycles(number, seen);
    if (packet_stream == STREAM_ACC && entries[number + 1][PAIR_BIT] && number + 1 < total) resolved[number + 1] = 1'b1;
    last = packet_end(packet_stream, has_b ? place_b : place_a);
    for (int k = place_a; k <= last && k < lists[packet_stream].size(); k++) resolved[lists[packet_stream][k]] = 1'b1;
    count_passing(packet_stream);
    advance();
  endfunction

  function automatic void data(logic [FLIT_W-1:0] seen);
    logic [1:0] kind;
    kind = seen[PAYLOAD_W + HDR_KIND_LSB +: 2];
    if (kind == KIND_HEAD || kind == KIND_SINGLE) begin
      fail($sformatf("response head inside an open response: %s", describe(seen)));
      finish(seen);
      start(seen);
      return;
    end
    match_a = match_a && agrees(place_a + offset, seen);
    match_b = match_b && agrees(place_b + offset, seen);
    if (!(match_a || match_b) && !reported) mismatch(seen);
    offset++;
    if (kind == KIND_TAIL) finish(seen);
  endfunction

  always @(posedge clk) begin
    if (valid === 1'b1) begin
      if (in_packet) data(flit);
      else start(flit);
    end
  end

endmodule
