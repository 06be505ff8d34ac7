const
  NREQ: 3;
  DEPTH: 2;                       -- receive credits, depth of each request queue
  DATAQ_DEPTH: DEPTH;             -- write data queue, short-packet markers included
  TXQ_DEPTH: 3;
  ROUTER_DEPTH: 2;                -- router response buffer, credits held by the tile
  WORDS: 2;                       -- one word per line at this level
  MAX_EXTRA: 1;                   -- surplus and stray data flits in one run
  CORE_RESETS: 0;
  FABRIC_RESETS: 0;
  COMMITS: 0;

  -- environment
  MALFORMED: 1;                   -- short and SINGLE writes, HEAD-framed READ and ACC, surplus and stray flits
  REQUEST_ERRORS: 1;              -- range errors and unknown opcodes
  ACC_REQUESTS: 1;
  DATA_REQUESTS: 1;               -- READ and WRITE
  REGISTERS_LOADED: 1;            -- start with the committed set (accelerator mode) loaded

  -- rule variants, 1 is the rule set in force
  REPUSH_WHEN_UNLOADED: 1;        -- 0: the fabric pushes again only when it sees the core reset end
  FIRST_CREDIT_AFTER_PEER: 1;     -- 0: a receiver may return its first credits while the peer is in reset
  FABRIC_RELEASE_AFTER_ACK: 1;    -- 0: the fabric may leave reset while the core still drives ack
  HOLDING_NOT_RESET: 1;           -- 0: the fabric reset clears the holding register
  ACK_FOLLOWS_REQ_IN_RESET: 1;    -- 0: the core reset clears the req synchronizer and ack

type
  id_t: 0..NREQ-1;
  count_t: 0..NREQ;
  word_t: 0..WORDS-1;
  len_t: 1..WORDS;
  version_t: 0..1;                -- 0 reset values (scratchpad), 1 the set software commits
  op_t: enum { OP_READ, OP_WRITE, OP_ACC, OP_BAD };
  kind_t: enum { HEAD, BODY, TAIL, SINGLE };
  status_t: enum { UNSENT, SENT, ANSWERED, LOST };
  code_t: enum { READ_DATA, WRITE_ACK, ACC_DONE, RESP_ERROR };
  cause_t: enum { CAUSE_NONE, CAUSE_RANGE, CAUSE_OPCODE, CAUSE_MODE, CAUSE_SHORT };

  request_t: record
    status: status_t;
    op: op_t;
    addr: word_t;
    len: len_t;
    value: boolean;
    single: boolean;              -- head sent as SINGLE
    lines: 0..WORDS;              -- data flits inside the length, as sent
    open: boolean;                -- the write still takes data flits
    expect: array [word_t] of boolean;
    need_version: version_t;      -- set software had seen pushed when the ACC was sent
    snapshot: version_t;          -- set the ACC ran on
  end;

  flit_t: record
    kind: kind_t;
    id: id_t;                     -- undefined for a stray data flit
  end;

  rflit_t: record
    kind: kind_t;
    code: code_t;
    cause: cause_t;
    id: id_t;
    data: boolean;
  end;

  idq_t: record
    n: 0..DEPTH;
    e: array [0..DEPTH-1] of id_t;
  end;

  dkind_t: enum { D_DATA, D_DATA_SHORT, D_SHORT };
  dentry_t: record
    kind: dkind_t;
    id: id_t;
  end;

  open_t: enum { OPEN_NONE, OPEN_WRITE, OPEN_DROP };
  rd_state_t: enum { RD_IDLE, ACC_RUN, ACC_RESPOND };
  wr_state_t: enum { WR_IDLE, WR_DATA, WR_RESPOND };

