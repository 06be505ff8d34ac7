const
  WORDS: 3;
  LINE_WORDS: 2;
  NLINES: (WORDS + LINE_WORDS - 1) / LINE_WORDS;
  MAX_LEN: 2;
  NRANGES: MAX_LEN * WORDS - MAX_LEN * (MAX_LEN - 1) / 2;
  NREQ: 3;
  QUEUE_DEPTH: 2;                 -- receive credits, depth of each receive queue
  WBUF_DEPTH: 1;
  TXQ_DEPTH: 3;
  READ_LATENCY: 2;                -- line issue to data in the transmit queue
  ROUTER_DEPTH: 2;                -- router response buffer, credits held by the tile
  STAMP_MOD: 8;
  STAMP_START: 6;                 -- first stamp, so that the counter wraps inside a run
  ACC_CYCLES: 1;
  CHECK_LIVENESS: 1;

  -- rule variants, 1 is the rule set in force
  OVERLAP_ALL_OLDER: 1;           -- 0: a request checks only the running one of the other stream
  STAMP_MODULAR: 1;               -- 0: plain compare of stamp values
  HEAD_OWN_CYCLE: 1;              -- 0: a READ issues line 0 in its head cycle
  TX_ROUND_ROBIN: 1;              -- 0: fixed priority, read engine first, among ready producers
  OVERTAKE_LIMIT: 1;

  -- request sequence, 0 leaves every request free
  SCRIPT: 0;

type
  id_t: 0..NREQ-1;
  count_t: 0..NREQ;
  word_t: 0..WORDS-1;
  len_t: 1..MAX_LEN;
  line_t: 0..NLINES-1;
  range_t: 0..NRANGES-1;
  stamp_t: 0..STAMP_MOD-1;
  op_t: enum { OP_READ, OP_WRITE, OP_ACC };
  status_t: enum { UNSENT, SENT, ANSWERED };

  input_t: 0..(3 + 3 * NRANGES - 1);      -- idle, data flit, ACC, READ ranges, WRITE ranges and values

  request_t: record
    status: status_t;
    op: op_t;
    addr: word_t;
    len: len_t;
    value: boolean;
    expect: array [0..MAX_LEN-1] of boolean;
  end;

  idq_t: record
    n: 0..QUEUE_DEPTH;
    e: array [0..QUEUE_DEPTH-1] of id_t;
  end;

  wline_t: record
    id: id_t;
    index: line_t;
  end;

  slot_kind_t: enum { SLOT_HEAD, SLOT_LINE, SLOT_SINGLE };
  slot_t: record
    kind: slot_kind_t;
    id: id_t;
    age: 0..READ_LATENCY;
  end;

  read_mode_t: enum { RD_IDLE, RD_LINES, RD_ACC_RUN, RD_ACC_DONE };
  producer_t: enum { PROD_NONE, PROD_READ, PROD_WRITE };

var
  req: array [id_t] of request_t;
  next_id: count_t;
  ghost: array [word_t] of boolean;       -- memory in arrival order
  mem: array [word_t] of boolean;

  -- router, request side
  router_credits: 0..QUEUE_DEPTH;
  open_write: id_t;
  open_left: 0..NLINES;

  -- receive
  rx_valid: boolean;
  rx_head: boolean;
  rx_id: id_t;
  credits_owed: 0..QUEUE_DEPTH;
  readq: idq_t;
  writeq: idq_t;
  dataq: idq_t;

  -- read engine
  rd_mode: read_mode_t;
  rd_id: id_t;
  rd_next: line_t;
  acc_left: 0..ACC_CYCLES;

  -- write engine and write buffer
  wr_id: id_t;
  wr_popped: 0..NLINES;
  wr_ack: boolean;
  wbuf_n: 0..WBUF_DEPTH;
  wbuf: array [0..WBUF_DEPTH-1] of wline_t;

  -- transmit
  txq_n: 0..TXQ_DEPTH;
  txq: array [0..TXQ_DEPTH-1] of slot_t;
  tx_credits: 0..ROUTER_DEPTH;
  router_held: 0..ROUTER_DEPTH;
  tx_open: id_t;
  tx_left: 0..NLINES;
  tx_turn: producer_t;
  rd_overtaken: 0..OVERTAKE_LIMIT;
  wr_overtaken: 0..OVERTAKE_LIMIT;

-- GEOMETRY

function range_of(a: word_t; l: len_t): range_t;
var r: 0..NRANGES;
begin
  r := 0;
  for addr: word_t do
    for len: len_t do
      if addr + len <= WORDS then
        if addr = a & len = l then return r; end;
        r := r + 1;
      end;
    end;
  end;
  error "no such range";
