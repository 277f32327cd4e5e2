-- Session dispatch pipeline

const
  SESSIONS : 2;
  ENGINES : 1;
  SLOTS : 2;
  BLOCKS0 : 3;
  BLOCKS1 : 2;
  INBUF : 2;
  SETASIDE : 2;
  QUEUE : 4;
  ENGBUF : 2;
  ENGRUN : 2;
  DONEQ : 2;
  OTHERS : 2;
  FRESH : 8;
  MAXCOUNT : 6;
  FORWARD_ENTRIES : 2;

  -- session modes (0 CTR, 1 CBC encryption, 2 OFB) and session 1's key size
  MODE0 : 1;
  MODE1 : 0;
  PAIR1 : true;

  -- Residency rule: release 1.4 clears the session's residency on a CHAIN write, release 1.5 keeps it
  -- (CHAIN_CLEARS false).
  CHAIN_CLEARS : true;

  -- Set a rule to false to check the dispatch rules as first stated.
  REENTRY_SKIPS_CHECK : true;
  SLOT_WAIT_REGISTER : true;
  QUEUE_FULL_STALL : true;
  UPDATES_FIRST : true;
  CONTEXT_CLEARS_FORWARD : true;
  PAIR_SHARES_COUNT : true;

type
  session_t : 0..SESSIONS-1;
  tag_t : 0..SESSIONS;
  engine_t : 0..ENGINES-1;
  slot_t : 0..SLOTS-1;
  index_t : 0..BLOCKS0-1;
  value_t : 0..15;
  count_t : 0..MAXCOUNT;
  mode_t : enum { CTR, CBCENC, OFB };
  inkind_t : enum { DATA, CONTEXT, CONFIG };
  beatkind_t : enum { BLOCK, OPERAND, KEY, UCODE };

  block_t : record
    session : session_t;
    index : index_t;
    want : value_t;
    value : value_t;
    reentry : boolean;
    engine : engine_t;
    slot : slot_t;
    keyfollows : boolean;
  end;

  inbeat_t : record
    kind : inkind_t;
    block : block_t;
  end;

  reqbeat_t : record
    kind : beatkind_t;
    block : block_t;
  end;

  done_t : record
    tag : tag_t;
    index : index_t;
    engine : engine_t;
    slot : slot_t;
    chain : boolean;
    final : boolean;
    egress : boolean;
    value : value_t;
  end;

  forward_t : record
    valid : boolean;
    tag : tag_t;
    value : value_t;
  end;

  update_t : record
    session : session_t;
    value : value_t;
  end;

  resident_t : record
    valid : boolean;
    session : session_t;
    pair : boolean;
  end;

var
  -- session set-up and the sequential reference
  mode : array [session_t] of mode_t;
  pair : array [session_t] of boolean;
  sent : array [session_t] of 0..BLOCKS0;
  reference : array [session_t] of value_t;
  egressed : array [session_t] of 0..BLOCKS0;
  contextleft : 0..1;
  configleft : 0..1;
  othersleft : 0..OTHERS;

  -- input port and stage C2
  usercredits : 0..INBUF;
  inpending : 0..INBUF;
  inwirevalid : boolean;
  inwire : inbeat_t;
  incount : 0..INBUF;
  inbuf : array [0..INBUF-1] of inbeat_t;

  -- lookup and stage C4
  lookedlast : boolean;
  c4valid : boolean;
  c4first : boolean;
  c4 : block_t;
  c4read : value_t;
  c4hit : boolean;
  c4beats : 0..4;
  c4next : beatkind_t;
  waitvalid : boolean;
  waiting_block : block_t;

  -- context store, forwarding and write buffer
  chain : array [session_t] of value_t;
  forward : array [0..1] of forward_t;
  wcount : 0..2;
  wbuf : array [0..1] of update_t;

  -- tables
  inflight : array [session_t] of boolean;
  sacount : 0..SETASIDE;
  setaside : array [0..SETASIDE-1] of block_t;
  resident : array [engine_t] of array [slot_t] of resident_t;
  count : array [engine_t] of array [slot_t] of count_t;
  load : array [engine_t] of count_t;

  -- issue queues and request registers
  qcount : array [engine_t] of 0..QUEUE;
  queue : array [engine_t] of array [0..QUEUE-1] of reqbeat_t;
  reqvalid : array [engine_t] of boolean;
  req : array [engine_t] of reqbeat_t;

  -- engines
  engcount : array [engine_t] of 0..ENGBUF;
  engbuf : array [engine_t] of array [0..ENGBUF-1] of reqbeat_t;
  runcount : array [engine_t] of 0..ENGRUN;
  running : array [engine_t] of array [0..ENGRUN-1] of block_t;
  outvalid : array [engine_t] of boolean;
  outbeats : array [engine_t] of 0..2;
  pending : array [engine_t] of array [slot_t] of 0..6;
  output : array [engine_t] of block_t;

  -- done port and queue
  donecredits : 0..DONEQ;
  donepending : 0..DONEQ;
  donewirevalid : boolean;
  donewire : done_t;
  dcount : 0..DONEQ;
  doneq : array [0..DONEQ-1] of done_t;