var
  req: array [id_t] of request_t;
  next_id: count_t;
  extra_left: 0..MAX_EXTRA;
  ghost: array [word_t] of boolean;

  -- router
  router_in_reset: boolean;
  router_credits: 0..DEPTH;
  router_first: 0..ROUTER_DEPTH;  -- response credits still to return after its reset
  router_open: open_t;
  router_open_id: id_t;
  router_held: 0..ROUTER_DEPTH;
  response_id: id_t;              -- READ_DATA being received
  response_left: 0..WORDS;

  -- tile, core domain
  core_in_reset: boolean;
  tile_first: 0..DEPTH;
  credits_owed: 0..DEPTH;
  tx_credits: 0..ROUTER_DEPTH;
  rx_open: open_t;
  rx_open_id: id_t;
  rx_open_lines: 0..WORDS;
  readq: idq_t;
  writeq: idq_t;
  dataq_n: 0..DATAQ_DEPTH;
  dataq: array [0..DATAQ_DEPTH-1] of dentry_t;
  rd_state: rd_state_t;
  rd_id: id_t;
  rd_cause: cause_t;
  wr_state: wr_state_t;
  wr_id: id_t;
  wr_lines: 0..WORDS;
  wr_cause: cause_t;
  txq_n: 0..TXQ_DEPTH;
  txq: array [0..TXQ_DEPTH-1] of rflit_t;
  mem: array [word_t] of boolean;
  core_version: version_t;
  core_loaded: boolean;
  core_req_seen: boolean;
  core_ack: boolean;
  core_resets_left: 0..CORE_RESETS;

  -- fabric domain and software
  fabric_in_reset: boolean;
  committed: version_t;
  dirty: boolean;
  holding: version_t;
  fabric_req: boolean;
  seen_ack: boolean;
  seen_loaded: boolean;
  seen_core_reset: boolean;
  fabric_resets_left: 0..FABRIC_RESETS;
  commits_left: 0..COMMITS;
  software_knows: version_t;

-- REQUEST FIELDS

function nlines(i: id_t): 0..WORDS;
begin
  if req[i].addr + req[i].len > WORDS then return 0; end;
  return req[i].len;
end;

function request_cause(i: id_t): cause_t;
begin
  if req[i].op = OP_BAD then return CAUSE_OPCODE; end;
  if req[i].op = OP_ACC then return CAUSE_NONE; end;
  if req[i].addr + req[i].len > WORDS then return CAUSE_RANGE; end;
  return CAUSE_NONE;
end;

function covers(i: id_t; w: word_t): boolean;
begin
  return w >= req[i].addr & w < req[i].addr + req[i].len;
end;

function overlap(a: id_t; b: id_t): boolean;
begin
  return exists w: word_t do covers(a, w) & covers(b, w) end;
end;

function valid_write(i: id_t): boolean;
begin
  return req[i].op = OP_WRITE & request_cause(i) = CAUSE_NONE;
end;

function valid_read(i: id_t): boolean;
begin
  return req[i].op = OP_READ & request_cause(i) = CAUSE_NONE;
end;

-- QUEUES

procedure idq_push(var q: idq_t; i: id_t);
begin
  assert q.n < DEPTH "request queue overflow";
  q.e[q.n] := i;
  q.n := q.n + 1;
end;

procedure idq_pop(var q: idq_t);
begin
  for k: 0..DEPTH-1 do
    if k + 1 < q.n then q.e[k] := q.e[k + 1]; end;
  end;
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure dataq_push(kind: dkind_t; i: id_t);
begin
  assert dataq_n < DATAQ_DEPTH "write data queue overflow";
  dataq[dataq_n].kind := kind;
  dataq[dataq_n].id := i;
  dataq_n := dataq_n + 1;
end;

procedure dataq_pop();
begin
  for k: 0..DATAQ_DEPTH-1 do
    if k + 1 < dataq_n then dataq[k] := dataq[k + 1]; end;
  end;
  dataq_n := dataq_n - 1;
  undefine dataq[dataq_n];
end;

procedure tx_push(kind: kind_t; code: code_t; cause: cause_t; i: id_t; data: boolean);
begin
  assert txq_n < TXQ_DEPTH "transmit queue overflow";
  txq[txq_n].kind := kind;
  txq[txq_n].code := code;
  if cause != CAUSE_NONE then txq[txq_n].cause := cause; end;
  txq[txq_n].id := i;
  if kind = BODY | kind = TAIL then txq[txq_n].data := data; end;
  txq_n := txq_n + 1;
end;

procedure consumed();
begin
  assert credits_owed < DEPTH "more credits owed than flits received";
  credits_owed := credits_owed + 1;
end;

function data_flits(): 0..DATAQ_DEPTH;
var n: 0..DATAQ_DEPTH;
begin
  n := 0;
  for k: 0..DATAQ_DEPTH-1 do
    if k < dataq_n then
      if dataq[k].kind != D_SHORT then n := n + 1; end;
    end;
  end;
  return n;
end;

-- ORDER AND LIVE REQUESTS IN THE TILE