end;

function range_addr(r: range_t): word_t;
begin
  for addr: word_t do
    for len: len_t do
      if addr + len <= WORDS then
        if range_of(addr, len) = r then return addr; end;
      end;
    end;
  end;
  error "no such range";
end;

function range_len(r: range_t): len_t;
begin
  for addr: word_t do
    for len: len_t do
      if addr + len <= WORDS then
        if range_of(addr, len) = r then return len; end;
      end;
    end;
  end;
  error "no such range";
end;

function first_line(i: id_t): line_t;
begin
  return req[i].addr / LINE_WORDS;
end;

function line_count(i: id_t): 1..NLINES;
begin
  return (req[i].addr + req[i].len - 1) / LINE_WORDS - req[i].addr / LINE_WORDS + 1;
end;

function bank_of(i: id_t; index: line_t): 0..1;
begin
  return (first_line(i) + index) % 2;
end;

function covers(i: id_t; w: word_t): boolean;
begin
  return w >= req[i].addr & w < req[i].addr + req[i].len;
end;

function in_line(i: id_t; index: line_t; w: word_t): boolean;
begin
  return covers(i, w) & w / LINE_WORDS = first_line(i) + index;
end;

function overlap(a: id_t; b: id_t): boolean;
begin
  return exists w: word_t do covers(a, w) & covers(b, w) end;
end;

-- DIRECTED SEQUENCES
-- 1: ACC, WRITE 0..2, then READ 4 three times (one-line reads of bank 0 back to back after the run)

function script_input(i: id_t): input_t;
begin
  if SCRIPT = 1 then
    if i = 0 then return 2; end;
    if i = 1 then return 3 + NRANGES + 2 * range_of(0, 3) + 1; end;
    return 3 + range_of(4, 1);
  end;
  return 0;
end;

-- ARRIVAL STAMPS

function stamp(i: id_t): stamp_t;
begin
  return (STAMP_START + i) % STAMP_MOD;
end;

function older(a: id_t; b: id_t): boolean;
var d: stamp_t;
begin
  if STAMP_MODULAR = 1 then
    d := (stamp(b) + STAMP_MOD - stamp(a)) % STAMP_MOD;
    return d != 0 & d < STAMP_MOD / 2;
  else
    return stamp(a) < stamp(b);
  end;
end;

function checked_older(a: id_t; b: id_t): boolean;
begin
  assert older(a, b) = (a < b) "stamp compare disagrees with arrival order";
  return older(a, b);
end;

-- START CONDITIONS

function write_live_lines(w: id_t): boolean;
begin
  if !isundefined(wr_id) then
    if wr_id = w & wr_popped < line_count(w) then return true; end;
  end;
  for k: 0..WBUF_DEPTH-1 do
    if k < wbuf_n then
      if wbuf[k].id = w then return true; end;
    end;
  end;
  return false;
end;

function read_may_start(r: id_t): boolean;
begin
  if OVERLAP_ALL_OLDER = 1 then
    for k: 0..QUEUE_DEPTH-1 do
      if k < writeq.n then
        if checked_older(writeq.e[k], r) & overlap(writeq.e[k], r) then return false; end;
      end;
    end;
  end;
  for w: id_t do
    if req[w].status != UNSENT & req[w].op = OP_WRITE then
      if write_live_lines(w) then
        if OVERLAP_ALL_OLDER = 0 then
          if overlap(w, r) then return false; end;
        else
          if checked_older(w, r) & overlap(w, r) then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

function write_may_start(w: id_t): boolean;
var e: id_t;
begin
  if rd_mode = RD_ACC_RUN | rd_mode = RD_ACC_DONE then return false; end;
  for k: 0..QUEUE_DEPTH-1 do
    if k < readq.n then
      e := readq.e[k];
      if req[e].op = OP_ACC then
        if checked_older(e, w) then return false; end;
      elsif OVERLAP_ALL_OLDER = 1 then
        if checked_older(e, w) & overlap(e, w) then return false; end;
      end;
    end;
  end;
  if rd_mode = RD_LINES then
    if OVERLAP_ALL_OLDER = 0 then
      if overlap(rd_id, w) then return false; end;
    else
      if checked_older(rd_id, w) & overlap(rd_id, w) then return false; end;
    end;
  end;
  return true;
end;