-- Session functions

function chained(s : session_t) : boolean;
begin
  return mode[s] != CTR;
end;

function beats_of(s : session_t; keyfollows : boolean) : count_t;
var n : count_t;
begin
  n := 1;
  if mode[s] != CBCENC then
    n := n + 1;
  endif;
  if keyfollows then
    n := n + 2;
  endif;
  return n;
end;

function even(k : slot_t) : slot_t;
begin
  return k - k % 2;
end;

-- Ground truth

-- Tell whether a block of the session is set aside, queued or in an engine.
function busy(s : session_t) : boolean;
begin
  if c4valid & !c4first & c4.session = s then
    return true;
  endif;
  for i : 0..SETASIDE-1 do
    if i < sacount then
      if setaside[i].session = s then return true; endif;
    endif;
  end;
  for e : engine_t do
    for i : 0..QUEUE-1 do
      if i < qcount[e] then
        if queue[e][i].kind = BLOCK & queue[e][i].block.session = s then return true; endif;
      endif;
    end;
    if reqvalid[e] then
      if req[e].kind = BLOCK & req[e].block.session = s then return true; endif;
    endif;
    for i : 0..ENGBUF-1 do
      if i < engcount[e] then
        if engbuf[e][i].kind = BLOCK & engbuf[e][i].block.session = s then return true; endif;
      endif;
    end;
    for i : 0..ENGRUN-1 do
      if i < runcount[e] then
        if running[e][i].session = s then return true; endif;
      endif;
    end;
    if outvalid[e] then
      if output[e].session = s then return true; endif;
    endif;
  end;
  if donewirevalid then
    if donewire.tag = s & donewire.final then return true; endif;
  endif;
  for i : 0..DONEQ-1 do
    if i < dcount then
      if doneq[i].tag = s & doneq[i].final then return true; endif;
    endif;
  end;
  return false;
end;

-- Tell whether any block sits between the lookup and the engines' outputs.
function blocks_alive() : boolean;
begin
  if c4valid | waitvalid | sacount > 0 then
    return true;
  endif;
  for e : engine_t do
    if qcount[e] > 0 | reqvalid[e] | engcount[e] > 0 | runcount[e] > 0 | outvalid[e] then
      return true;
    endif;
  end;
  return false;
end;

-- Residency

function resident_slot_valid(s : session_t) : boolean;
begin
  for e : engine_t do
    for k : slot_t do
      if resident[e][k].valid & resident[e][k].session = s then return true; endif;
    end;
  end;
  return false;
end;

function slot_count(e : engine_t; k : slot_t) : count_t;
begin
  if PAIR_SHARES_COUNT & resident[e][k].valid & resident[e][k].pair then
    return count[e][even(k)];
  endif;
  return count[e][k];
end;

function slot_free(e : engine_t; k : slot_t) : boolean;
begin
  return !resident[e][k].valid;
end;

function slot_idle(e : engine_t; k : slot_t) : boolean;
begin
  return resident[e][k].valid & slot_count(e, k) = 0;
end;