function write_live(w: id_t): boolean;
begin
  for k: 0..DEPTH-1 do
    if k < writeq.n then
      if writeq.e[k] = w then return true; end;
    end;
  end;
  return wr_state != WR_IDLE & wr_id = w;
end;

function write_data_live(w: id_t): boolean;
begin
  for k: 0..DEPTH-1 do
    if k < writeq.n then
      if writeq.e[k] = w then return true; end;
    end;
  end;
  return wr_state = WR_DATA & wr_id = w;
end;

function read_may_start(r: id_t): boolean;
begin
  return forall w: id_t do
    !(w < r & valid_write(w) & write_data_live(w) & overlap(w, r))
  end;
end;

function write_may_start(w: id_t): boolean;
var e: id_t;
begin
  if rd_state = ACC_RUN | rd_state = ACC_RESPOND then return false; end;
  for k: 0..DEPTH-1 do
    if k < readq.n then
      e := readq.e[k];
      if e < w then
        if req[e].op = OP_ACC then return false; end;
        if valid_read(e) & valid_write(w) & overlap(e, w) then return false; end;
      end;
    end;
  end;
  return true;
end;

function acc_may_start(a: id_t): boolean;
begin
  return forall w: id_t do !(w < a & write_live(w)) end;
end;

-- ROUTER CHECKS

procedure answer(i: id_t; code: code_t; cause: cause_t);
begin
  assert req[i].status = SENT "response to a request that is not outstanding";
  for j: id_t do
    if j < i & req[j].status = SENT then
      assert req[j].op != OP_ACC | req[i].op = OP_BAD "response overtakes an earlier ACC";
      assert req[i].op != OP_ACC | req[j].op = OP_BAD "ACC answered before an earlier request";
      assert req[j].op != req[i].op | req[i].op = OP_BAD "response out of order within its stream";
    end;
  end;
  switch req[i].op
  case OP_READ:
    if request_cause(i) = CAUSE_NONE then
      assert code = READ_DATA "READ answered with another response";
    else
      assert code = RESP_ERROR & cause = request_cause(i) "READ error with the wrong cause";
    end;
  case OP_WRITE:
    if request_cause(i) != CAUSE_NONE then
      assert code = RESP_ERROR & cause = request_cause(i) "WRITE error with the wrong cause";
    elsif req[i].lines = nlines(i) then
      assert code = WRITE_ACK "complete WRITE not acknowledged";
    else
      assert !req[i].open "WRITE answered while its packet can still complete";
      assert code = RESP_ERROR & cause = CAUSE_SHORT "short WRITE not answered with ERROR short";
    end;
  case OP_ACC:
    assert !isundefined(req[i].snapshot) "ACC answered without a run";
    if req[i].snapshot = 1 then
      assert code = ACC_DONE "ACC in accelerator mode not answered with ACC_DONE";
    else
      assert code = RESP_ERROR & cause = CAUSE_MODE "ACC in scratchpad mode not answered with ERROR mode";
    end;
  case OP_BAD:
    assert code = RESP_ERROR & cause = CAUSE_OPCODE "unknown opcode not answered with ERROR opcode";
  end;
  req[i].status := ANSWERED;
end;

-- RESETS

procedure clear_core();
begin
  rx_open := OPEN_NONE;
  undefine rx_open_id;
  undefine rx_open_lines;
  undefine readq; readq.n := 0;
  undefine writeq; writeq.n := 0;
  dataq_n := 0; undefine dataq;
  rd_state := RD_IDLE; undefine rd_id; undefine rd_cause;
  wr_state := WR_IDLE; undefine wr_id; undefine wr_lines; undefine wr_cause;
  txq_n := 0; undefine txq;
  credits_owed := 0;
  tile_first := 0;
  tx_credits := 0;
  undefine core_version;
  core_loaded := false;
  if ACK_FOLLOWS_REQ_IN_RESET = 1 then
    core_ack := core_req_seen;
  else
    core_req_seen := false;
    core_ack := false;
  end;
end;

procedure clear_router();
begin
  router_credits := 0;
  router_first := 0;
  router_open := OPEN_NONE;
  undefine router_open_id;
  router_held := 0;
  undefine response_id;
  undefine response_left;
end;

