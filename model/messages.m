-- Message-level model of scalar-vector ordering in the vector load-store unit.
-- Each rule is one message or one step of a unit, and units interleave freely.

const
  SEQ_SIZE: 8;           -- 3-bit sequence numbers
  HALF: 4;
  WINDOW: 2;             -- live sequence numbers span at most 2
  TABLE_SIZE: 2;
  MIRROR_SIZE: 2;
  SLOT_SIZE: 2;
  RECORD_SIZE: 1;
  LINK_DEPTH: 2;         -- responses the L2 can owe

  -- rules as first written (true) or as decided (false)
  LITERAL_REACH: false;      -- the line generator sees only ops with a table entry
  LITERAL_DISPATCH: false;   -- a vector store may pass a scalar load still being checked
  LITERAL_WINDOW: false;     -- the core bounds only the count of live ops
  LITERAL_FREE: false;       -- the store buffer frees entries in any order
  LITERAL_NO_DRAIN: false;   -- no response drain after reset

type
  seq_t: 0..SEQ_SIZE-1;
  line_t: 0..1;
  -- entries of one table are interchangeable, so the checker may merge
  -- states that differ only in which entry holds what
  table_t: scalarset(TABLE_SIZE);
  mirror_t: scalarset(MIRROR_SIZE);
  slot_t: scalarset(SLOT_SIZE);
  record_t: scalarset(RECORD_SIZE);
  link_t: scalarset(LINK_DEPTH);

  -- an op with vl = 0 or vstart >= vl behaves as a packet
  kind_t: enum { K_LOAD, K_STORE, K_CONFIG };
  bytes_t: enum { B_0, B_1, B_BOTH };
  slot_state_t: enum { S_FREE, S_FILL, S_ACK };
  block_state_t: enum { B_RUN, B_DRAIN };

  op_t: record
    kind: kind_t;
    seq: seq_t;
    first: line_t;
    last: line_t;
    bytes: bytes_t;      -- bytes touched in each line of the extent
    data: boolean;       -- store: value written to the tracked byte
    expect: boolean;     -- load: program-order value of the tracked byte
  end;

  access_t: record
    line: line_t;
    bytes: bytes_t;
    store: boolean;
    data: boolean;
    vseq: seq_t;
    expect: boolean;
  end;

  table_entry_t: record
    valid: boolean;      -- valid and in flight are one bit
    op: op_t;
    started: boolean;
    next_line: line_t;
    lines_done: boolean;
    outstanding: 0..2;
  end;

  -- store buffer entry and its mirror entry
  mirror_entry_t: record
    valid: boolean;
    line: line_t;
    bytes: bytes_t;
    data: boolean;
    vseq: seq_t;
    older: boolean;
    drained: boolean;
  end;

  record_entry_t: record
    valid: boolean;
    slot: slot_t;
    byte0: boolean;
    data: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    entry: table_t;
    line: line_t;
  end;

  response_t: record
    valid: boolean;
    slot: slot_t;
    write: boolean;
    data: boolean;
    stale: boolean;      -- checker only: request made before the reset
  end;

var
  core_next: seq_t;
  core_live: array[seq_t] of boolean;
  ref_data: boolean;
  ref_known: boolean;
  sc_busy: boolean;
  sc_sent: boolean;
  sc_access: access_t;
  verdict_valid: boolean;
  verdict_stall: boolean;

  queue_valid: boolean;
  queue: op_t;

  block_state: block_state_t;
  extent_pointer: seq_t;
  line_pointer: seq_t;
  table: array[table_t] of table_entry_t;
  mirror: array[mirror_t] of mirror_entry_t;
  younger: array[mirror_t] of array[mirror_t] of boolean;
  records: array[record_t] of record_entry_t;
  slots: array[slot_t] of slot_entry_t;

  memory: boolean;
  link: array[link_t] of response_t;
  reset_done: boolean;
  marked: boolean;       -- the one write of value true has been issued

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

function op_has_line(op: op_t; l: line_t): boolean;
begin
  return op.first <= l & l <= op.last;
end;

-- the tracked byte is byte 0 of line 1, the last line of every op that
-- reaches it, so that a check can meet an op whose first line is done
function op_has_tracked(op: op_t; l: line_t): boolean;
begin
  return l = 1 & op.last = 1 & has_byte(op.bytes, 0);
end;

function tracked(line: line_t; b: bytes_t): boolean;
begin
  return line = 1 & has_byte(b, 0);