-- Tell whether engine e can take session s at slot k (the even slot of a pair).
function can_take(e : engine_t; k : slot_t; s : session_t) : boolean;
var anyfree : boolean;
begin
  if pair[s] then
    if k % 2 != 0 then return false; endif;
    return (slot_free(e, k) | slot_idle(e, k)) & (slot_free(e, k + 1) | slot_idle(e, k + 1));
  endif;
  anyfree := false;
  for j : slot_t do
    if slot_free(e, j) then anyfree := true; endif;
  end;
  if anyfree then
    return slot_free(e, k);
  endif;
  return slot_idle(e, k);
end;

function engine_eligible(e : engine_t; s : session_t) : boolean;
begin
  return exists k : slot_t do can_take(e, k, s) end;
end;

-- Tell whether (e, k) is one of the choices that the engine and slot rule allows.
function choice_ok(e : engine_t; k : slot_t; s : session_t) : boolean;
begin
  if !can_take(e, k, s) then
    return false;
  endif;
  for f : engine_t do
    if engine_eligible(f, s) & load[f] < load[e] then return false; endif;
  end;
  return true;
end;

function any_choice(s : session_t) : boolean;
begin
  return exists e : engine_t do engine_eligible(e, s) end;
end;

procedure evict(e : engine_t; k : slot_t);
var victim : session_t;
var first : slot_t;
begin
  if resident[e][k].valid then
    victim := resident[e][k].session;
    assert !busy(victim) "slot ownership: evicted slot has a block set aside, queued or in flight";
    if resident[e][k].pair then
      first := even(k);
      resident[e][first].valid := false;
      undefine resident[e][first].session;
      undefine resident[e][first].pair;
      resident[e][first + 1].valid := false;
      undefine resident[e][first + 1].session;
      undefine resident[e][first + 1].pair;
    else
      resident[e][k].valid := false;
      undefine resident[e][k].session;
      undefine resident[e][k].pair;
    endif;
  endif;
end;

procedure take(e : engine_t; k : slot_t; s : session_t);
begin
  evict(e, k);
  resident[e][k].valid := true;
  resident[e][k].session := s;
  resident[e][k].pair := pair[s];
  if pair[s] then
    evict(e, k + 1);
    resident[e][k + 1].valid := true;
    resident[e][k + 1].session := s;
    resident[e][k + 1].pair := true;
  endif;
end;

procedure clear_residency(s : session_t);
begin
  for e : engine_t do
    for k : slot_t do
      if resident[e][k].valid & resident[e][k].session = s then
        resident[e][k].valid := false;
        undefine resident[e][k].session;
        undefine resident[e][k].pair;
      endif;
    end;
  end;
end;

-- Forwarding register and write buffer

procedure forward_load(t : tag_t; v : value_t);
begin
  forward[1] := forward[0];
  forward[0].valid := true;
  forward[0].tag := t;
  forward[0].value := v;
end;

function forwarded(s : session_t; v : value_t) : value_t;
begin
  if forward[0].valid & forward[0].tag = s then return forward[0].value; endif;
  if FORWARD_ENTRIES = 2 & forward[1].valid & forward[1].tag = s then return forward[1].value; endif;
  return v;
end;

procedure forward_clear(s : session_t);
begin
  for i : 0..1 do
    if forward[i].valid & forward[i].tag = s then
      forward[i].valid := false;
      undefine forward[i].tag;
      undefine forward[i].value;
    endif;
  end;
end;

procedure wbuf_pop();
begin
  wbuf[0] := wbuf[1];
  undefine wbuf[1];
  wcount := wcount - 1;
end;

-- Queues

procedure inbuf_pop();
begin
  for i : 0..INBUF-2 do
    inbuf[i] := inbuf[i + 1];
  end;
  undefine inbuf[INBUF-1];
  incount := incount - 1;
  inpending := inpending + 1;
end;

procedure setaside_remove(i : 0..SETASIDE-1);
begin
  for j : 0..SETASIDE-2 do
    if j >= i then
      setaside[j] := setaside[j + 1];
    endif;
  end;
  undefine setaside[SETASIDE-1];
  sacount := sacount - 1;
end;

procedure doneq_pop();
begin
  for i : 0..DONEQ-2 do
    doneq[i] := doneq[i + 1];
  end;
  undefine doneq[DONEQ-1];
  dcount := dcount - 1;
  donepending := donepending + 1;
end;

function setaside_has(s : session_t) : boolean;
begin
  for i : 0..SETASIDE-1 do
    if i < sacount then
      if setaside[i].session = s then return true; endif;
    endif;
  end;
  return false;