function acc_may_start(a: id_t): boolean;
begin
  if !isundefined(wr_id) | wbuf_n > 0 then return false; end;
  for s: 0..TXQ_DEPTH-1 do
    if s < txq_n then
      if txq[s].age > 0 then return false; end;
    end;
  end;
  for k: 0..QUEUE_DEPTH-1 do
    if k < writeq.n then
      if checked_older(writeq.e[k], a) then return false; end;
    end;
  end;
  return true;
end;

-- QUEUES

procedure idq_push(var q: idq_t; i: id_t);
begin
  assert q.n < QUEUE_DEPTH "receive queue overflow";
  q.e[q.n] := i;
  q.n := q.n + 1;
end;

procedure idq_pop(var q: idq_t);
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k + 1 < q.n then q.e[k] := q.e[k + 1]; end;
  end;
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure tx_push(kind: slot_kind_t; i: id_t; age: 0..READ_LATENCY);
begin
  assert txq_n < TXQ_DEPTH "transmit queue overflow";
  txq[txq_n].kind := kind;
  txq[txq_n].id := i;
  txq[txq_n].age := age;
  txq_n := txq_n + 1;
end;

procedure tx_pop();
begin
  for k: 0..TXQ_DEPTH-1 do
    if k + 1 < txq_n then txq[k] := txq[k + 1]; end;
  end;
  txq_n := txq_n - 1;
  undefine txq[txq_n];
end;

-- RESPONSE ORDER AT THE ROUTER

procedure response_arrives(i: id_t);
begin
  assert req[i].status = SENT "response to a request that is not outstanding";
  for j: id_t do
    if j < i & req[j].status = SENT then
      assert req[j].op != OP_ACC "response overtakes an earlier ACC";
      assert req[i].op != OP_ACC "ACC answered before an earlier request";
      assert req[j].op != req[i].op "response out of order within its stream";
    end;
  end;
  req[i].status := ANSWERED;
end;

procedure transmit();
var s: slot_t;
begin
  s := txq[0];
  switch s.kind
  case SLOT_HEAD:
    assert isundefined(tx_open) "head inside an open response";
    response_arrives(s.id);
    tx_open := s.id;
    tx_left := line_count(s.id);
  case SLOT_LINE:
    assert !isundefined(tx_open) "data flit with no response open";
    assert tx_open = s.id "data flit of another response";
    tx_left := tx_left - 1;
    if tx_left = 0 then
      undefine tx_open;
      undefine tx_left;
    end;
  case SLOT_SINGLE:
    assert isundefined(tx_open) "single flit inside an open response";
    response_arrives(s.id);
  end;
  tx_pop();
  tx_credits := tx_credits - 1;
  router_held := router_held + 1;
end;

-- DATAPATH

procedure read_line(i: id_t; index: line_t);
begin
  for w: word_t do
    if in_line(i, index, w) then
      assert mem[w] = req[i].expect[w - req[i].addr] "read returns data other than the earlier writes";
    end;
  end;
end;

procedure write_line(l: wline_t);
begin
  for w: word_t do
    if in_line(l.id, l.index, w) then mem[w] := req[l.id].value; end;
  end;
end;

startstate "reset"
begin
  for i: id_t do
    undefine req[i];
    req[i].status := UNSENT;
  end;
  next_id := 0;
  for w: word_t do
    ghost[w] := false;
    mem[w] := false;
  end;
  router_credits := QUEUE_DEPTH;
  undefine open_write;
  open_left := 0;
  rx_valid := false;
  undefine rx_head;
  undefine rx_id;
  credits_owed := 0;
  undefine readq; readq.n := 0;
  undefine writeq; writeq.n := 0;
  undefine dataq; dataq.n := 0;
  rd_mode := RD_IDLE;
  undefine rd_id;
  undefine rd_next;
  undefine acc_left;
  undefine wr_id;
  undefine wr_popped;
  wr_ack := false;
  wbuf_n := 0;
  undefine wbuf;
  txq_n := 0;
  undefine txq;
  tx_credits := ROUTER_DEPTH;
  router_held := 0;
  undefine tx_open;
  undefine tx_left;
  tx_turn := PROD_READ;
  rd_overtaken := 0;
  wr_overtaken := 0;
end;

-- ONE CORE CYCLE
-- input picks the flit the router sends, credit whether the router frees a response buffer entry.

ruleset input: input_t; credit: boolean do
rule "cycle"
  (input = 0 | router_credits > 0)
  & (input = 1 -> open_left > 0)
  & (input >= 2 -> (open_left = 0 & next_id < NREQ))
  & (input >= 2 & SCRIPT != 0 -> input = script_input(next_id))
  & (credit -> router_held > 0)
