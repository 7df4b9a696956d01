-- Cycle model of the ordering pipeline of the vector load-store unit.
-- One rule firing is one clock edge: every register takes its next value
-- from the state before the edge, as in the RTL.

const
  SEQ_SIZE: 8;           -- 3-bit sequence numbers
  HALF: 4;
  WINDOW: 2;             -- live sequence numbers span at most 2
  TABLE_SIZE: 2;
  MIRROR_SIZE: 2;
  SLOT_SIZE: 1;           -- one line request at the L2 at a time
  RECORD_SIZE: 1;

  -- rules as first written (true) or as decided (false)
  LITERAL_READ_AT_CHECK: false;  -- a scalar load takes its data in the cycle of its check
  LITERAL_OLDER_NEXT: false;     -- the compare sees only flags set at an earlier edge
  LITERAL_SPLIT: false;          -- age mask taken in C1, pointer test in C2

type
  seq_t: 0..SEQ_SIZE-1;
  line_t: 0..1;
  table_t: scalarset(TABLE_SIZE);
  mirror_t: 0..MIRROR_SIZE-1;
  slot_t: 0..SLOT_SIZE-1;
  record_t: scalarset(RECORD_SIZE);

  -- an op with vl = 0 or vstart >= vl behaves as a packet
  kind_t: enum { K_LOAD, K_STORE, K_CONFIG };
  bytes_t: enum { B_0, B_1, B_BOTH };
  slot_state_t: enum { S_FREE, S_QUEUED, S_WAIT, S_FILLED };
  scalar_state_t: enum { SC_IDLE, SC_HOLD, SC_WAIT, SC_ALLOC };
  action_t: enum {
    A_IDLE, A_OP, A_ACCESS, A_RECHECK, A_ALLOC, A_DRAIN, A_FREE, A_RESET
  };

  op_t: record
    kind: kind_t;
    seq: seq_t;
    first: line_t;
    last: line_t;
    bytes: bytes_t;
    data: boolean;
    expect: boolean;
  end;

  access_t: record
    line: line_t;
    bytes: bytes_t;
    store: boolean;
    data: boolean;
    vseq: seq_t;
    expect: boolean;
    value: boolean;      -- data read at the check, for the literal variant
  end;

  entry_t: record
    valid: boolean;      -- valid and in flight
    seq: seq_t;
    store: boolean;
    first: line_t;
    last: line_t;
    pending: 0..2;       -- L2 interface: requests entered and not answered
    last_sent: boolean;  -- L2 interface: the walker has finished the op
    clear_sent: boolean; -- L2 interface: inflight_clear raised
    expect: boolean;     -- checker: program-order value for a load
  end;

  mirror_entry_t: record
    valid: boolean;
    line: line_t;
    bytes: bytes_t;
    data: boolean;
    vseq: seq_t;
    older: boolean;
    drained: boolean;    -- checker: the store has reached the L2
  end;

  alloc_t: record
    valid: boolean;
    index: mirror_t;
    line: line_t;
    bytes: bytes_t;
    data: boolean;
    vseq: seq_t;
  end;

  record_entry_t: record
    valid: boolean;
    slot: slot_t;
    byte0: boolean;
    data: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    write: boolean;
    entry: table_t;
    line: line_t;
    data: boolean;       -- tracked byte: store data, or the line's value
    expect: boolean;     -- checker: program-order value for a load
  end;

  response_t: record
    valid: boolean;
    slot: slot_t;
    write: boolean;
    data: boolean;
    stale: boolean;      -- checker: request made before the reset
  end;

  -- the whole machine, so that one cycle can be compared with the next
  state_t: record
    -- core
    core_next: seq_t;
    core_live: array[seq_t] of boolean;
    ref_data: boolean;
    ref_known: boolean;
    marked: boolean;
    sc_state: scalar_state_t;
    sc: access_t;

    -- reset stages and the L2 drain
    reset1: boolean;
    reset2: boolean;
    drain: boolean;
    reset_done: boolean;

    -- extent stages
    e1_valid: boolean;
    e1: op_t;
    e2_valid: boolean;
    e2: op_t;
    next_seq: seq_t;

    -- handoff buffer and request walker
    hand_valid: boolean;
    hand: op_t;
    hand_entry: table_t;
    walk_valid: boolean;
    walk: op_t;
    walk_entry: table_t;
    walk_line: line_t;
    walk_seq: seq_t;

    -- range table and check pipeline
    table: array[table_t] of entry_t;
    clear_valid: boolean;
    clear_index: table_t;
    c0_valid: boolean;
    c0_line: line_t;
    c0_store: boolean;
    c0_vseq: seq_t;
    c1_valid: boolean;
    c1_line: line_t;
    c1_store: boolean;
    c1_vseq: seq_t;
    c1_ahead: boolean;
    c1_mask: array[table_t] of boolean;
    c3_valid: boolean;
    c3_stall: boolean;

    -- mirror
    west_alloc: alloc_t;
    west_free_valid: boolean;
    west_free: mirror_t;
    mirror: array[mirror_t] of mirror_entry_t;
    younger: array[mirror_t] of array[mirror_t] of boolean;
    records: array[record_t] of record_entry_t;

    -- L2 interface and L2
    slots: array[slot_t] of slot_entry_t;
    request_valid: boolean;
    request: slot_t;
    response_valid: boolean;
    response: response_t;
    owed: array[slot_t] of response_t;
    memory: boolean;
  end;