end;

-- Find the oldest set-aside block whose session's in-flight bit is clear.
function reentry_index() : 0..SETASIDE;
var seen : array [session_t] of boolean;
begin
  for s : session_t do seen[s] := false; end;
  for i : 0..SETASIDE-1 do
    if i < sacount then
      if !seen[setaside[i].session] & !inflight[setaside[i].session] then
        return i;
      endif;
      seen[setaside[i].session] := true;
    endif;
  end;
  return SETASIDE;
end;

-- Stage C4 beat formation

-- Send the next beat of the C4 block to its engine, by the bypass or the queue.
procedure c4_send();
var e : engine_t;
var beat : reqbeat_t;
begin
  e := c4.engine;
  beat.kind := c4next;
  beat.block := c4;
  if qcount[e] = 0 & !reqvalid[e] & engcount[e] < ENGBUF then
    reqvalid[e] := true;
    req[e] := beat;
  else
    assert qcount[e] < QUEUE "issue queue overflow";
    queue[e][qcount[e]] := beat;
    qcount[e] := qcount[e] + 1;
  endif;
  c4beats := c4beats - 1;
  if c4next = BLOCK then
    if mode[c4.session] != CBCENC then
      c4next := OPERAND;
    else
      c4next := KEY;
    endif;
  else
    c4next := KEY;
  endif;
end;

function c4_can_send() : boolean;
var e : engine_t;
begin
  e := c4.engine;
  if !QUEUE_FULL_STALL then
    return true;
  endif;
  return qcount[e] < QUEUE | (qcount[e] = 0 & !reqvalid[e] & engcount[e] < ENGBUF);
end;

-- Accept the C4 block for engine e, slot k, with its chaining input formed.
procedure c4_accept(e : engine_t; k : slot_t; keyfollows : boolean);
var s : session_t;
begin
  s := c4.session;
  c4.engine := e;
  c4.slot := k;
  c4.keyfollows := keyfollows;
  if keyfollows then
    take(e, k, s);
  endif;
  assert c4.value = c4.want "chaining data: block uses a value other than the sequential one";
  if chained(s) then
    inflight[s] := true;
  else
    assert wcount < 2 "write buffer overflow";
    wbuf[wcount].session := s;
    wbuf[wcount].value := c4.value + 1;
    wcount := wcount + 1;
    forward_load(s, c4.value + 1);
  endif;
  if !c4.reentry then
    count[e][k] := count[e][k] + 1;
    load[e] := load[e] + 1;
  endif;
  c4beats := beats_of(s, keyfollows);
  c4next := BLOCK;
  c4first := false;
end;

-- Find the resident engine and slot of a session.
function resident_engine(s : session_t) : engine_t;
begin
  for e : engine_t do
    for k : slot_t do
      if resident[e][k].valid & resident[e][k].session = s then return e; endif;
    end;
  end;
  error "session not resident";
end;

function resident_even(s : session_t) : slot_t;
begin
  for e : engine_t do
    for k : slot_t do
      if resident[e][k].valid & resident[e][k].session = s then
        return pair[s] ? even(k) : k;
      endif;
    end;
  end;
  error "session not resident";
end;

-- Decide a C4 block in its first cycle (set aside, accept or wait for a slot).
procedure c4_decide(pickengine : engine_t; pickslot : slot_t);
var s : session_t;
var e : engine_t;
var k : slot_t;
var aside : boolean;
begin
  s := c4.session;
  c4.value := forwarded(s, c4read);
  aside := false;
  if chained(s) then
    if c4.reentry & REENTRY_SKIPS_CHECK then
      aside := inflight[s];
    else
      aside := inflight[s] | setaside_has(s);
    endif;
  endif;
  if aside then
    assert sacount < SETASIDE "set-aside queue overflow";
    assert resident_slot_valid(s) "set-aside block of a session that is not resident";
    e := resident_engine(s);
    k := resident_even(s);
    if !c4.reentry then
      count[e][k] := count[e][k] + 1;
      load[e] := load[e] + 1;
    endif;
    c4.reentry := true;
    undefine c4.value;
    setaside[sacount] := c4;
    sacount := sacount + 1;
    c4valid := false;
    undefine c4;
    undefine c4read;
    undefine c4hit;
    return;
  endif;
  if c4hit then
    assert resident_slot_valid(s) "residency hit from C3 is stale at C4";
    c4_accept(resident_engine(s), resident_even(s), false);
    return;
  endif;
  assert !resident_slot_valid(s) "residency miss from C3 is stale at C4";
  if choice_ok(pickengine, pickslot, s) then
    c4_accept(pickengine, pickslot, true);
    return;
  endif;
  if SLOT_WAIT_REGISTER & !waitvalid & !any_choice(s) then
    waiting_block := c4;
    waitvalid := true;
    c4valid := false;
    undefine c4;
    undefine c4read;
    undefine c4hit;
  endif;