end;

-- every live number lies at most span numbers behind core_next
function live_within(span: seq_t): boolean;
begin
  return forall l: seq_t do core_live[l] -> dist(core_next, l) <= span end;
end;

function live_count(): 0..SEQ_SIZE;
var n: 0..SEQ_SIZE;
begin
  n := 0;
  for s: seq_t do
    if core_live[s] then n := n + 1; end;
  end;
  return n;
end;

function free_slot(s: slot_t): boolean;
begin
  return slots[s].state = S_FREE;
end;

function link_free(): boolean;
begin
  return exists k: link_t do !link[k].valid end;
end;

function link_empty(): boolean;
begin
  return forall k: link_t do !link[k].valid end;
end;

function mirror_free(): boolean;
begin
  return exists m: mirror_t do !mirror[m].valid end;
end;

function line_gen_busy(): boolean;
begin
  return exists j: table_t do table[j].valid & table[j].started & !table[j].lines_done end;
end;

-- older mirror entries that hit line l
function hit(m: mirror_t; l: line_t): boolean;
begin
  return mirror[m].valid & mirror[m].older & mirror[m].line = l;
end;

function records_free(): 0..RECORD_SIZE;
var n: 0..RECORD_SIZE;
begin
  n := 0;
  for r: record_t do
    if !records[r].valid then n := n + 1; end;
  end;
  return n;
end;

-- guards of the block's own steps, shared with the progress invariant

function can_extent(): boolean;
begin
  return queue_valid
    & (queue.kind = K_CONFIG | exists i: table_t do !table[i].valid end);
end;

function can_take_seq(): boolean;
begin
  return line_pointer != extent_pointer & !line_gen_busy()
    & (!LITERAL_REACH | exists i: table_t do table[i].valid & !table[i].started end);
end;

function can_load_line(i: table_t; s: slot_t): boolean;
begin
  return table[i].valid & table[i].started & !table[i].lines_done
    & table[i].op.kind = K_LOAD
    & block_state = B_RUN & free_slot(s) & link_free()
    & (records_free() >= ((exists m: mirror_t do hit(m, table[i].next_line) end) ? 1 : 0));
end;

function can_store_line(i: table_t; s: slot_t): boolean;
begin
  return table[i].valid & table[i].started & !table[i].lines_done
    & table[i].op.kind = K_STORE
    & block_state = B_RUN & free_slot(s) & link_free()
    & forall m: mirror_t do
        !(hit(m, table[i].next_line) & bytes_overlap(mirror[m].bytes, table[i].op.bytes))
      end;
end;

function can_drain(m: mirror_t): boolean;
begin
  return mirror[m].valid & !mirror[m].drained
    & forall j: mirror_t do
        !(mirror[j].valid & !mirror[j].drained & younger[m][j])
      end;
end;

function can_free(m: mirror_t): boolean;
begin
  return mirror[m].valid & mirror[m].drained
    & (LITERAL_FREE | forall j: mirror_t do !(mirror[j].valid & younger[m][j]) end);
end;

function can_leave_drain(): boolean;
begin
  return block_state = B_DRAIN & (link_empty() | LITERAL_NO_DRAIN);
end;

function block_can_move(): boolean;
begin
  return can_extent() | can_take_seq() | can_leave_drain()
    | (exists k: link_t do link[k].valid end)
    | (exists m: mirror_t do can_drain(m) | can_free(m) end)
    | (exists i: table_t do exists s: slot_t do can_load_line(i, s) | can_store_line(i, s) end end);
end;

function block_has_work(): boolean;
begin
  return queue_valid | block_state = B_DRAIN
    | (line_pointer != extent_pointer & !LITERAL_REACH)
    | (exists i: table_t do table[i].valid end)
    | (exists m: mirror_t do mirror[m].valid end)
    | (exists k: link_t do link[k].valid end);
end;

---------------------------------------------------------------------------
-- state updates

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.write;
  undefine r.data;
  undefine r.stale;
end;

procedure clear_table_entry(var e: table_entry_t);
begin
  e.valid := false;
  undefine e.op;
  undefine e.started;
  undefine e.next_line;
  undefine e.lines_done;
  undefine e.outstanding;
end;