startstate "power on"
begin
  for i: id_t do
    undefine req[i];
    req[i].status := UNSENT;
  end;
  next_id := 0;
  extra_left := MAX_EXTRA;
  for w: word_t do
    ghost[w] := false;
    mem[w] := false;
  end;
  core_req_seen := false;
  clear_core();
  clear_router();
  core_in_reset := false;
  router_in_reset := false;
  tile_first := DEPTH;
  router_first := ROUTER_DEPTH;
  core_resets_left := CORE_RESETS;
  fabric_in_reset := false;
  fabric_resets_left := FABRIC_RESETS;
  commits_left := COMMITS;
  fabric_req := false;
  seen_ack := false;
  undefine holding;
  seen_core_reset := false;
  if REGISTERS_LOADED = 1 then
    committed := 1;
    dirty := false;
    core_version := 1;
    core_loaded := true;
    seen_loaded := true;
    software_knows := 1;
  else
    committed := 0;
    dirty := true;
    seen_loaded := false;
    undefine software_knows;
  end;
end;

-- ROUTER: REQUEST LINK

procedure decode(f: flit_t);
var i: id_t;
begin
  assert !core_in_reset "request flit sent to a tile in reset";
  if f.kind = HEAD | f.kind = SINGLE then
    i := f.id;
    if rx_open = OPEN_WRITE then
      dataq_push(D_SHORT, rx_open_id);
    end;
    rx_open := OPEN_NONE;
    undefine rx_open_id;
    undefine rx_open_lines;
    if req[i].op = OP_WRITE then
      idq_push(writeq, i);
      if f.kind = HEAD then
        if request_cause(i) = CAUSE_NONE then
          rx_open := OPEN_WRITE;
          rx_open_id := i;
          rx_open_lines := 0;
        else
          rx_open := OPEN_DROP;
        end;
      end;
    else
      idq_push(readq, i);
      if f.kind = HEAD then rx_open := OPEN_DROP; end;
    end;
  elsif rx_open = OPEN_WRITE then
    i := rx_open_id;
    rx_open_lines := rx_open_lines + 1;
    if rx_open_lines = nlines(i) then
      dataq_push(D_DATA, i);
      rx_open := f.kind = TAIL ? OPEN_NONE : OPEN_DROP;
      undefine rx_open_id;
      undefine rx_open_lines;
    elsif f.kind = TAIL then
      dataq_push(D_DATA_SHORT, i);
      rx_open := OPEN_NONE;
      undefine rx_open_id;
      undefine rx_open_lines;
    else
      dataq_push(D_DATA, i);
    end;
  else
    consumed();
    if f.kind = TAIL then rx_open := OPEN_NONE; end;
  end;
end;

procedure router_send(kind: kind_t; i: id_t);
var f: flit_t;
begin
  assert !router_in_reset "router sends while in reset";
  router_credits := router_credits - 1;
  f.kind := kind;
  f.id := i;
  decode(f);
end;

procedure router_close();
begin
  if router_open = OPEN_WRITE then
    req[router_open_id].open := false;
  end;
  router_open := OPEN_NONE;
  undefine router_open_id;
end;

ruleset op: op_t; a: word_t; l: len_t; v: boolean; single: boolean do
rule "router sends a request head"
  !router_in_reset & router_credits > 0 & next_id < NREQ
  & (op = OP_READ | op = OP_WRITE | (a = 0 & l = 1))
  & (op = OP_WRITE | v = false)
  & (MALFORMED = 1 | single = (op != OP_WRITE))
  & (REQUEST_ERRORS = 1 | (op != OP_BAD & a + l <= WORDS))
  & (ACC_REQUESTS = 1 | op != OP_ACC)
  & (DATA_REQUESTS = 1 | op = OP_ACC | op = OP_BAD)
  & (op = OP_BAD -> single)
==>
var i: id_t;
begin
  i := next_id;
  next_id := next_id + 1;
  router_close();
  req[i].status := SENT;
  req[i].op := op;
  req[i].single := single;
  if op = OP_READ | op = OP_WRITE then
    req[i].addr := a;
    req[i].len := l;
  end;
  if op = OP_READ & request_cause(i) = CAUSE_NONE then
    for w: word_t do
      req[i].expect[w] := ghost[w];
    end;
  end;
  if op = OP_WRITE then
    req[i].value := v;
    req[i].lines := 0;
    req[i].open := !single & request_cause(i) = CAUSE_NONE;
    if req[i].open then
      router_open := OPEN_WRITE;
      router_open_id := i;
    elsif !single then
      router_open := OPEN_DROP;
    end;
  elsif !single then
    router_open := OPEN_DROP;
  end;
  if op = OP_ACC then
    if !isundefined(software_knows) then req[i].need_version := software_knows; end;
  end;
  router_send(single ? SINGLE : HEAD, i);