var
  s: state_t;

---------------------------------------------------------------------------
-- helpers

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SIZE - b) % SEQ_SIZE;
end;

function has_byte(b: bytes_t; x: 0..1): boolean;
begin
  return b = B_BOTH | (x = 0 & b = B_0) | (x = 1 & b = B_1);
end;

function bytes_overlap(a: bytes_t; b: bytes_t): boolean;
begin
  return a = B_BOTH | b = B_BOTH | a = b;
end;

-- the tracked byte is byte 0 of line 1
function tracked(line: line_t; b: bytes_t): boolean;
begin
  return line = 1 & has_byte(b, 0);
end;

function live_within(var o: state_t; span: seq_t): boolean;
begin
  return forall l: seq_t do o.core_live[l] -> dist(o.core_next, l) <= span end;
end;

function live_count(var o: state_t): 0..SEQ_SIZE;
var n: 0..SEQ_SIZE;
begin
  n := 0;
  for l: seq_t do
    if o.core_live[l] then n := n + 1; end;
  end;
  return n;
end;

function port_open(var o: state_t): boolean;
begin
  return !o.reset1 & !o.reset2;
end;

function l2_idle(var o: state_t): boolean;
begin
  return forall t: slot_t do !o.owed[t].valid end;
end;

-- mirror hit for a line request of the op at walk_seq
function counts_older(var o: state_t; m: mirror_t): boolean;
begin
  if LITERAL_OLDER_NEXT then
    return o.mirror[m].older;
  else
    return o.mirror[m].older | o.mirror[m].vseq = o.walk_seq;
  end;
end;

function hit(var o: state_t; m: mirror_t; l: line_t): boolean;
begin
  return o.mirror[m].valid & o.mirror[m].line = l & counts_older(o, m);
end;

function records_free(var o: state_t): 0..RECORD_SIZE;
var n: 0..RECORD_SIZE;
begin
  n := 0;
  for r: record_t do
    if !o.records[r].valid then n := n + 1; end;
  end;
  return n;
end;

function any_free_slot(var o: state_t): boolean;
begin
  return exists t: slot_t do o.slots[t].state = S_FREE end;
end;

function block_has_work(var o: state_t): boolean;
begin
  return o.e1_valid | o.e2_valid | o.hand_valid | o.walk_valid
    | o.request_valid | o.response_valid | o.clear_valid | o.drain
    | o.west_alloc.valid | o.west_free_valid
    | (exists i: table_t do o.table[i].valid end)
    | (exists r: record_t do o.records[r].valid end)
    | (exists t: slot_t do o.slots[t].state != S_FREE | o.owed[t].valid end);
end;

-- The scalar store buffer is the mirror as the core sees it: an alloc or a
-- free counts from the cycle it is sent, one edge before the mirror has it.
function sb_valid(var o: state_t; m: mirror_t): boolean;
begin
  return (o.mirror[m].valid & !(o.west_free_valid & o.west_free = m))
    | (o.west_alloc.valid & o.west_alloc.index = m);
end;

function sb_free_exists(var o: state_t): boolean;
begin
  return exists m: mirror_t do !sb_valid(o, m) end;
end;

-- oldest entry in the mirror with a given drain state; the store buffer
-- drains and frees in allocation order
function sb_oldest(var o: state_t; m: mirror_t; drained: boolean): boolean;
begin
  return o.mirror[m].valid & !(o.west_free_valid & o.west_free = m)
    & o.mirror[m].drained = drained
    & forall j: mirror_t do
        !(o.mirror[j].valid & !(o.west_free_valid & o.west_free = j) & o.younger[m][j])
      end;
end;

-- what a scalar load reads: the youngest store covering the byte, else the L2
function scalar_read(var o: state_t): boolean;
var found: boolean;
    best: mirror_t;
begin
  if o.west_alloc.valid then
    if tracked(o.west_alloc.line, o.west_alloc.bytes) then
      return o.west_alloc.data;
    end;
  end;
  found := false;
  for m: mirror_t do
    if o.mirror[m].valid & !(o.west_free_valid & o.west_free = m) then
      if tracked(o.mirror[m].line, o.mirror[m].bytes) then
        if !found | o.younger[m][best] then
          found := true;
          best := m;
        end;
      end;
    end;
  end;
  if found then
    return o.mirror[best].data;
  end;
  return o.memory;