end;

-- Tell whether the cycle's engine and slot pick is one that the step may use.
function pick_needed() : boolean;
begin
  if c4valid & c4first & !c4hit then
    if !(chained(c4.session) & (inflight[c4.session] | setaside_has(c4.session))) then
      return any_choice(c4.session);
    endif;
  endif;
  if waitvalid & !c4valid then
    return any_choice(waiting_block.session);
  endif;
  return false;
end;

function pick_ok(pickengine : engine_t; pickslot : slot_t) : boolean;
begin
  if pick_needed() then
    if c4valid & c4first & !c4hit then
      return choice_ok(pickengine, pickslot, c4.session);
    endif;
    return choice_ok(pickengine, pickslot, waiting_block.session);
  endif;
  return pickengine = 0 & pickslot = 0;
end;

-- Retire the done queue's head beat.
procedure done_retire();
var d : done_t;
var s : session_t;
begin
  d := doneq[0];
  if d.tag != SESSIONS then
    s := d.tag;
    if d.chain then
      chain[s] := d.value;
      forward_load(s, d.value);
    endif;
    if d.final then
      assert count[d.engine][d.slot] > 0 "done beat releases a slot with no block";
      count[d.engine][d.slot] := count[d.engine][d.slot] - 1;
      load[d.engine] := load[d.engine] - 1;
      if chained(s) then
        assert inflight[s] "done beat clears an in-flight bit that is not set";
        inflight[s] := false;
      endif;
    endif;
  else
    forward_load(SESSIONS, 0);
  endif;
  doneq_pop();
end;

-- Tell whether the context write at the head of C2 may go.
function context_ready() : boolean;
var s : session_t;
begin
  if incount = 0 then return false; endif;
  if inbuf[0].kind != CONTEXT then return false; endif;
  s := inbuf[0].block.session;
  if c4valid | waitvalid then return false; endif;
  if inflight[s] | setaside_has(s) then return false; endif;
  if resident_slot_valid(s) then
    if slot_count(resident_engine(s), resident_even(s)) > 0 then return false; endif;
  endif;
  return true;
end;

function config_ready() : boolean;
begin
  if incount = 0 then return false; endif;
  if inbuf[0].kind != CONFIG then return false; endif;
  if c4valid | waitvalid | sacount > 0 then return false; endif;
  for e : engine_t do
    if qcount[e] > 0 | reqvalid[e] | engcount[e] = ENGBUF then return false; endif;
    for k : slot_t do
      if count[e][k] > 0 then return false; endif;
    end;
  end;
  return true;
end;

-- Engine input

-- Take the head beat of the engine's input buffer, one a cycle.
procedure engine_take(e : engine_t);
var b : reqbeat_t;
begin
  if engcount[e] = 0 then return; endif;
  b := engbuf[e][0];
  if b.kind = BLOCK then
    if runcount[e] = ENGRUN then return; endif;
    running[e][runcount[e]] := b.block;
    runcount[e] := runcount[e] + 1;
    pending[e][b.block.slot] := pending[e][b.block.slot] + beats_of(b.block.session, b.block.keyfollows) - 1;
  elsif b.kind = KEY | b.kind = OPERAND then
    pending[e][b.block.slot] := pending[e][b.block.slot] - 1;
  else
    assert runcount[e] = 0 & !outvalid[e] "microcode load while a block runs";
  endif;
  for i : 0..ENGBUF-2 do
    engbuf[e][i] := engbuf[e][i + 1];
  end;
  undefine engbuf[e][ENGBUF-1];
  engcount[e] := engcount[e] - 1;