==>
var
  bank_read: 0..2;
  free: 0..TXQ_DEPTH;
  h: id_t;
  rd_want: boolean;
  rd_room: boolean;
  wr_want: boolean;
  wr_room: boolean;
  grant: producer_t;
  popped: boolean;
  wr_start: boolean;
  written: boolean;
  line: wline_t;
  k: 0..2 * NRANGES;
  i: id_t;
  acc_running: boolean;
begin
  acc_running := rd_mode = RD_ACC_RUN;

  -- READ DATA RETURN
  for s: 0..TXQ_DEPTH-1 do
    if s < txq_n then
      if txq[s].age > 0 then txq[s].age := txq[s].age - 1; end;
    end;
  end;

  -- TRANSMIT PORT
  free := TXQ_DEPTH - txq_n;
  if tx_credits > 0 then
    if txq_n > 0 then
      if txq[0].kind = SLOT_HEAD then
        if txq_n > 1 then
          if txq[1].age = 0 then transmit(); end;
        end;
      elsif txq[0].age = 0 then
        transmit();
      else
        assert isundefined(tx_open) "gap inside a read response";
      end;
    else
      assert isundefined(tx_open) "gap inside a read response";
    end;
  end;

  -- TRANSMIT ARBITRATION AT PACKET BOUNDARIES
  rd_want := false;
  rd_room := false;
  if rd_mode = RD_IDLE & readq.n > 0 then
    h := readq.e[0];
    if req[h].op = OP_READ then
      rd_want := read_may_start(h);
      rd_room := free >= 2;
    end;
  elsif rd_mode = RD_ACC_DONE then
    rd_want := true;
    rd_room := free >= 1;
  end;
  wr_want := wr_ack & rd_mode != RD_LINES;
  wr_room := free >= 1;

  grant := PROD_NONE;
  if TX_ROUND_ROBIN = 1 then
    if rd_want & (!wr_want | tx_turn = PROD_READ) then
      if rd_room then grant := PROD_READ; end;
    elsif wr_want then
      if wr_room then grant := PROD_WRITE; end;
    end;
  else
    if rd_want & rd_room then
      grant := PROD_READ;
    elsif wr_want & wr_room then
      grant := PROD_WRITE;
    end;
  end;

  if grant = PROD_READ then
    tx_turn := PROD_WRITE;
    rd_overtaken := 0;
    if wr_want then
      assert wr_overtaken < OVERTAKE_LIMIT "write response overtaken repeatedly";
      wr_overtaken := wr_overtaken + 1;
    end;
  elsif grant = PROD_WRITE then
    tx_turn := PROD_READ;
    wr_overtaken := 0;
    if rd_want then
      assert rd_overtaken < OVERTAKE_LIMIT "read response overtaken repeatedly";
      rd_overtaken := rd_overtaken + 1;
    end;
  end;

  wr_start := false;
  if isundefined(wr_id) & writeq.n > 0 & !acc_running then
    wr_start := write_may_start(writeq.e[0]);
  end;

  -- READ ENGINE
  bank_read := 2;
  switch rd_mode
  case RD_LINES:
    if free >= 1 then
      read_line(rd_id, rd_next);
      bank_read := bank_of(rd_id, rd_next);
      tx_push(SLOT_LINE, rd_id, READ_LATENCY);
      if rd_next + 1 = line_count(rd_id) then
        rd_mode := RD_IDLE;
        undefine rd_id;
        undefine rd_next;
      else
        rd_next := rd_next + 1;
      end;
    end;
  case RD_IDLE:
    if readq.n > 0 then
      h := readq.e[0];
      if req[h].op = OP_ACC then
        if acc_may_start(h) then
          idq_pop(readq);
          credits_owed := credits_owed + 1;
          rd_id := h;
          rd_mode := RD_ACC_RUN;
          acc_left := ACC_CYCLES;
        end;
      elsif grant = PROD_READ then
        idq_pop(readq);
        credits_owed := credits_owed + 1;
        tx_push(SLOT_HEAD, h, 0);
        if HEAD_OWN_CYCLE = 1 then
          rd_mode := RD_LINES;
          rd_id := h;
          rd_next := 0;
        else
          read_line(h, 0);
          bank_read := bank_of(h, 0);
          tx_push(SLOT_LINE, h, READ_LATENCY);
          if line_count(h) > 1 then
            rd_mode := RD_LINES;
            rd_id := h;
            rd_next := 1;
          end;
        end;
      end;
    end;
  case RD_ACC_RUN:
    acc_left := acc_left - 1;
    if acc_left = 0 then
      rd_mode := RD_ACC_DONE;
      undefine acc_left;
    end;
  case RD_ACC_DONE:
    if grant = PROD_READ then
      tx_push(SLOT_SINGLE, rd_id, 0);
      rd_mode := RD_IDLE;
      undefine rd_id;
    end;
  end;

  -- WRITE ENGINE
  if grant = PROD_WRITE then
    tx_push(SLOT_SINGLE, wr_id, 0);
    wr_ack := false;
    undefine wr_id;
    undefine wr_popped;
  end;
  if wr_start then
    h := writeq.e[0];
    idq_pop(writeq);
    credits_owed := credits_owed + 1;
    wr_id := h;
    wr_popped := 0;
  end;
  popped := false;
  if !isundefined(wr_id) & !wr_ack & dataq.n > 0 then
    assert dataq.e[0] = wr_id "write data queue out of step with the write engine";
    idq_pop(dataq);
    credits_owed := credits_owed + 1;
    line.id := wr_id;
    line.index := wr_popped;
    popped := true;
    wr_popped := wr_popped + 1;
    if wr_popped = line_count(wr_id) then wr_ack := true; end;
  end;

  -- WRITE PORT
  -- One line per cycle and the read has the bank. The oldest buffered line whose bank
  -- is free goes first, then the new line, which passes buffered lines of the other bank.
  written := false;
  for b: 0..WBUF_DEPTH-1 do
    if !written & b < wbuf_n then
      if bank_of(wbuf[b].id, wbuf[b].index) != bank_read then
        write_line(wbuf[b]);
        for c: 0..WBUF_DEPTH-1 do
          if c >= b & c + 1 < wbuf_n then wbuf[c] := wbuf[c + 1]; end;
        end;
        wbuf_n := wbuf_n - 1;
        undefine wbuf[wbuf_n];
        written := true;
      end;
    end;
  end;
  if popped then
    if !written & bank_of(line.id, line.index) != bank_read then
      write_line(line);
    else
      assert wbuf_n < WBUF_DEPTH "write buffer overflow";
      wbuf[wbuf_n] := line;
      wbuf_n := wbuf_n + 1;
    end;
  end;

  -- RECEIVE SORTING, never stalls
  if rx_valid then
    if rx_head then
      if req[rx_id].op = OP_WRITE then
        idq_push(writeq, rx_id);
      else
        idq_push(readq, rx_id);
      end;
    else
      idq_push(dataq, rx_id);
    end;
  end;

  -- ROUTER SENDS
  rx_valid := input != 0;
  undefine rx_head;
  undefine rx_id;
  if input = 1 then
    rx_head := false;
    rx_id := open_write;
    open_left := open_left - 1;
    if open_left = 0 then undefine open_write; end;
    router_credits := router_credits - 1;
  elsif input >= 2 then
    i := next_id;
    next_id := next_id + 1;
    rx_head := true;
    rx_id := i;
    router_credits := router_credits - 1;
    req[i].status := SENT;
    if input = 2 then
      req[i].op := OP_ACC;
    elsif input < 3 + NRANGES then
      req[i].op := OP_READ;
      req[i].addr := range_addr(input - 3);
      req[i].len := range_len(input - 3);
      for w: word_t do
        if covers(i, w) then req[i].expect[w - req[i].addr] := ghost[w]; end;
      end;
    else
      k := input - 3 - NRANGES;
      req[i].op := OP_WRITE;
      req[i].addr := range_addr(k / 2);
      req[i].len := range_len(k / 2);
      req[i].value := k % 2 = 1;
      for w: word_t do
        if covers(i, w) then ghost[w] := req[i].value; end;
      end;
      open_write := i;
      open_left := line_count(i);
    end;
  end;

  -- CREDIT RETURNS, one per cycle each way
  if credits_owed > 0 & !acc_running then
    credits_owed := credits_owed - 1;
    router_credits := router_credits + 1;
  end;
  if credit then
    router_held := router_held - 1;
    tx_credits := tx_credits + 1;
  end;
end;
end;

invariant "receive credits conserved"
  router_credits + credits_owed + (rx_valid ? 1 : 0) + readq.n + writeq.n + dataq.n = QUEUE_DEPTH;

invariant "transmit credits conserved"
  tx_credits + router_held = ROUTER_DEPTH;

liveness "every request answered"
  CHECK_LIVENESS = 0 | forall i: id_t do req[i].status != SENT end;