end;
end;

function well_formed_tail(tail: boolean): boolean;
begin
  if MALFORMED = 1 then return true; end;
  if router_open != OPEN_WRITE then return false; end;
  return tail = (req[router_open_id].lines + 1 = nlines(router_open_id));
end;

ruleset tail: boolean do
rule "router sends a data flit"
  !router_in_reset & router_credits > 0
  & (router_open = OPEN_WRITE | (MALFORMED = 1 & extra_left > 0))
  & well_formed_tail(tail)
==>
var i: id_t; f: flit_t;
begin
  assert !router_in_reset "router sends while in reset";
  router_credits := router_credits - 1;
  f.kind := tail ? TAIL : BODY;
  if router_open = OPEN_WRITE then
    i := router_open_id;
    f.id := i;
    ghost[req[i].addr + req[i].lines] := req[i].value;
    req[i].lines := req[i].lines + 1;
    if req[i].lines = nlines(i) then
      req[i].open := false;
      router_open := tail ? OPEN_NONE : OPEN_DROP;
      undefine router_open_id;
    elsif tail then
      router_close();
    end;
  else
    extra_left := extra_left - 1;
    if tail then router_close(); end;
  end;
  decode(f);
end;
end;

-- ROUTER: RESPONSE LINK

procedure router_receives(f: rflit_t);
begin
  assert !router_in_reset "response flit sent to a router in reset";
  switch f.kind
  case HEAD:
    assert isundefined(response_id) "HEAD inside an open response";
    assert f.code = READ_DATA "multi-flit response other than READ_DATA";
    answer(f.id, f.code, CAUSE_NONE);
    response_id := f.id;
    response_left := nlines(f.id);
  case BODY, TAIL:
    assert !isundefined(response_id) "data flit with no response open";
    assert f.id = response_id "data flit of another response";
    assert f.data = req[f.id].expect[req[f.id].addr + req[f.id].len - response_left]
      "READ_DATA differs from the writes that arrived before the READ";
    response_left := response_left - 1;
    assert (f.kind = TAIL) = (response_left = 0) "READ_DATA framing differs from its length";
    if response_left = 0 then
      undefine response_id;
      undefine response_left;
    end;
  case SINGLE:
    assert isundefined(response_id) "SINGLE inside an open response";
    assert f.code != READ_DATA "READ_DATA sent as SINGLE";
    answer(f.id, f.code, isundefined(f.cause) ? CAUSE_NONE : f.cause);
  end;
  assert router_held < ROUTER_DEPTH "response flit without buffer space in the router";
  router_held := router_held + 1;
end;

rule "router frees a response buffer entry"
  !router_in_reset & router_held > 0
==>
begin
  assert !core_in_reset "response credit returned to a tile in reset";
  router_held := router_held - 1;
  tx_credits := tx_credits + 1;
end;

rule "router returns a first response credit"
  !router_in_reset & router_first > 0 & (FIRST_CREDIT_AFTER_PEER = 0 | !core_in_reset)
==>
begin
  assert !core_in_reset "response credit returned to a tile in reset";
  router_first := router_first - 1;
  tx_credits := tx_credits + 1;
end;

-- TILE: CREDITS

rule "tile returns a credit"
  !core_in_reset & credits_owed > 0 & rd_state != ACC_RUN
==>
begin
  assert !router_in_reset "request credit returned to a router in reset";
  credits_owed := credits_owed - 1;
  router_credits := router_credits + 1;
end;

rule "tile returns a first request credit"
  !core_in_reset & tile_first > 0 & (FIRST_CREDIT_AFTER_PEER = 0 | !router_in_reset)
==>
begin
  assert !router_in_reset "request credit returned to a router in reset";
  tile_first := tile_first - 1;
  router_credits := router_credits + 1;
end;

-- TILE: READ ENGINE, ALSO ACC AND UNKNOWN OPCODES IN ARRIVAL ORDER

rule "read engine queues a READ_DATA response"
  !core_in_reset & rd_state = RD_IDLE & readq.n > 0
  & valid_read(readq.e[0]) & read_may_start(readq.e[0])
  & txq_n + 1 + nlines(readq.e[0]) <= TXQ_DEPTH