end;

-- The clock

ruleset pickengine : engine_t; pickslot : slot_t; writer : 0..2 do
rule "clock"
  pick_ok(pickengine, pickslot)
==>
var lookup : boolean;
var source : 0..SETASIDE;
var s : session_t;
var w : 0..2;
var beat : reqbeat_t;
var retired : boolean;
var c4wasvalid : boolean;
var wcountstart : 0..2;
var camstart : array [session_t] of boolean;
begin
  -- sample C4, the write buffer and the residency search at the clock edge
  c4wasvalid := c4valid;
  wcountstart := wcount;
  for t : session_t do
    camstart[t] := resident_slot_valid(t);
  end;

  -- move request registers into the engines
  for e : engine_t do
    engine_take(e);
    if reqvalid[e] & engcount[e] < ENGBUF then
      engbuf[e][engcount[e]] := req[e];
      engcount[e] := engcount[e] + 1;
      reqvalid[e] := false;
      undefine req[e];
    endif;
  end;

  -- read one issue queue
  for e : engine_t do
    if qcount[e] > 0 & !reqvalid[e] then
      req[e] := queue[e][0];
      reqvalid[e] := true;
      for i : 0..QUEUE-2 do
        queue[e][i] := queue[e][i + 1];
      end;
      undefine queue[e][QUEUE-1];
      qcount[e] := qcount[e] - 1;
    endif;
  end;

  -- choose the lookup source from the state at the start of the cycle
  source := SETASIDE;
  lookup := false;
  if !lookedlast then
    if sacount > 0 then
      source := reentry_index();
    endif;
  endif;

  -- stage C4
  if c4valid then
    if c4first then
      c4_decide(pickengine, pickslot);
    endif;
    if c4valid & !c4first then
      if c4_can_send() then
        c4_send();
      endif;
      if c4beats = 0 then
        c4valid := false;
        undefine c4;
        undefine c4read;
        undefine c4hit;
        undefine c4next;
      endif;
    endif;
  endif;

  -- return the waiting block to C4 once a slot qualifies
  if waitvalid & !c4wasvalid then
    if choice_ok(pickengine, pickslot, waiting_block.session) then
      c4 := waiting_block;
      c4valid := true;
      c4first := false;
      waitvalid := false;
      undefine waiting_block;
      c4hit := false;
      undefine c4read;
      c4_accept(pickengine, pickslot, true);
    endif;
  endif;

  -- start a lookup when C4 is free for its data
  if !lookedlast & !c4valid then
    if source < SETASIDE then
      lookup := true;
      c4 := setaside[source];
      setaside_remove(source);
    elsif incount > 0 & !waitvalid & sacount < SETASIDE then
      if inbuf[0].kind = DATA then
        lookup := true;
        c4 := inbuf[0].block;
        c4.reentry := false;
        inbuf_pop();
      endif;
    endif;
    if lookup then
      s := c4.session;
      c4valid := true;
      c4first := true;
      c4read := chain[s];
      c4hit := camstart[s];
    endif;
  endif;

  -- Give the write cycle to one writer. An update is written from the cycle after C4 on,
  -- because its value comes out of C4's own compare.
  retired := false;
  if !lookup then
    w := writer;
    if UPDATES_FIRST & wcountstart > 0 then
      w := 0;
    endif;
    if w = 0 & wcountstart = 0 then w := 1; endif;
    if w = 1 & !(dcount > 0 & doneq[0].chain) then w := 2; endif;
    if w = 2 & !context_ready() then
      if wcountstart > 0 then
        w := 0;
      elsif dcount > 0 & doneq[0].chain then
        w := 1;
      endif;
    endif;
    if w = 0 & wcountstart > 0 then
      chain[wbuf[0].session] := wbuf[0].value;
      wbuf_pop();
    elsif w = 1 & dcount > 0 & doneq[0].chain then
      done_retire();
      retired := true;
    elsif w = 2 & context_ready() then
      s := inbuf[0].block.session;
      chain[s] := FRESH;
      if CHAIN_CLEARS then
        clear_residency(s);
      endif;
      if CONTEXT_CLEARS_FORWARD then
        forward_clear(s);
      endif;
      inbuf_pop();
    endif;
  endif;

  -- retire a done beat that needs no write
  if !retired & dcount > 0 then
    if !doneq[0].chain then
      done_retire();
    endif;
  endif;

  -- send a configuration beat to every engine
  if config_ready() then
    assert !blocks_alive() "configuration load overtakes an earlier block";
    for e : engine_t do
      beat.kind := UCODE;
      undefine beat.block;
      req[e] := beat;
      reqvalid[e] := true;
    end;
    inbuf_pop();
  endif;

  -- sample the ports
  if donewirevalid then
    assert dcount < DONEQ "done queue overflow";
    doneq[dcount] := donewire;
    dcount := dcount + 1;
    donewirevalid := false;
    undefine donewire;
  endif;
  if inwirevalid then
    assert incount < INBUF "input buffer overflow";
    inbuf[incount] := inwire;
    incount := incount + 1;
    inwirevalid := false;
    undefine inwire;
  endif;

  -- return one credit pulse on each port
  if inpending > 0 then
    inpending := inpending - 1;
    usercredits := usercredits + 1;
  endif;
  if donepending > 0 then
    donepending := donepending - 1;
    donecredits := donecredits + 1;
  endif;

  lookedlast := lookup;