end;

---------------------------------------------------------------------------
-- state updates

procedure clear_op(var op: op_t);
begin
  undefine op;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.seq;
  undefine e.store;
  undefine e.first;
  undefine e.last;
  undefine e.pending;
  undefine e.last_sent;
  undefine e.clear_sent;
  undefine e.expect;
end;

procedure clear_mirror(var x: state_t; m: mirror_t);
begin
  x.mirror[m].valid := false;
  undefine x.mirror[m].line;
  undefine x.mirror[m].bytes;
  undefine x.mirror[m].data;
  undefine x.mirror[m].vseq;
  undefine x.mirror[m].older;
  undefine x.mirror[m].drained;
  for j: mirror_t do
    x.younger[m][j] := false;
    x.younger[j][m] := false;
  end;
end;

procedure clear_record(var r: record_entry_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.byte0;
  undefine r.data;
end;

procedure clear_slot(var t: slot_entry_t);
begin
  t.state := S_FREE;
  undefine t.write;
  undefine t.entry;
  undefine t.line;
  undefine t.data;
  undefine t.expect;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.write;
  undefine r.data;
  undefine r.stale;
end;

procedure clear_access(var x: state_t);
begin
  x.sc_state := SC_IDLE;
  undefine x.sc;
end;

-- the scalar pipe, its store buffer and the vector unit drop everything
procedure reset_core(var x: state_t);
begin
  x.core_next := 0;
  for l: seq_t do x.core_live[l] := false; end;
  x.ref_known := false;
  undefine x.ref_data;
  clear_access(x);
end;

-- everything behind the second reset stage
procedure reset_block(var x: state_t);
begin
  x.drain := true;
  x.e1_valid := false;
  clear_op(x.e1);
  x.e2_valid := false;
  clear_op(x.e2);
  x.next_seq := 0;
  x.hand_valid := false;
  clear_op(x.hand);
  undefine x.hand_entry;
  x.walk_valid := false;
  clear_op(x.walk);
  undefine x.walk_entry;
  undefine x.walk_line;
  x.walk_seq := 0;
  for i: table_t do clear_entry(x.table[i]); end;
  x.clear_valid := false;
  undefine x.clear_index;
  x.c0_valid := false;
  undefine x.c0_line;
  undefine x.c0_store;
  undefine x.c0_vseq;
  x.c1_valid := false;
  undefine x.c1_line;
  undefine x.c1_store;
  undefine x.c1_vseq;
  undefine x.c1_ahead;
  for i: table_t do undefine x.c1_mask[i]; end;
  x.c3_valid := false;
  undefine x.c3_stall;
  x.west_alloc.valid := false;
  undefine x.west_alloc.index;
  undefine x.west_alloc.line;
  undefine x.west_alloc.bytes;
  undefine x.west_alloc.data;
  undefine x.west_alloc.vseq;
  x.west_free_valid := false;
  undefine x.west_free;
  for m: mirror_t do clear_mirror(x, m); end;
  for r: record_t do clear_record(x.records[r]); end;
  for t: slot_t do clear_slot(x.slots[t]); end;
  x.request_valid := false;
  undefine x.request;
  x.response_valid := false;
  clear_response(x.response);
end;

procedure complete(var x: state_t; q: seq_t);
begin
  assert x.core_live[q] "completion for a sequence number that is not outstanding";
  x.core_live[q] := false;
end;

procedure set_ref(var x: state_t; d: boolean);
begin
  x.ref_data := d;
  x.ref_known := true;
end;

startstate "power on"
begin
  undefine s;
  s.memory := false;
  s.marked := false;
  s.reset1 := false;
  s.reset2 := false;
  s.reset_done := false;
  for t: slot_t do clear_response(s.owed[t]); end;
  reset_core(s);
  reset_block(s);
  s.drain := false;
end;

---------------------------------------------------------------------------
-- one clock edge
--
-- action: what the core does in this cycle; kind, first, last, line, bytes,
-- store and data describe a new op or access; pick names the store buffer
-- entry for A_DRAIN and A_FREE; ready is l2_req_ready; answer and which
-- say whether the L2 offers the response owed for slot which; coop marks
-- the one input that always helps, for the deadlock check.

procedure cycle(action: action_t; kind: kind_t; first: line_t; last: line_t;
                line: line_t; bytes: bytes_t; store: boolean; data: boolean;
                pick: mirror_t; ready: boolean; answer: boolean; which: slot_t;
                coop: boolean);
var o: state_t;
    open: boolean;
    e1_moves: boolean;
    e2_moves: boolean;
    walk_takes: boolean;
    walk_done: boolean;
    written: boolean;
    free_entry: table_t;
    found: boolean;
    deliver: boolean;
    compare_valid: boolean;
    compare_ready: boolean;
    any: boolean;
    have: boolean;
    best: mirror_t;
    slot: slot_t;
    placed: boolean;
    forward: boolean;
    forward_record: record_t;
    fill: boolean;
    value: boolean;
    stall: boolean;
    index: mirror_t;
    accept: boolean;
    take_response: boolean;
    q: seq_t;
    clear_now: boolean;
    clear_pick: table_t;
    op: op_t;
begin
  o := s;
  open := port_open(o);
  deliver := open & action != A_RESET;

  -------------------------------------------------------------------------
  -- reset registers; the core shares rst_n and drops its work at once

  s.reset1 := action = A_RESET;
  s.reset2 := o.reset1;
  if action = A_RESET then
    s.reset_done := true;
    reset_core(s);
  end;

  -------------------------------------------------------------------------
  -- check pipeline: C0 at the pins, C1 beside the table, C2 compare, C3 out

  s.c0_valid := false;
  undefine s.c0_line;
  undefine s.c0_store;
  undefine s.c0_vseq;
  if open & (action = A_ACCESS | action = A_RECHECK) then
    s.c0_valid := true;
    if action = A_ACCESS then
      s.c0_line := line;
      s.c0_store := store;
      s.c0_vseq := o.core_next;
    else
      s.c0_line := o.sc.line;
      s.c0_store := o.sc.store;
      s.c0_vseq := o.sc.vseq;
    end;
  end;

  s.c1_valid := o.c0_valid;
  if o.c0_valid then
    s.c1_line := o.c0_line;
    s.c1_store := o.c0_store;
    s.c1_vseq := o.c0_vseq;
    s.c1_ahead := dist(o.c0_vseq, o.next_seq) != 0 & dist(o.c0_vseq, o.next_seq) < HALF;
    for i: table_t do
      s.c1_mask[i] := o.table[i].valid
        & dist(o.next_seq, o.table[i].seq) > dist(o.next_seq, o.c0_vseq)
        & (o.table[i].store | o.c0_store);
    end;
  else
    undefine s.c1_line;
    undefine s.c1_store;
    undefine s.c1_vseq;
    undefine s.c1_ahead;
    for i: table_t do undefine s.c1_mask[i]; end;
  end;

  s.c3_valid := o.c1_valid;
  if o.c1_valid then
    if LITERAL_SPLIT then
      stall := dist(o.c1_vseq, o.next_seq) != 0 & dist(o.c1_vseq, o.next_seq) < HALF;
    else
      stall := o.c1_ahead;
    end;
    for i: table_t do
      if o.table[i].valid then
        if o.c1_mask[i] & o.table[i].first <= o.c1_line & o.c1_line <= o.table[i].last then
          stall := true;
        end;
      end;
    end;
    s.c3_stall := stall;
  else
    undefine s.c3_stall;
  end;

  -------------------------------------------------------------------------
  -- core: the program, in order, one action a cycle

  -- the verdict in the C3 register, seen by the scalar pipe
  if deliver & o.c3_valid then
    assert o.sc_state = SC_WAIT "verdict with no check outstanding";
    if o.c3_stall then
      s.sc_state := SC_HOLD;
    elsif o.sc.store then
      s.sc_state := SC_ALLOC;
    else
      -- the scalar load takes its data now
      if LITERAL_READ_AT_CHECK then
        value := o.sc.value;
      else
        value := scalar_read(o);
      end;
      if !isundefined(o.sc.expect) then
        assert value = o.sc.expect "scalar load saw data out of program order";
      end;
      clear_access(s);
    end;
  end;

  if action = A_OP then
    op.kind := kind;
    op.seq := o.core_next;
    if kind != K_CONFIG then
      op.first := first;
      op.last := last;
      op.bytes := B_BOTH;
    end;
    if kind = K_STORE then
      op.data := data;
      if last = 1 then set_ref(s, data); end;
      if data then s.marked := true; end;
    end;
    if kind = K_LOAD & last = 1 & o.ref_known then
      op.expect := o.ref_data;
    end;
    assert !o.core_live[o.core_next] "sequence number reused while outstanding";
    s.core_live[o.core_next] := true;
    s.core_next := (o.core_next + 1) % SEQ_SIZE;
  end;

  if action = A_ACCESS then
    s.sc_state := SC_WAIT;
    s.sc.line := line;
    s.sc.bytes := bytes;
    s.sc.store := store;
    s.sc.vseq := o.core_next;
    if store then
      s.sc.data := data;
      if tracked(line, bytes) then set_ref(s, data); end;
      if data then s.marked := true; end;
    else
      if o.ref_known then s.sc.expect := o.ref_data; end;
      -- what the literal variant reads in the cycle of the check
      if LITERAL_READ_AT_CHECK then s.sc.value := scalar_read(o); end;
    end;
  end;

  if action = A_RECHECK then
    s.sc_state := SC_WAIT;
    if !o.sc.store & LITERAL_READ_AT_CHECK then
      s.sc.value := scalar_read(o);
    end;
  end;

  -- store buffer entry and alloc message
  if action = A_ALLOC then
    found := false;
    for m: mirror_t do
      if !found & !sb_valid(o, m) then
        found := true;
        index := m;
      end;
    end;
    assert found "store buffer full at alloc";
    clear_access(s);
  end;

  -- a store reaches the L2
  if action = A_DRAIN then
    if tracked(o.mirror[pick].line, o.mirror[pick].bytes) then
      s.memory := o.mirror[pick].data;
    end;
    s.mirror[pick].drained := true;
  end;

  -------------------------------------------------------------------------
  -- west edge registers of the mirror, then the mirror entries

  s.west_alloc.valid := open & action = A_ALLOC;
  if open & action = A_ALLOC then
    s.west_alloc.index := index;
    s.west_alloc.line := o.sc.line;
    s.west_alloc.bytes := o.sc.bytes;
    s.west_alloc.data := o.sc.data;
    s.west_alloc.vseq := o.sc.vseq;
  else
    undefine s.west_alloc.index;
    undefine s.west_alloc.line;
    undefine s.west_alloc.bytes;
    undefine s.west_alloc.data;
    undefine s.west_alloc.vseq;
  end;
  s.west_free_valid := open & action = A_FREE;
  if open & action = A_FREE then
    s.west_free := pick;
  else
    undefine s.west_free;
  end;

  -- older flags: set in the cycle after walk_seq equals vseq
  for m: mirror_t do
    if o.mirror[m].valid then
      if !o.mirror[m].older then
        if o.mirror[m].vseq = o.walk_seq then
          s.mirror[m].older := true;
          undefine s.mirror[m].vseq;
        end;
      end;
    end;
  end;

  if o.west_free_valid then
    assert o.mirror[o.west_free].valid "free of an empty mirror entry";
    clear_mirror(s, o.west_free);
  end;

  if o.west_alloc.valid then
    index := o.west_alloc.index;
    assert !o.mirror[index].valid "alloc to a valid mirror entry";
    s.mirror[index].valid := true;
    s.mirror[index].line := o.west_alloc.line;
    s.mirror[index].bytes := o.west_alloc.bytes;
    s.mirror[index].data := o.west_alloc.data;
    s.mirror[index].drained := false;
    if o.west_alloc.vseq = o.walk_seq then
      s.mirror[index].older := true;
      undefine s.mirror[index].vseq;
    else
      s.mirror[index].older := false;
      s.mirror[index].vseq := o.west_alloc.vseq;
      -- the walker must not be past the store's vseq
      assert dist(o.west_alloc.vseq, o.walk_seq) < HALF "alloc behind the line generator";
    end;
    for j: mirror_t do
      s.younger[index][j] := o.mirror[j].valid
        & !(o.west_free_valid & o.west_free = j);
      s.younger[j][index] := false;
    end;
  end;

  -------------------------------------------------------------------------
  -- L2: accepts the request register's request and performs it at once

  accept := o.request_valid & ready & open;
  assert !(accept & o.owed[o.request].valid) "tag reused while its response is owed";
  s.request_valid := o.request_valid & !accept;
  if accept then
    slot := o.request;
    undefine s.request;
    s.slots[slot].state := S_WAIT;
    if o.slots[slot].write then
      if o.slots[slot].line = 1 & !isundefined(o.slots[slot].data) then
        s.memory := o.slots[slot].data;
      end;
    end;
    s.owed[slot].valid := true;
    s.owed[slot].slot := slot;
    s.owed[slot].write := o.slots[slot].write;
    s.owed[slot].stale := false;
    if !o.slots[slot].write then
      if o.slots[slot].line = 1 then
        s.owed[slot].data := o.memory;
      else
        s.owed[slot].data := false;
      end;
    end;
  end;

  -------------------------------------------------------------------------
  -- L2 interface: response register, fill, forwarding records, clears

  -- a record of a filled slot is written; the fill waits meanwhile
  forward := false;
  for r: record_t do
    if !forward & o.records[r].valid then
      if o.slots[o.records[r].slot].state = S_FILLED then
        forward := true;
        forward_record := r;
      end;
    end;
  end;
  if forward then
    slot := o.records[forward_record].slot;
    if o.records[forward_record].byte0 & o.slots[slot].line = 1 then
      s.slots[slot].data := o.records[forward_record].data;
    end;
    clear_record(s.records[forward_record]);
  end;

  -- the response register: a fill is written, an ack frees its slot
  fill := o.response_valid & !forward;
  s.response_valid := o.response_valid & !fill;
  if fill then
    clear_response(s.response);
    slot := o.response.slot;
    if o.drain then
      -- dropped
    else
      if o.response.write then
        clear_slot(s.slots[slot]);
      else
        s.slots[slot].state := S_FILLED;
        s.slots[slot].data := o.response.data;
      end;
    end;
  end;

  -- a filled slot with no record left is ready: the load takes its bytes
  for t: slot_t do
    if o.slots[t].state = S_FILLED & !o.slots[t].write
       & !(exists r: record_t do o.records[r].valid & o.records[r].slot = t end)
       & !(forward & o.records[forward_record].slot = t) then
      if !isundefined(o.slots[t].expect) then
        assert o.slots[t].data = o.slots[t].expect "vector load saw data out of program order";
      end;
      clear_slot(s.slots[t]);
    end;
  end;

  -- L2 responses: l2_rsp_ready is high while the response register is free
  -- or emptying; after reset every response is dropped until l2_idle
  take_response := open & answer & o.owed[which].valid & (!o.response_valid | fill);
  if take_response then
    clear_response(s.owed[which]);
    if o.drain then
      -- dropped
    else
      assert !o.owed[which].stale "response from before the reset reached a line slot";
      assert o.slots[which].state = S_WAIT "response for a slot not waiting for one";
      s.response_valid := true;
      s.response := o.owed[which];
      s.table[o.slots[which].entry].pending := o.table[o.slots[which].entry].pending - 1;
    end;
  end;
  if open & o.drain & l2_idle(o) then
    s.drain := false;
  end;

  -- inflight_clear: raised for one cycle, lowest entry first
  clear_now := false;
  for i: table_t do
    if !clear_now & o.table[i].valid then
      if o.table[i].last_sent & o.table[i].pending = 0 & !o.table[i].clear_sent then
        clear_now := true;
        clear_pick := i;
      end;
    end;
  end;
  s.clear_valid := clear_now;
  if clear_now then
    s.clear_index := clear_pick;
    s.table[clear_pick].clear_sent := true;
  else
    undefine s.clear_index;
  end;
  if o.clear_valid then
    q := o.table[o.clear_index].seq;
    clear_entry(s.table[o.clear_index]);
    if deliver then complete(s, q); end;
  end;

  -------------------------------------------------------------------------
  -- request walker and the mirror compare

  walk_done := false;
  -- after reset no request enters before l2_idle has been seen
  -- The model's walker waits for an empty request register, one cycle more
  -- than the RTL, which keeps the state count within the time limit.
  compare_valid := o.walk_valid & o.walk.kind != K_CONFIG & !o.request_valid
                   & any_free_slot(o) & !o.drain;
  if compare_valid then
    any := false;
    have := false;
    compare_ready := true;
    for m: mirror_t do
      if hit(o, m, o.walk_line) then
        any := true;
        if o.walk.kind = K_STORE then
          if bytes_overlap(o.mirror[m].bytes, o.walk.bytes) then
            compare_ready := false;
          end;
        elsif has_byte(o.mirror[m].bytes, 0) then
          if !have | o.younger[m][best] then
            have := true;
            best := m;
          end;
        end;
      end;
    end;
    if o.walk.kind = K_LOAD & any & records_free(o) = 0 then
      compare_ready := false;
    end;
    if compare_ready then
      found := false;
      for t: slot_t do
        if !found & o.slots[t].state = S_FREE then
          found := true;
          slot := t;
        end;
      end;
      s.slots[slot].state := S_QUEUED;
      s.slots[slot].write := o.walk.kind = K_STORE;
      s.slots[slot].entry := o.walk_entry;
      s.slots[slot].line := o.walk_line;
      if o.walk.kind = K_STORE & o.walk_line = 1 then
        s.slots[slot].data := o.walk.data;
      end;
      if o.walk.kind = K_LOAD & o.walk_line = 1 & !isundefined(o.table[o.walk_entry].expect) then
        s.slots[slot].expect := o.table[o.walk_entry].expect;
      end;
      if o.walk.kind = K_LOAD & any then
        placed := false;
        for r: record_t do
          if !placed & !o.records[r].valid then
            placed := true;
            s.records[r].valid := true;
            s.records[r].slot := slot;
            s.records[r].byte0 := have;
            if have then s.records[r].data := o.mirror[best].data; end;
          end;
        end;
      end;
      s.request_valid := true;
      s.request := slot;
      s.table[o.walk_entry].pending := s.table[o.walk_entry].pending + 1;
      if o.walk_line = o.walk.last then
        walk_done := true;
        s.table[o.walk_entry].last_sent := true;
      else
        s.walk_line := o.walk_line + 1;
      end;
    end;
  end;
  if o.walk_valid & o.walk.kind = K_CONFIG then
    -- a packet or an empty op completes as the walker reaches it
    walk_done := true;
    if deliver then complete(s, o.walk.seq); end;
  end;

  walk_takes := o.hand_valid & (!o.walk_valid | walk_done);
  if walk_takes then
    s.walk_valid := true;
    s.walk := o.hand;
    if o.hand.kind != K_CONFIG then
      s.walk_entry := o.hand_entry;
    else
      undefine s.walk_entry;
    end;
    if o.hand.kind != K_CONFIG then
      s.walk_line := o.hand.first;
    else
      undefine s.walk_line;
    end;
    s.walk_seq := o.hand.seq;
  elsif walk_done then
    s.walk_valid := false;
    clear_op(s.walk);
    undefine s.walk_entry;
    undefine s.walk_line;
    s.walk_seq := (o.walk.seq + 1) % SEQ_SIZE;
  end;

  -------------------------------------------------------------------------
  -- command queue and extent: table write and next-extent pointer

  found := false;
  for i: table_t do
    if !found & !o.table[i].valid then
      found := true;
      free_entry := i;
    end;
  end;
  e2_moves := o.e2_valid & (!o.hand_valid | walk_takes)
              & (o.e2.kind = K_CONFIG | found);
  if e2_moves then
    s.hand_valid := true;
    s.hand := o.e2;
    assert o.e2.seq = o.next_seq "op out of sequence at the extent stage";
    s.next_seq := (o.next_seq + 1) % SEQ_SIZE;
    if o.e2.kind != K_CONFIG then
      s.hand_entry := free_entry;
      s.table[free_entry].valid := true;
      s.table[free_entry].seq := o.e2.seq;
      s.table[free_entry].store := o.e2.kind = K_STORE;
      s.table[free_entry].first := o.e2.first;
      s.table[free_entry].last := o.e2.last;
      s.table[free_entry].pending := 0;
      s.table[free_entry].last_sent := false;
      s.table[free_entry].clear_sent := false;
      if o.e2.kind = K_LOAD & !isundefined(o.e2.expect) then
        s.table[free_entry].expect := o.e2.expect;
      end;
    else
      undefine s.hand_entry;
    end;
  elsif walk_takes then
    s.hand_valid := false;
    clear_op(s.hand);
    undefine s.hand_entry;
  end;

  e1_moves := o.e1_valid & (!o.e2_valid | e2_moves);
  if e1_moves then
    s.e2_valid := true;
    s.e2 := o.e1;
  elsif e2_moves then
    s.e2_valid := false;
    clear_op(s.e2);
  end;

  -- The command port feeds the first extent stage. The four-entry queue in
  -- front of it only adds delay, which the pointer test covers in the same
  -- way as the two extent stages, and is left out.
  if open & action = A_OP then
    assert !o.e1_valid | e1_moves "command sent while the extent stage is full";
    s.e1_valid := true;
    s.e1 := op;
  elsif e1_moves then
    s.e1_valid := false;
    clear_op(s.e1);
  end;

  -------------------------------------------------------------------------
  -- the second reset stage clears the block

  if o.reset2 then
    for t: slot_t do
      if s.owed[t].valid then s.owed[t].stale := true; end;
    end;
    reset_block(s);
  end;

  -------------------------------------------------------------------------
  -- deadlock: under the helping input, something must move

  if coop & block_has_work(o) then
    assert s != o "the block is stuck";
  end;
end;

---------------------------------------------------------------------------
-- the inputs of one cycle

-- core actions that are legal in the state before the edge
function legal(var o: state_t; action: action_t; kind: kind_t; first: line_t; last: line_t;
               line: line_t; bytes: bytes_t; store: boolean; data: boolean;
               pick: mirror_t): boolean;
begin
  switch action
  case A_IDLE:
    return true;
  case A_OP:
    -- vi_cmd_ready comes from a register: free queue entry
    return port_open(o) & !o.e1_valid & first <= last
      & (kind = K_CONFIG -> (first = 0 & last = 0 & !data))
      -- two-line ops, and a store that misses the tracked line
      & (kind = K_LOAD -> (first = 0 & last = 1 & !data))
      & (kind = K_STORE -> first = 0)
      & (data -> (kind = K_STORE & last = 1 & !o.marked))
      & live_count(o) < WINDOW & live_within(o, WINDOW - 1)
      & o.sc_state != SC_ALLOC
      & (o.sc_state = SC_IDLE | (!o.sc.store & kind != K_STORE));
  case A_ACCESS:
    return port_open(o) & o.sc_state = SC_IDLE & !o.c3_valid
      -- byte merges are left to the message model
      & line = 1 & bytes = B_0
      & (!store -> (bytes = B_0 & !data))
      & (data -> (store & tracked(line, bytes) & !o.marked))
      & (store -> sb_free_exists(o));
  case A_RECHECK:
    return port_open(o) & o.sc_state = SC_HOLD & !o.c3_valid;
  case A_ALLOC:
    return port_open(o) & o.sc_state = SC_ALLOC;
  case A_DRAIN:
    return port_open(o) & sb_oldest(o, pick, false);
  case A_FREE:
    return port_open(o) & sb_oldest(o, pick, true);
  case A_RESET:
    return !o.reset_done;
  else
    return false;
  end;
end;

-- L2 inputs: l2_req_ready, and whether the response owed for slot which
-- is offered
function offer_ok(answer: boolean; which: slot_t): boolean;
begin
  return answer ? s.owed[which].valid : which = 0;
end;

-- l2_req_ready low matters only while a request waits
function ready_ok(ready: boolean): boolean;
begin
  return ready | s.request_valid;
end;

-- pick names the store buffer entry of a drain or free and is unused otherwise
ruleset ready: boolean; answer: boolean; which: slot_t; pick: mirror_t do
  rule "clock, core idle"
    offer_ok(answer, which) & ready_ok(ready) & pick = 0
  ==>
  begin
    cycle(A_IDLE, K_LOAD, 0, 0, 0, B_0, false, false, pick, ready, answer, which, false);
  end;

  ruleset kind: kind_t; first: line_t; last: line_t; data: boolean do
    rule "clock, core sends op"
      offer_ok(answer, which) & ready_ok(ready) & pick = 0
      & legal(s, A_OP, kind, first, last, 1, B_0, false, data, pick)
    ==>
    begin
      cycle(A_OP, kind, first, last, 1, B_0, false, data, pick, ready, answer, which, false);
    end;
  end;

  ruleset line: line_t; bytes: bytes_t; store: boolean; data: boolean do
    rule "clock, core presents new access"
      offer_ok(answer, which) & ready_ok(ready) & pick = 0
      & legal(s, A_ACCESS, K_LOAD, 0, 0, line, bytes, store, data, pick)
    ==>
    begin
      cycle(A_ACCESS, K_LOAD, 0, 0, line, bytes, store, data, pick, ready, answer, which, false);
    end;
  end;

  rule "clock, core presents access again"
    offer_ok(answer, which) & ready_ok(ready) & pick = 0
    & legal(s, A_RECHECK, K_LOAD, 0, 0, 1, B_0, false, false, pick)
  ==>
  begin
    cycle(A_RECHECK, K_LOAD, 0, 0, 1, B_0, false, false, pick, ready, answer, which, false);
  end;

  rule "clock, core allocates store"
    offer_ok(answer, which) & ready_ok(ready) & pick = 0
    & legal(s, A_ALLOC, K_LOAD, 0, 0, 1, B_0, false, false, pick)
  ==>
  begin
    cycle(A_ALLOC, K_LOAD, 0, 0, 1, B_0, false, false, pick, ready, answer, which, false);
  end;

    rule "clock, store reaches the L2"
      offer_ok(answer, which) & ready_ok(ready)
      & legal(s, A_DRAIN, K_LOAD, 0, 0, 1, B_0, false, false, pick)
    ==>
    begin
      cycle(A_DRAIN, K_LOAD, 0, 0, 1, B_0, false, false, pick, ready, answer, which, false);
    end;

    rule "clock, core frees store"
      offer_ok(answer, which) & ready_ok(ready)
      & legal(s, A_FREE, K_LOAD, 0, 0, 1, B_0, false, false, pick)
    ==>
    begin
      cycle(A_FREE, K_LOAD, 0, 0, 1, B_0, false, false, pick, ready, answer, which, false);
    end;

  rule "clock, rst_n low"
    offer_ok(answer, which) & ready_ok(ready) & pick = 0
    & legal(s, A_RESET, K_LOAD, 0, 0, 1, B_0, false, false, pick)
  ==>
  begin
    cycle(A_RESET, K_LOAD, 0, 0, 1, B_0, false, false, pick, ready, answer, which, false);
  end;
end;

-- the helping input: l2_req_ready high, a response offered if one is owed,
-- and the core draining, freeing or allocating its oldest store; no new work
function helping_action(var o: state_t; pick: mirror_t): action_t;
begin
  if port_open(o) & exists m: mirror_t do sb_oldest(o, m, false) end then
    return sb_oldest(o, pick, false) ? A_DRAIN : A_RESET;
  elsif port_open(o) & exists m: mirror_t do sb_oldest(o, m, true) end then
    return sb_oldest(o, pick, true) ? A_FREE : A_RESET;
  elsif port_open(o) & o.sc_state = SC_ALLOC & sb_free_exists(o) then
    return A_ALLOC;
  else
    return A_IDLE;
  end;
end;

ruleset which: slot_t; pick: mirror_t do
  rule "clock, helping input"
    (s.owed[which].valid | forall t: slot_t do !s.owed[t].valid end)
    & helping_action(s, pick) != A_RESET
  ==>
  begin
    cycle(helping_action(s, pick), K_LOAD, 0, 0, 0, B_0, false, false, pick, true,
          s.owed[which].valid, which, true);
  end;
end;

---------------------------------------------------------------------------
-- properties

invariant "live ops within the window"
  live_within(s, WINDOW);

invariant "records name waiting load slots"
  forall r: record_t do
    s.records[r].valid -> (s.slots[s.records[r].slot].state != S_FREE
                           & !s.slots[s.records[r].slot].write)
  end;