==>
var i: id_t; last: word_t;
begin
  i := readq.e[0];
  idq_pop(readq);
  consumed();
  tx_push(HEAD, READ_DATA, CAUSE_NONE, i, false);
  last := req[i].addr + req[i].len - 1;
  for w: word_t do
    if covers(i, w) then
      tx_push(w = last ? TAIL : BODY, READ_DATA, CAUSE_NONE, i, mem[w]);
    end;
  end;
end;

rule "read engine rejects a request"
  !core_in_reset & rd_state = RD_IDLE & readq.n > 0
  & (req[readq.e[0]].op = OP_BAD | (req[readq.e[0]].op = OP_READ & request_cause(readq.e[0]) != CAUSE_NONE))
  & txq_n < TXQ_DEPTH
==>
var i: id_t;
begin
  i := readq.e[0];
  idq_pop(readq);
  consumed();
  tx_push(SINGLE, RESP_ERROR, request_cause(i), i, false);
end;

rule "ACC starts"
  !core_in_reset & rd_state = RD_IDLE & readq.n > 0
  & req[readq.e[0]].op = OP_ACC & acc_may_start(readq.e[0]) & core_loaded
==>
var i: id_t;
begin
  i := readq.e[0];
  idq_pop(readq);
  consumed();
  rd_id := i;
  req[i].snapshot := core_version;
  if !isundefined(req[i].need_version) then
    assert core_version >= req[i].need_version "ACC runs on a set older than the one software saw pushed";
  end;
  if core_version = 1 then
    rd_state := ACC_RUN;
  else
    rd_state := ACC_RESPOND;
    rd_cause := CAUSE_MODE;
  end;
end;

rule "ACC run ends"
  !core_in_reset & rd_state = ACC_RUN
==>
begin
  rd_state := ACC_RESPOND;
end;

rule "ACC response"
  !core_in_reset & rd_state = ACC_RESPOND & txq_n < TXQ_DEPTH
==>
begin
  if isundefined(rd_cause) then
    tx_push(SINGLE, ACC_DONE, CAUSE_NONE, rd_id, false);
  else
    tx_push(SINGLE, RESP_ERROR, rd_cause, rd_id, false);
  end;
  rd_state := RD_IDLE;
  undefine rd_id;
  undefine rd_cause;
end;

-- TILE: WRITE ENGINE

rule "write engine starts a WRITE"
  !core_in_reset & wr_state = WR_IDLE & writeq.n > 0 & write_may_start(writeq.e[0])
==>
var i: id_t;
begin
  i := writeq.e[0];
  idq_pop(writeq);
  consumed();
  wr_id := i;
  if request_cause(i) != CAUSE_NONE then
    wr_state := WR_RESPOND;
    wr_cause := request_cause(i);
  elsif req[i].single then
    wr_state := WR_RESPOND;
    wr_cause := CAUSE_SHORT;
  else
    wr_state := WR_DATA;
    wr_lines := 0;
  end;
end;

rule "write engine takes a data entry"
  !core_in_reset & wr_state = WR_DATA & dataq_n > 0 & rd_state != ACC_RUN
==>
var d: dentry_t;
begin
  d := dataq[0];
  dataq_pop();
  assert d.id = wr_id "write data queue out of step with the write engine";
  if d.kind != D_SHORT then
    consumed();
    mem[req[wr_id].addr + wr_lines] := req[wr_id].value;
    wr_lines := wr_lines + 1;
  end;
  if d.kind != D_DATA then
    wr_state := WR_RESPOND;
    wr_cause := CAUSE_SHORT;
  elsif wr_lines = nlines(wr_id) then
    wr_state := WR_RESPOND;
  end;
end;

rule "write engine responds"
  !core_in_reset & wr_state = WR_RESPOND & txq_n < TXQ_DEPTH
==>
begin
  if isundefined(wr_cause) then
    tx_push(SINGLE, WRITE_ACK, CAUSE_NONE, wr_id, false);
  else
    tx_push(SINGLE, RESP_ERROR, wr_cause, wr_id, false);
  end;
  wr_state := WR_IDLE;
  undefine wr_id;
  undefine wr_lines;
  undefine wr_cause;
end;

-- TILE: TRANSMIT

rule "tile sends a response flit"
  !core_in_reset & txq_n > 0 & tx_credits > 0