end;
end;

-- The NoC user

function limit(s : session_t) : 0..BLOCKS0;
begin
  return (s = 0) ? BLOCKS0 : BLOCKS1;
end;

ruleset s : session_t do
rule "send block"
  usercredits > 0 & !inwirevalid & sent[s] < limit(s)
==>
begin
  inwire.kind := DATA;
  inwire.block.session := s;
  inwire.block.index := sent[s];
  inwire.block.want := reference[s];
  inwire.block.reentry := false;
  reference[s] := reference[s] + 1;
  sent[s] := sent[s] + 1;
  inwirevalid := true;
  usercredits := usercredits - 1;
end;

rule "send chain write"
  usercredits > 0 & !inwirevalid & contextleft > 0 & sent[s] > 0 & sent[s] < limit(s)
==>
begin
  inwire.kind := CONTEXT;
  inwire.block.session := s;
  reference[s] := FRESH;
  contextleft := 0;
  inwirevalid := true;
  usercredits := usercredits - 1;
end;
end;

rule "send microcode"
  usercredits > 0 & !inwirevalid & configleft > 0 & sent[0] > 0
==>
begin
  inwire.kind := CONFIG;
  configleft := 0;
  inwirevalid := true;
  usercredits := usercredits - 1;
end;

-- The engines

ruleset e : engine_t do
ruleset i : 0..ENGRUN-1 do
rule "engine finishes a block"
  i < runcount[e] & !outvalid[e] & pending[e][running[e][i].slot] = 0 &
  !(exists j : 0..ENGRUN-1 do j < i & running[e][j].slot = running[e][i].slot end)
==>
begin
  output[e] := running[e][i];
  outvalid[e] := true;
  outbeats[e] := (mode[running[e][i].session] = OFB) ? 2 : 1;
  for j : 0..ENGRUN-2 do
    if j >= i then
      running[e][j] := running[e][j + 1];
    endif;
  end;
  undefine running[e][ENGRUN-1];
  runcount[e] := runcount[e] - 1;
end;
end;

-- The egress merge

rule "merge sends a done beat"
  outvalid[e] & !donewirevalid & donecredits > 0
==>
var s : session_t;
begin
  s := output[e].session;
  donewire.tag := s;
  donewire.index := output[e].index;
  donewire.engine := output[e].engine;
  donewire.slot := output[e].slot;
  donewire.egress := (outbeats[e] = 2) | (mode[s] != OFB);
  donewire.final := (outbeats[e] = 1);
  donewire.chain := chained(s) & (outbeats[e] = 1);
  if donewire.chain then
    donewire.value := output[e].value + 1;
  else
    undefine donewire.value;
  endif;
  if donewire.egress then
    assert egressed[s] = output[e].index "per-session order: result leaves out of block order";
    egressed[s] := egressed[s] + 1;
  endif;
  donewirevalid := true;
  donecredits := donecredits - 1;
  outbeats[e] := outbeats[e] - 1;
  if outbeats[e] = 0 then
    outvalid[e] := false;
    undefine output[e];
    undefine outbeats[e];
  endif;