procedure clear_mirror_entry(m: mirror_t);
begin
  mirror[m].valid := false;
  undefine mirror[m].line;
  undefine mirror[m].bytes;
  undefine mirror[m].data;
  undefine mirror[m].vseq;
  undefine mirror[m].older;
  undefine mirror[m].drained;
  for j: mirror_t do
    younger[m][j] := false;
    younger[j][m] := false;
  end;
end;

procedure clear_record(var r: record_entry_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.byte0;
  undefine r.data;
end;

procedure clear_slot(var s: slot_entry_t);
begin
  s.state := S_FREE;
  undefine s.entry;
  undefine s.line;
end;

procedure clear_access();
begin
  sc_busy := false;
  sc_sent := false;
  undefine sc_access;
end;

procedure link_push(s: slot_t; w: boolean; d: boolean);
var placed: boolean;
begin
  placed := false;
  for k: link_t do
    if !placed & !link[k].valid then
      link[k].valid := true;
      link[k].slot := s;
      link[k].write := w;
      if !w then link[k].data := d; end;
      link[k].stale := false;
      placed := true;
    end;
  end;
end;

-- the scalar pipe, its store buffer, the vector unit and the block share
-- the reset, and the L2 does not
procedure reset_all();
begin
  core_next := 0;
  for s: seq_t do core_live[s] := false; end;
  ref_known := false;
  undefine ref_data;
  clear_access();
  verdict_valid := false;
  undefine verdict_stall;
  queue_valid := false;
  undefine queue;
  block_state := B_DRAIN;
  extent_pointer := 0;
  line_pointer := 0;
  for i: table_t do clear_table_entry(table[i]); end;
  for m: mirror_t do clear_mirror_entry(m); end;
  for r: record_t do clear_record(records[r]); end;
  for s: slot_t do clear_slot(slots[s]); end;
end;

procedure complete(s: seq_t);
begin
  assert core_live[s] "completion for a sequence number that is not outstanding";
  core_live[s] := false;
end;

procedure set_ref(d: boolean);
begin
  ref_data := d;
  ref_known := true;
end;

startstate "power on"
begin
  memory := false;
  reset_done := false;
  marked := false;
  for k: link_t do clear_response(link[k]); end;
  reset_all();
  block_state := B_RUN;
end;

---------------------------------------------------------------------------
-- core: the program, issued in order

ruleset kind: kind_t; first: line_t; last: line_t; bytes: bytes_t; data: boolean do
  rule "core sends vector op"
    first <= last
    & (kind = K_LOAD -> (last = 1 & bytes = B_BOTH))
    & (kind = K_STORE -> bytes = B_BOTH)
    & (kind = K_CONFIG -> (first = 0 & last = 0 & bytes = B_BOTH))
    & (data -> (kind = K_STORE & last = 1 & !marked))
    & !queue_valid
    & live_count() < WINDOW
    & (LITERAL_WINDOW | live_within(WINDOW - 1))
    & (!sc_busy | (!sc_access.store & (kind != K_STORE | LITERAL_DISPATCH)))
  ==>
  begin
    queue.kind := kind;
    queue.seq := core_next;
    if kind != K_CONFIG then
      queue.first := first;
      queue.last := last;
      queue.bytes := bytes;
    end;
    if kind = K_STORE then
      queue.data := data;
      if data then marked := true; end;
      if op_has_tracked(queue, 1) then set_ref(data); end;
    end;
    if kind = K_LOAD & ref_known then
      queue.expect := ref_data;
    end;
    queue_valid := true;
    assert !core_live[core_next] "sequence number reused while outstanding";
    core_live[core_next] := true;
    core_next := (core_next + 1) % SEQ_SIZE;
  end;
end;

ruleset line: line_t; bytes: bytes_t; store: boolean; data: boolean do
  rule "core starts scalar access"
    !sc_busy
    & line = 1 & bytes != B_BOTH
    & (!store -> (bytes = B_0 & !data))
    & (data -> (store & tracked(line, bytes) & !marked))
  ==>
  begin
    sc_busy := true;
    sc_sent := false;
    sc_access.line := line;
    sc_access.bytes := bytes;
    sc_access.store := store;
    sc_access.vseq := core_next;
    if store then
      sc_access.data := data;
      if data then marked := true; end;
      if tracked(line, bytes) then set_ref(data); end;
    elsif ref_known then
      sc_access.expect := ref_data;
    end;
  end;
end;

-- the check reads the table and the pointer at one instant
rule "core sends check"
  sc_busy & !sc_sent & !verdict_valid
  & (!sc_access.store | mirror_free())
==>
var stall: boolean;
begin
  sc_sent := true;
  stall := dist(sc_access.vseq, extent_pointer) != 0
           & dist(sc_access.vseq, extent_pointer) < HALF;
  for i: table_t do
    if table[i].valid then
      if dist(extent_pointer, table[i].op.seq) > dist(extent_pointer, sc_access.vseq)
         & op_has_line(table[i].op, sc_access.line)
         & (table[i].op.kind = K_STORE | sc_access.store) then
        stall := true;
      end;
    end;
  end;
  verdict_valid := true;
  verdict_stall := stall;
end;

rule "core takes verdict"
  verdict_valid
==>
var found: boolean;
    value: boolean;
    index: mirror_t;
begin
  assert sc_busy & sc_sent "verdict with no check outstanding";
  if verdict_stall then
    -- presented again
    sc_sent := false;
  elsif sc_access.store then
    found := false;
    for m: mirror_t do
      if !found & !mirror[m].valid then
        found := true;
        index := m;
      end;
    end;
    assert found "store buffer full after the check";
    -- alloc message
    mirror[index].valid := true;
    mirror[index].line := sc_access.line;
    mirror[index].bytes := sc_access.bytes;
    mirror[index].data := sc_access.data;
    mirror[index].vseq := sc_access.vseq;
    mirror[index].older := false;
    mirror[index].drained := false;
    for j: mirror_t do
      younger[index][j] := mirror[j].valid & j != index;
    end;
    assert dist(sc_access.vseq, line_pointer) < HALF "alloc after the line generator passed its vseq";
    clear_access();
  else
    -- scalar load: youngest store buffer entry, else the L2
    found := false;
    for m: mirror_t do
      if mirror[m].valid then
        if tracked(mirror[m].line, mirror[m].bytes) then
          if !found | younger[m][index] then
            found := true;
            value := mirror[m].data;
            index := m;
          end;
        end;
      end;
    end;
    if !found then value := memory; end;
    -- out-of-order frees break the store buffer's own forwarding as well,
    -- so that variant checks only the vector side
    if !isundefined(sc_access.expect) & !LITERAL_FREE then
      assert value = sc_access.expect "scalar load saw data out of program order";
    end;
    clear_access();
  end;
  verdict_valid := false;
  undefine verdict_stall;
end;

-- store buffer: a store reaches the L2, then its entry is freed
ruleset m: mirror_t do
  rule "store buffer drains entry"
    can_drain(m)
  ==>
  begin
    if tracked(mirror[m].line, mirror[m].bytes) then
      memory := mirror[m].data;
    end;
    mirror[m].drained := true;
  end;

  rule "store buffer frees entry"
    can_free(m)
  ==>
  begin
    clear_mirror_entry(m);
  end;
end;

---------------------------------------------------------------------------
-- extent stage

rule "extent takes op"
  can_extent()
==>
var placed: boolean;
begin
  assert queue.seq = extent_pointer "op out of sequence at the extent stage";
  if queue.kind = K_CONFIG then
    if LITERAL_REACH then complete(queue.seq); end;
  else
    placed := false;
    for i: table_t do
      if !placed & !table[i].valid then
        placed := true;
        table[i].valid := true;
        table[i].op := queue;
        table[i].started := false;
        table[i].next_line := queue.first;
        table[i].lines_done := false;
        table[i].outstanding := 0;
      end;
    end;
  end;
  extent_pointer := (extent_pointer + 1) % SEQ_SIZE;
  queue_valid := false;
  undefine queue;
end;

---------------------------------------------------------------------------
-- line generator

-- Every op and packet passes the line generator in order, and one with no
-- table entry only moves the pointer and completes.
rule "line generator takes sequence number"
  can_take_seq()
==>
var has_entry: boolean;
    target: seq_t;
begin
  target := line_pointer;
  if LITERAL_REACH then
    for d: seq_t do
      if d > 0 & d <= dist(extent_pointer, line_pointer) then
        if !(exists i: table_t do table[i].valid & table[i].op.seq = target end) then
          target := (target + 1) % SEQ_SIZE;
        end;
      end;
    end;
  end;
  has_entry := false;
  for i: table_t do
    if table[i].valid then
      if table[i].op.seq = target then
        assert !table[i].started "op taken twice by the line generator";
        table[i].started := true;
        has_entry := true;
      end;
    end;
  end;
  if !has_entry & !LITERAL_REACH then
    complete(target);
  end;
  for m: mirror_t do
    if mirror[m].valid then
      if !mirror[m].older then
        if mirror[m].vseq = target then
          mirror[m].older := true;
          undefine mirror[m].vseq;
        end;
      end;
    end;
  end;
  line_pointer := (target + 1) % SEQ_SIZE;
end;

procedure advance_line(i: table_t);
begin
  table[i].outstanding := table[i].outstanding + 1;
  if table[i].next_line = table[i].op.last then
    table[i].lines_done := true;
    undefine table[i].next_line;
  else
    table[i].next_line := table[i].next_line + 1;
  end;
end;

ruleset i: table_t; s: slot_t do
  rule "line generator sends load line"
    can_load_line(i, s)
  ==>
  var l: line_t;
      have: boolean;
      any: boolean;
      best: mirror_t;
      placed: boolean;
      value: boolean;
  begin
    l := table[i].next_line;
    -- merge the hits, youngest store winning each byte
    any := false;
    have := false;
    for m: mirror_t do
      if hit(m, l) then
        any := true;
        if has_byte(mirror[m].bytes, 0) then
          if !have | younger[m][best] then
            have := true;
            best := m;
          end;
        end;
      end;
    end;
    if any then
      placed := false;
      for r: record_t do
        if !placed & !records[r].valid then
          placed := true;
          records[r].valid := true;
          records[r].slot := s;
          records[r].byte0 := have;
          if have then records[r].data := mirror[best].data; end;
        end;
      end;
    end;
    slots[s].state := S_FILL;
    slots[s].entry := i;
    slots[s].line := l;
    -- the L2 performs a request as it accepts it
    if l = 1 then value := memory; else value := false; end;
    link_push(s, false, value);
    advance_line(i);
  end;

  rule "line generator sends store line"
    can_store_line(i, s)
  ==>
  begin
    slots[s].state := S_ACK;
    slots[s].entry := i;
    slots[s].line := table[i].next_line;
    if op_has_tracked(table[i].op, table[i].next_line) then
      memory := table[i].op.data;
    end;
    link_push(s, true, false);
    advance_line(i);
  end;
end;

---------------------------------------------------------------------------
-- responses

ruleset k: link_t do
  rule "block takes response"
    link[k].valid
  ==>
  var s: slot_t;
      i: table_t;
      value: boolean;
  begin
    if block_state = B_DRAIN then
      clear_response(link[k]);
    else
      assert !link[k].stale "response from before the reset reached a line slot";
      s := link[k].slot;
      if link[k].write then
        assert slots[s].state = S_ACK "acknowledgement for a slot not waiting for one";
      else
        assert slots[s].state = S_FILL "fill for a slot not waiting for one";
      end;
      i := slots[s].entry;
      if !link[k].write then
        -- the line takes the fill, then its records
        value := link[k].data;
        for r: record_t do
          if records[r].valid then
            if records[r].slot = s then
              if records[r].byte0 then value := records[r].data; end;
              clear_record(records[r]);
            end;
          end;
        end;
        if op_has_tracked(table[i].op, slots[s].line) & !isundefined(table[i].op.expect) then
          assert value = table[i].op.expect "vector load saw data out of program order";
        end;
      end;
      clear_slot(slots[s]);
      clear_response(link[k]);
      table[i].outstanding := table[i].outstanding - 1;
      if table[i].lines_done & table[i].outstanding = 0 then
        complete(table[i].op.seq);
        clear_table_entry(table[i]);
      end;
    end;
  end;
end;

rule "block leaves drain on l2_idle"
  can_leave_drain()
==>
begin
  block_state := B_RUN;
end;

-- one reset per run keeps the state count down; every state after it is
-- one that the power-on state also reaches, with stale responses added
rule "reset"
  !reset_done
==>
begin
  reset_done := true;
  for k: link_t do
    if link[k].valid then link[k].stale := true; end;
  end;
  reset_all();
end;

---------------------------------------------------------------------------
-- properties

invariant "live ops within the window"
  LITERAL_WINDOW | live_within(WINDOW);

invariant "records belong to waiting fills"
  forall r: record_t do
    records[r].valid -> slots[records[r].slot].state = S_FILL
  end;

-- deadlock: while the block owes any work, one of its own steps can fire
invariant "block can always move"
  block_has_work() -> block_can_move();