==>
var f: rflit_t;
begin
  f := txq[0];
  tx_credits := tx_credits - 1;
  for k: 0..TXQ_DEPTH-1 do
    if k + 1 < txq_n then txq[k] := txq[k + 1]; end;
  end;
  txq_n := txq_n - 1;
  undefine txq[txq_n];
  router_receives(f);
end;

-- CORE SIDE OF THE REGISTER HANDSHAKE

function push_in_flight(): boolean;
begin
  return fabric_req | seen_ack;
end;

function core_may_load(): boolean;
begin
  if core_in_reset then return false; end;
  return (core_req_seen | fabric_req) & !core_ack;
end;

rule "core samples req"
  core_req_seen != fabric_req & (!core_in_reset | ACK_FOLLOWS_REQ_IN_RESET = 1)
==>
begin
  core_req_seen := fabric_req;
  if core_in_reset then core_ack := core_req_seen; end;
end;

rule "core loads the holding register"
  !core_in_reset & core_req_seen & !core_ack
==>
begin
  core_version := holding;
  core_loaded := true;
  core_ack := true;
end;

rule "core drops ack"
  !core_in_reset & !core_req_seen & core_ack
==>
begin
  core_ack := false;
end;

-- FABRIC SIDE

rule "fabric samples core status"
  !fabric_in_reset
  & (seen_ack != core_ack | seen_loaded != core_loaded | seen_core_reset != core_in_reset)
==>
begin
  if seen_core_reset & !core_in_reset then dirty := true; end;
  seen_ack := core_ack;
  seen_loaded := core_loaded;
  seen_core_reset := core_in_reset;
end;

rule "fabric starts a push"
  !fabric_in_reset & dirty & !push_in_flight()
==>
begin
  assert !core_may_load() "holding register changes while the core may load it";
  holding := committed;
  dirty := false;
  fabric_req := true;
end;

rule "fabric drops req"
  !fabric_in_reset & fabric_req & seen_ack
==>
begin
  fabric_req := false;
end;

rule "fabric pushes to an unloaded core"
  REPUSH_WHEN_UNLOADED = 1 & !fabric_in_reset & !dirty & !push_in_flight() & !seen_loaded
==>
begin
  dirty := true;
end;

rule "software commits"
  !fabric_in_reset & commits_left > 0
==>
begin
  commits_left := commits_left - 1;
  committed := 1;
  dirty := true;
end;

rule "software reads update_pending 0"
  !fabric_in_reset & !dirty & !push_in_flight()
  & (isundefined(software_knows) | software_knows != committed)
==>
begin
  software_knows := committed;
end;

-- RESETS

rule "core reset"
  core_resets_left > 0 & !core_in_reset & !router_in_reset
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  router_in_reset := true;
  clear_core();
  clear_router();
  for i: id_t do
    if req[i].status = SENT then req[i].status := LOST; end;
  end;
  for w: word_t do ghost[w] := mem[w]; end;
end;

rule "tile leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
  tile_first := DEPTH;
end;

rule "router leaves reset"
  router_in_reset
==>
begin
  router_in_reset := false;
  router_first := ROUTER_DEPTH;
end;

rule "fabric reset"
  fabric_resets_left > 0 & !fabric_in_reset
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_in_reset := true;
  committed := 0;
  dirty := true;
  fabric_req := false;
  if HOLDING_NOT_RESET = 0 then
    assert !core_may_load() "holding register changes while the core may load it";
    holding := 0;
  end;
  seen_ack := false;
  seen_loaded := false;
  seen_core_reset := false;
  undefine software_knows;
  for i: id_t do
    undefine req[i].need_version;
  end;
end;

rule "fabric leaves reset"
  fabric_in_reset & (FABRIC_RELEASE_AFTER_ACK = 0 | (!core_ack & !core_req_seen))
==>
begin
  fabric_in_reset := false;
end;

-- END OF A RUN

rule "all answered"
  next_id = NREQ & forall i: id_t do req[i].status != SENT end
==>
begin
end;

invariant "request credits conserved"
  core_in_reset | router_in_reset
  | router_credits + readq.n + writeq.n + data_flits() + credits_owed + tile_first = DEPTH;

invariant "response credits conserved"
  (core_in_reset | router_in_reset)
  | tx_credits + router_held + router_first = ROUTER_DEPTH;

liveness "every request answered"
  forall i: id_t do req[i].status != SENT end;