end;
end;

-- Stand in for the chain beats of the sessions outside the model, which take the done queue and a write cycle.
rule "merge sends another session's chain beat"
  othersleft > 0 & !donewirevalid & donecredits > 0
==>
begin
  donewire.tag := SESSIONS;
  donewire.chain := true;
  donewire.final := false;
  donewire.egress := true;
  donewirevalid := true;
  donecredits := donecredits - 1;
  othersleft := othersleft - 1;
end;

-- Start states

startstate "reset"
begin
  mode[0] := (MODE0 = 0) ? CTR : ((MODE0 = 1) ? CBCENC : OFB);
  mode[1] := (MODE1 = 0) ? CTR : ((MODE1 = 1) ? CBCENC : OFB);
  pair[0] := false;
  pair[1] := PAIR1;
  for s : session_t do
    sent[s] := 0;
    reference[s] := 0;
    egressed[s] := 0;
    chain[s] := 0;
    inflight[s] := false;
  end;
  contextleft := 1;
  configleft := 1;
  othersleft := OTHERS;
  usercredits := 0;
  inpending := INBUF;
  inwirevalid := false;
  incount := 0;
  lookedlast := false;
  c4valid := false;
  c4first := false;
  waitvalid := false;
  for i : 0..1 do
    forward[i].valid := false;
  end;
  wcount := 0;
  sacount := 0;
  for e : engine_t do
    for k : slot_t do
      resident[e][k].valid := false;
      count[e][k] := 0;
      pending[e][k] := 0;
    end;
    load[e] := 0;
    qcount[e] := 0;
    reqvalid[e] := false;
    engcount[e] := 0;
    runcount[e] := 0;
    outvalid[e] := false;
  end;
  donecredits := 0;
  donepending := DONEQ;
  donewirevalid := false;
  dcount := 0;
end;

-- Properties

function all_done() : boolean;
begin
  return (forall s : session_t do egressed[s] = limit(s) end) & incount = 0 & !inwirevalid
    & dcount = 0 & !donewirevalid & othersleft = 0;
end;

invariant "credits are conserved on the input port"
  usercredits + inpending + incount + (inwirevalid ? 1 : 0) = INBUF;

invariant "credits are conserved on the done port"
  donecredits + donepending + dcount + (donewirevalid ? 1 : 0) = DONEQ;

liveness "every block leaves and every load is taken"
  all_done();

-- Tell whether a session holds nothing, one slot, or both slots of one aligned pair.
function one_place(s : session_t) : boolean;
var held : 0..ENGINES*SLOTS;
var first : slot_t;
var where : engine_t;
begin
  held := 0;
  for e : engine_t do
    for k : slot_t do
      if resident[e][k].valid then
        if resident[e][k].session = s then
          if held = 0 then
            first := k;
            where := e;
          endif;
          held := held + 1;
        endif;
      endif;
    end;
  end;
  if held = 0 then return true; endif;
  if !pair[s] then return held = 1; endif;
  return held = 2 & first % 2 = 0 & resident[where][first + 1].valid & resident[where][first + 1].session = s;
end;

invariant "slot ownership: a session holds one slot or one aligned pair"
  forall s : session_t do one_place(s) end;

-- Cases that the default configuration must reach

cover "back-to-back CTR blocks take the counter from the forwarding register"
  c4valid & c4first & !chained(c4.session) & forwarded(c4.session, c4read) != c4read;

cover "done queue full while an update waits for the context port"
  dcount = DONEQ & wcount > 0 & lookedlast;

cover "microcode load waits while a chained block is set aside"
  incount > 0 & inbuf[0].kind = CONFIG & sacount > 0;

cover "context write waits between blocks of its session"
  incount > 0 & inbuf[0].kind = CONTEXT & busy(inbuf[0].block.session);

cover "two-slot key arrives at an engine with a busy slot"
  c4valid & c4first & !c4hit & pair[c4.session] & (exists k : slot_t do count[0][k] > 0 end);

cover "block after a CHAIN write hits its slot with no key load"
  c4valid & c4first & c4hit & !c4.reentry & c4.want = FRESH;
