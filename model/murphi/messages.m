-- Session dispatch messages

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
  WAITING : 2;
  OUTQ : 2;
  DONEQ : 2;
  EGRESS : 1;
  FRESH : 8;
  MAXCOUNT : 6;

  -- session modes (0 CTR, 1 CBC encryption, 2 OFB) and session 1's key size
  MODE0 : 1;
  MODE1 : 0;
  PAIR1 : true;

  -- context writes that the user sends, each of another kind, and whether MODE writes are among them
  WRITES : 1;
  MODE_WRITES : false;

  -- Residency rule: which context writes clear the session's residency. Release 1.4 clears it on
  -- every write; release 1.5 keeps it on a CHAIN write (CHAIN_CLEARS false).
  CHAIN_CLEARS : true;
  KEY_CLEARS : true;
  MODE_CLEARS : true;

  -- Set a rule to false to check the dispatch rules as first stated.
  REENTRY_SKIPS_CHECK : true;
  SLOT_WAIT_REGISTER : true;
  QUEUE_FULL_STALL : true;
  PAIR_SHARES_COUNT : true;

type
  session_t : 0..SESSIONS-1;
  engine_t : 0..ENGINES-1;
  slot_t : 0..SLOTS-1;
  index_t : 0..BLOCKS0-1;
  value_t : 0..15;
  count_t : 0..MAXCOUNT;
  keyver_t : 0..WRITES;
  mode_t : enum { CTR, CBCENC, OFB };
  inkind_t : enum { DATA, CHAINWRITE, KEYWRITE, MODEWRITE, UCODEWRITE };
  beatkind_t : enum { BLOCK, OPERAND, KEY, UCODE };
  expect_t : enum { ANYBEAT, OPERANDBEAT, KEYLO, KEYHI };

  block_t : record
    session : session_t;
    index : index_t;
    want : value_t;
    value : value_t;
    wantkey : keyver_t;
    keyver : keyver_t;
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
    keyindex : 0..1;
    block : block_t;
  end;

  rsp_t : record
    block : block_t;
    chain : boolean;
    final : boolean;
    egress : boolean;
  end;

  resident_t : record
    valid : boolean;
    session : session_t;
    pair : boolean;
  end;

  key_t : record
    valid : boolean;
    session : session_t;
    keyver : keyver_t;
  end;

var
  -- session set-up and the sequential reference
  mode : array [session_t] of mode_t;
  pair : array [session_t] of boolean;
  sent : array [session_t] of 0..BLOCKS0;
  reference : array [session_t] of value_t;
  keyreference : array [session_t] of keyver_t;
  egressed : array [session_t] of 0..BLOCKS0;
  contextleft : 0..WRITES;
  firstwrite : inkind_t;
  configleft : 0..1;

  -- NoC user and input buffer
  usercredits : 0..INBUF;
  incount : 0..INBUF;
  inbuf : array [0..INBUF-1] of inbeat_t;

  -- dispatch context store and tables
  chain : array [session_t] of value_t;
  keyver : array [session_t] of keyver_t;
  inflight : array [session_t] of boolean;
  sacount : 0..SETASIDE;
  setaside : array [0..SETASIDE-1] of block_t;
  resident : array [engine_t] of array [slot_t] of resident_t;
  count : array [engine_t] of array [slot_t] of count_t;
  load : array [engine_t] of count_t;
  c4valid : boolean;
  c4 : block_t;
  waitvalid : boolean;
  waiting_block : block_t;

  -- issue queues and request credits
  qcount : array [engine_t] of 0..QUEUE;
  queue : array [engine_t] of array [0..QUEUE-1] of reqbeat_t;
  reqcredits : array [engine_t] of 0..ENGBUF;

  -- engines
  engcount : array [engine_t] of 0..ENGBUF;
  engbuf : array [engine_t] of array [0..ENGBUF-1] of reqbeat_t;
  expect : array [engine_t] of expect_t;
  ready : array [engine_t] of array [slot_t] of boolean;
  expanding : array [engine_t] of array [slot_t] of boolean;
  roundkey : array [engine_t] of array [slot_t] of key_t;
  wcount : array [engine_t] of 0..WAITING;
  waiting : array [engine_t] of array [0..WAITING-1] of block_t;
  ocount : array [engine_t] of 0..OUTQ;
  outq : array [engine_t] of array [0..OUTQ-1] of rsp_t;

  -- egress merge, done port and egress port
  donecredits : 0..DONEQ;
  egresscredits : 0..EGRESS;
  dcount : 0..DONEQ;
  doneq : array [0..DONEQ-1] of rsp_t;

-- Session functions

function chained(s : session_t) : boolean;
begin
  return mode[s] != CTR;
end;

function has_operand(s : session_t) : boolean;
begin
  return mode[s] != CBCENC;
end;

function beats_of(s : session_t; keyfollows : boolean) : count_t;
var n : count_t;
begin
  n := 1;
  if has_operand(s) then n := n + 1; endif;
  if keyfollows then n := n + 2; endif;
  return n;
end;

function limit(s : session_t) : 0..BLOCKS0;
begin
  return (s = 0) ? BLOCKS0 : BLOCKS1;
end;

function even(k : slot_t) : slot_t;
begin
  return k - k % 2;
end;

-- Ground truth

-- Tell whether a block of the session is accepted and not yet retired.
function busy(s : session_t) : boolean;
begin
  for i : 0..SETASIDE-1 do
    if i < sacount then
      if setaside[i].session = s then return true; endif;
    endif;
  end;
  for e : engine_t do
    for i : 0..QUEUE-1 do
      if i < qcount[e] then
        if queue[e][i].block.session = s then return true; endif;
      endif;
    end;
    for i : 0..ENGBUF-1 do
      if i < engcount[e] then
        if engbuf[e][i].kind != UCODE then
          if engbuf[e][i].block.session = s then return true; endif;
        endif;
      endif;
    end;
    for i : 0..WAITING-1 do
      if i < wcount[e] then
        if waiting[e][i].session = s then return true; endif;
      endif;
    end;
    for i : 0..OUTQ-1 do
      if i < ocount[e] then
        if outq[e][i].block.session = s & outq[e][i].final then return true; endif;
      endif;
    end;
  end;
  for i : 0..DONEQ-1 do
    if i < dcount then
      if doneq[i].block.session = s & doneq[i].final then return true; endif;
    endif;
  end;
  return false;
end;

-- Tell whether any block is set aside, queued or inside an engine.
function blocks_alive() : boolean;
begin
  if c4valid | waitvalid | sacount > 0 then return true; endif;
  for e : engine_t do
    if qcount[e] > 0 | engcount[e] > 0 | wcount[e] > 0 | ocount[e] > 0 then return true; endif;
  end;
  return false;
end;

-- Tell whether dispatch's own tables show a block in the pipeline, queued, set aside or in flight.
function blocks_pending() : boolean;
begin
  if c4valid | waitvalid | sacount > 0 then return true; endif;
  return exists e : engine_t do qcount[e] > 0 | (exists k : slot_t do count[e][k] > 0 end) end;
end;

-- Residency

function is_resident(s : session_t) : boolean;
begin
  return exists e : engine_t do exists k : slot_t do
    resident[e][k].valid & resident[e][k].session = s end end;
end;

function resident_engine(s : session_t) : engine_t;
begin
  for e : engine_t do
    for k : slot_t do
      if resident[e][k].valid & resident[e][k].session = s then return e; endif;
    end;
  end;
  error "session not resident";
end;

function resident_slot(s : session_t) : slot_t;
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

function can_take(e : engine_t; k : slot_t; s : session_t) : boolean;
begin
  if pair[s] then
    if k % 2 != 0 then return false; endif;
    return (slot_free(e, k) | slot_idle(e, k)) & (slot_free(e, k + 1) | slot_idle(e, k + 1));
  endif;
  if exists j : slot_t do slot_free(e, j) end then
    return slot_free(e, k);
  endif;
  return slot_idle(e, k);
end;

-- Tell whether the aligned pair at even slot k is wholly free.
function pair_free(e : engine_t; k : slot_t) : boolean;
begin
  if k % 2 != 0 then return false; endif;
  return slot_free(e, k) & slot_free(e, k + 1);
end;

-- Tell whether one half of the aligned pair at even slot k is free and the other holds an idle one-slot key.
function pair_half_idle(e : engine_t; k : slot_t) : boolean;
begin
  if k % 2 != 0 then return false; endif;
  return (slot_free(e, k) & slot_idle(e, k + 1) & !resident[e][k + 1].pair)
    | (slot_idle(e, k) & !resident[e][k].pair & slot_free(e, k + 1));
end;

function engine_eligible(e : engine_t; s : session_t) : boolean;
begin
  return exists k : slot_t do can_take(e, k, s) end;
end;

function choice_ok(e : engine_t; k : slot_t; s : session_t) : boolean;
begin
  if !can_take(e, k, s) then return false; endif;
  return !(exists f : engine_t do engine_eligible(f, s) & load[f] < load[e] end);
end;

function any_choice(s : session_t) : boolean;
begin
  return exists e : engine_t do engine_eligible(e, s) end;
end;

procedure clear_entry(e : engine_t; k : slot_t);
begin
  resident[e][k].valid := false;
  undefine resident[e][k].session;
  undefine resident[e][k].pair;
end;

procedure evict(e : engine_t; k : slot_t);
begin
  if resident[e][k].valid then
    assert !busy(resident[e][k].session) "slot ownership: evicted slot has a block set aside, queued or in flight";
    if resident[e][k].pair then
      clear_entry(e, even(k));
      clear_entry(e, even(k) + 1);
    else
      clear_entry(e, k);
    endif;
  endif;
end;

procedure take(e : engine_t; k : slot_t; s : session_t);
begin
  evict(e, k);
  if pair[s] then
    evict(e, k + 1);
  endif;
  resident[e][k].valid := true;
  resident[e][k].session := s;
  resident[e][k].pair := pair[s];
  if pair[s] then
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
        clear_entry(e, k);
      endif;
    end;
  end;
end;

function setaside_has(s : session_t) : boolean;
begin
  return exists i : 0..SETASIDE-1 do i < sacount & setaside[i].session = s end;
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

procedure inbuf_pop();
begin
  for i : 0..INBUF-2 do
    inbuf[i] := inbuf[i + 1];
  end;
  undefine inbuf[INBUF-1];
  incount := incount - 1;
  usercredits := usercredits + 1;
end;

-- Dispatch issue

procedure queue_push(e : engine_t; kind : beatkind_t; keyindex : 0..1; b : block_t);
begin
  assert qcount[e] < QUEUE "issue queue overflow";
  queue[e][qcount[e]].kind := kind;
  queue[e][qcount[e]].block := b;
  if kind = KEY then
    queue[e][qcount[e]].keyindex := keyindex;
  else
    undefine queue[e][qcount[e]].keyindex;
  endif;
  qcount[e] := qcount[e] + 1;
end;

-- Issue the C4 block to engine e, slot k, with its chaining input.
procedure issue(e : engine_t; k : slot_t; keyfollows : boolean);
var s : session_t;
begin
  s := c4.session;
  if keyfollows then
    take(e, k, s);
  endif;
  c4.engine := e;
  c4.slot := k;
  c4.keyfollows := keyfollows;
  c4.value := chain[s];
  c4.keyver := keyver[s];
  assert c4.value = c4.want "chaining data: block uses a value other than the sequential one";
  assert c4.keyver = c4.wantkey "key data: block uses a key other than the sequential one";
  if chained(s) then
    inflight[s] := true;
  else
    chain[s] := c4.value + 1;
  endif;
  if !c4.reentry then
    count[e][k] := count[e][k] + 1;
    load[e] := load[e] + 1;
  endif;
  queue_push(e, BLOCK, 0, c4);
  if has_operand(s) then
    queue_push(e, OPERAND, 0, c4);
  endif;
  if keyfollows then
    queue_push(e, KEY, 0, c4);
    queue_push(e, KEY, 1, c4);
  endif;
  c4valid := false;
  undefine c4;
end;

function room(e : engine_t; s : session_t; keyfollows : boolean) : boolean;
begin
  return !QUEUE_FULL_STALL | qcount[e] + beats_of(s, keyfollows) <= QUEUE;
end;

-- NoC user

-- Tell whether a context write of this kind may still be sent. Each write is of another kind.
function may_write(kind : inkind_t) : boolean;
begin
  if contextleft = 0 then return false; endif;
  if contextleft = WRITES then return true; endif;
  return firstwrite != kind;
end;

procedure send_write(kind : inkind_t; s : session_t);
begin
  inbuf[incount].kind := kind;
  inbuf[incount].block.session := s;
  if WRITES > 1 & contextleft = WRITES then
    firstwrite := kind;
  endif;
  contextleft := contextleft - 1;
  incount := incount + 1;
  usercredits := usercredits - 1;
end;

ruleset s : session_t do
rule "user sends a block"
  usercredits > 0 & sent[s] < limit(s)
==>
begin
  inbuf[incount].kind := DATA;
  inbuf[incount].block.session := s;
  inbuf[incount].block.index := sent[s];
  inbuf[incount].block.want := reference[s];
  inbuf[incount].block.wantkey := keyreference[s];
  inbuf[incount].block.reentry := false;
  reference[s] := reference[s] + 1;
  sent[s] := sent[s] + 1;
  incount := incount + 1;
  usercredits := usercredits - 1;
end;

rule "user sends a chain write"
  usercredits > 0 & may_write(CHAINWRITE) & sent[s] > 0 & sent[s] < limit(s)
==>
begin
  send_write(CHAINWRITE, s);
  reference[s] := FRESH;
end;

rule "user sends a key write"
  usercredits > 0 & may_write(KEYWRITE) & sent[s] > 0 & sent[s] < limit(s)
==>
begin
  send_write(KEYWRITE, s);
  keyreference[s] := keyreference[s] + 1;
end;

rule "user sends a mode write"
  MODE_WRITES & usercredits > 0 & may_write(MODEWRITE) & sent[s] > 0 & sent[s] < limit(s)
==>
begin
  send_write(MODEWRITE, s);
  keyreference[s] := keyreference[s] + 1;
end;
end;

rule "user sends a microcode word"
  usercredits > 0 & configleft > 0 & sent[0] > 0
==>
begin
  inbuf[incount].kind := UCODEWRITE;
  configleft := 0;
  incount := incount + 1;
  usercredits := usercredits - 1;
end;

-- Dispatch lookup

rule "dispatch re-enters a set-aside block"
  !c4valid & reentry_index() < SETASIDE
==>
var i : 0..SETASIDE;
begin
  i := reentry_index();
  c4 := setaside[i];
  c4valid := true;
  setaside_remove(i);
end;

rule "dispatch looks up an input block"
  !c4valid & !waitvalid & reentry_index() = SETASIDE & sacount < SETASIDE
  & incount > 0 & inbuf[0].kind = DATA
==>
begin
  c4 := inbuf[0].block;
  c4valid := true;
  inbuf_pop();
end;

-- Dispatch stage C4

rule "dispatch sets a chained block aside"
  c4valid & chained(c4.session)
  & (inflight[c4.session] | ((!c4.reentry | !REENTRY_SKIPS_CHECK) & setaside_has(c4.session)))
==>
var e : engine_t;
var k : slot_t;
begin
  assert sacount < SETASIDE "set-aside queue overflow";
  assert is_resident(c4.session) "set-aside block of a session that is not resident";
  if !c4.reentry then
    e := resident_engine(c4.session);
    k := resident_slot(c4.session);
    count[e][k] := count[e][k] + 1;
    load[e] := load[e] + 1;
  endif;
  c4.reentry := true;
  setaside[sacount] := c4;
  sacount := sacount + 1;
  c4valid := false;
  undefine c4;
end;

rule "dispatch issues a resident block"
  c4valid & is_resident(c4.session)
  & !(chained(c4.session) & (inflight[c4.session] | ((!c4.reentry | !REENTRY_SKIPS_CHECK) & setaside_has(c4.session))))
  & room(resident_engine(c4.session), c4.session, false)
==>
begin
  issue(resident_engine(c4.session), resident_slot(c4.session), false);
end;

ruleset e : engine_t; k : slot_t do
rule "dispatch gives a new session a slot"
  c4valid & !is_resident(c4.session) & !(chained(c4.session) & inflight[c4.session])
  & choice_ok(e, k, c4.session) & room(e, c4.session, true)
==>
begin
  cover "two-slot key takes the free pair beside a half-free pair"
    pair[c4.session] & pair_free(e, k) & (exists j : slot_t do pair_half_idle(e, j) end);
  cover "two-slot key takes the half-free pair and evicts the idle key beside a free pair"
    pair[c4.session] & pair_half_idle(e, k) & (exists j : slot_t do pair_free(e, j) end);
  issue(e, k, true);
end;

rule "dispatch gives a waiting block a slot"
  waitvalid & !c4valid & choice_ok(e, k, waiting_block.session) & room(e, waiting_block.session, true)
==>
begin
  c4 := waiting_block;
  c4valid := true;
  waitvalid := false;
  undefine waiting_block;
  issue(e, k, true);
end;
end;

rule "dispatch moves a block that finds no slot aside"
  SLOT_WAIT_REGISTER & c4valid & !waitvalid & !is_resident(c4.session) & !any_choice(c4.session)
==>
begin
  waiting_block := c4;
  waitvalid := true;
  c4valid := false;
  undefine c4;
end;

-- Dispatch context writes and configuration

function session_idle(s : session_t) : boolean;
begin
  if inflight[s] | setaside_has(s) then return false; endif;
  if is_resident(s) then
    return slot_count(resident_engine(s), resident_slot(s)) = 0;
  endif;
  return true;
end;

function is_context(kind : inkind_t) : boolean;
begin
  return kind = CHAINWRITE | kind = KEYWRITE | kind = MODEWRITE;
end;

-- A MODE write here changes the cipher between a one-slot and a two-slot key, so the round keys that the
-- engine holds for the session no longer apply, as after a key write.
rule "dispatch writes a context word"
  incount > 0 & is_context(inbuf[0].kind)
  & !c4valid & !waitvalid & session_idle(inbuf[0].block.session)
==>
var s : session_t;
var clears : boolean;
begin
  s := inbuf[0].block.session;
  switch inbuf[0].kind
  case CHAINWRITE:
    chain[s] := FRESH;
    clears := CHAIN_CLEARS;
  case KEYWRITE:
    keyver[s] := keyver[s] + 1;
    clears := KEY_CLEARS;
  else
    keyver[s] := keyver[s] + 1;
    pair[s] := !pair[s];
    clears := MODE_CLEARS;
  endswitch;
  if clears then
    clear_residency(s);
  endif;
  inbuf_pop();
end;

rule "dispatch sends a microcode word to every engine"
  incount > 0 & inbuf[0].kind = UCODEWRITE & !blocks_pending()
  & (forall e : engine_t do reqcredits[e] > 0 end)
==>
begin
  assert !blocks_alive() "configuration load overtakes an earlier block";
  for e : engine_t do
    engbuf[e][engcount[e]].kind := UCODE;
    engcount[e] := engcount[e] + 1;
    reqcredits[e] := reqcredits[e] - 1;
  end;
  inbuf_pop();
end;

-- Dispatch request bus

ruleset e : engine_t do
rule "dispatch sends a request beat"
  qcount[e] > 0 & reqcredits[e] > 0
==>
begin
  assert engcount[e] < ENGBUF "request beat without a free engine entry";
  engbuf[e][engcount[e]] := queue[e][0];
  engcount[e] := engcount[e] + 1;
  reqcredits[e] := reqcredits[e] - 1;
  for i : 0..QUEUE-2 do
    queue[e][i] := queue[e][i + 1];
  end;
  undefine queue[e][QUEUE-1];
  qcount[e] := qcount[e] - 1;
end;
end;

-- Dispatch done queue

rule "dispatch retires a done beat"
  dcount > 0
==>
var d : rsp_t;
var s : session_t;
begin
  d := doneq[0];
  s := d.block.session;
  if d.chain then
    assert chained(s) "chain beat for a session that is not chained";
    assert inflight[s] "chain beat for a session with no block in flight";
    chain[s] := d.block.value + 1;
  endif;
  if d.final then
    assert count[d.block.engine][d.block.slot] > 0 "final beat for a slot with no block";
    count[d.block.engine][d.block.slot] := count[d.block.engine][d.block.slot] - 1;
    load[d.block.engine] := load[d.block.engine] - 1;
    if chained(s) then
      inflight[s] := false;
    endif;
  endif;
  for i : 0..DONEQ-2 do
    doneq[i] := doneq[i + 1];
  end;
  undefine doneq[DONEQ-1];
  dcount := dcount - 1;
  assert donecredits < DONEQ "done credit beyond the done queue's size";
  donecredits := donecredits + 1;
end;

-- Engines

procedure engine_pop(e : engine_t);
begin
  for i : 0..ENGBUF-2 do
    engbuf[e][i] := engbuf[e][i + 1];
  end;
  undefine engbuf[e][ENGBUF-1];
  engcount[e] := engcount[e] - 1;
  assert reqcredits[e] < ENGBUF "request credit beyond the engine's buffer";
  reqcredits[e] := reqcredits[e] + 1;
end;

function engine_idle(e : engine_t) : boolean;
begin
  return wcount[e] = 0 & ocount[e] = 0 & expect[e] = ANYBEAT
    & (forall k : slot_t do !expanding[e][k] end);
end;

ruleset e : engine_t do
rule "engine takes a request beat"
  engcount[e] > 0 & (engbuf[e][0].kind != BLOCK | wcount[e] < WAITING)
==>
var b : reqbeat_t;
var k : slot_t;
begin
  b := engbuf[e][0];
  switch b.kind
  case BLOCK:
    assert expect[e] = ANYBEAT "engine: block beat while an operand or key beat is due";
    k := b.block.slot;
    if b.block.keyfollows then
      ready[e][k] := false;
      if pair[b.block.session] then
        ready[e][k + 1] := false;
      endif;
    endif;
    waiting[e][wcount[e]] := b.block;
    wcount[e] := wcount[e] + 1;
    if has_operand(b.block.session) then
      expect[e] := OPERANDBEAT;
    elsif b.block.keyfollows then
      expect[e] := KEYLO;
    endif;
  case OPERAND:
    assert expect[e] = OPERANDBEAT "engine: operand beat that no block expects";
    expect[e] := b.block.keyfollows ? KEYLO : ANYBEAT;
  case KEY:
    if b.keyindex = 0 then
      assert expect[e] = KEYLO "engine: key beat 0 that no block expects";
      expect[e] := KEYHI;
    else
      assert expect[e] = KEYHI "engine: key beat 1 that no block expects";
      expect[e] := ANYBEAT;
      k := b.block.slot;
      expanding[e][k] := true;
      roundkey[e][k].valid := true;
      roundkey[e][k].session := b.block.session;
      roundkey[e][k].keyver := b.block.keyver;
    endif;
  case UCODE:
    assert engine_idle(e) "engine: microcode word while a block is in the engine";
  endswitch;
  engine_pop(e);
end;

ruleset k : slot_t do
rule "engine expands a key"
  expanding[e][k]
==>
begin
  expanding[e][k] := false;
  ready[e][k] := true;
  if pair[roundkey[e][k].session] then
    ready[e][k + 1] := true;
  endif;
end;
end;

ruleset i : 0..WAITING-1 do
rule "engine runs a block"
  i < wcount[e] & ready[e][waiting[e][i].slot] & !expanding[e][waiting[e][i].slot]
  & !(i = wcount[e] - 1 & expect[e] != ANYBEAT)
  & !(exists j : 0..WAITING-1 do j < i & waiting[e][j].slot = waiting[e][i].slot end)
  & ocount[e] + ((mode[waiting[e][i].session] = OFB) ? 2 : 1) <= OUTQ
==>
var b : block_t;
begin
  b := waiting[e][i];
  assert roundkey[e][b.slot].valid & roundkey[e][b.slot].session = b.session
    & roundkey[e][b.slot].keyver = b.keyver "block runs with a key other than its session's";
  if mode[b.session] = OFB then
    outq[e][ocount[e]].block := b;
    outq[e][ocount[e]].egress := true;
    outq[e][ocount[e]].chain := false;
    outq[e][ocount[e]].final := false;
    outq[e][ocount[e] + 1].block := b;
    outq[e][ocount[e] + 1].egress := false;
    outq[e][ocount[e] + 1].chain := true;
    outq[e][ocount[e] + 1].final := true;
    ocount[e] := ocount[e] + 2;
  else
    outq[e][ocount[e]].block := b;
    outq[e][ocount[e]].egress := true;
    outq[e][ocount[e]].chain := chained(b.session);
    outq[e][ocount[e]].final := true;
    ocount[e] := ocount[e] + 1;
  endif;
  for j : 0..WAITING-2 do
    if j >= i then
      waiting[e][j] := waiting[e][j + 1];
    endif;
  end;
  undefine waiting[e][WAITING-1];
  wcount[e] := wcount[e] - 1;
end;
end;

-- Egress merge

rule "merge sends a response beat"
  ocount[e] > 0 & donecredits > 0 & (!outq[e][0].egress | egresscredits > 0)
==>
var r : rsp_t;
begin
  r := outq[e][0];
  if r.egress then
    assert egressed[r.block.session] = r.block.index "per-session order: result leaves out of block order";
    egressed[r.block.session] := egressed[r.block.session] + 1;
    egresscredits := egresscredits - 1;
  endif;
  assert dcount < DONEQ "done beat without a free done entry";
  doneq[dcount] := r;
  dcount := dcount + 1;
  donecredits := donecredits - 1;
  for j : 0..OUTQ-2 do
    outq[e][j] := outq[e][j + 1];
  end;
  undefine outq[e][OUTQ-1];
  ocount[e] := ocount[e] - 1;
end;
end;

rule "NoC returns an egress credit"
  egresscredits < EGRESS
==>
begin
  egresscredits := egresscredits + 1;
end;

-- Start state

startstate "reset"
begin
  mode[0] := (MODE0 = 0) ? CTR : ((MODE0 = 1) ? CBCENC : OFB);
  mode[1] := (MODE1 = 0) ? CTR : ((MODE1 = 1) ? CBCENC : OFB);
  pair[0] := false;
  pair[1] := PAIR1;
  for s : session_t do
    sent[s] := 0;
    reference[s] := 0;
    keyreference[s] := 0;
    egressed[s] := 0;
    chain[s] := 0;
    keyver[s] := 0;
    inflight[s] := false;
  end;
  contextleft := WRITES;
  configleft := 1;
  usercredits := INBUF;
  incount := 0;
  sacount := 0;
  c4valid := false;
  waitvalid := false;
  for e : engine_t do
    for k : slot_t do
      resident[e][k].valid := false;
      count[e][k] := 0;
      ready[e][k] := false;
      expanding[e][k] := false;
      roundkey[e][k].valid := false;
    end;
    load[e] := 0;
    qcount[e] := 0;
    reqcredits[e] := ENGBUF;
    engcount[e] := 0;
    expect[e] := ANYBEAT;
    wcount[e] := 0;
    ocount[e] := 0;
  end;
  donecredits := DONEQ;
  egresscredits := EGRESS;
  dcount := 0;
end;

-- Properties

liveness "every block leaves and every load is taken"
  (forall s : session_t do egressed[s] = limit(s) end) & incount = 0 & dcount = 0;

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

cover "microcode load waits while a chained block is set aside"
  incount > 0 & inbuf[0].kind = UCODEWRITE & sacount > 0;

cover "context write waits between blocks of its session"
  incount > 0 & is_context(inbuf[0].kind) & busy(inbuf[0].block.session);

cover "two-slot key arrives at an engine with a busy slot"
  c4valid & !is_resident(c4.session) & pair[c4.session] & (exists k : slot_t do count[0][k] > 0 end);

cover "block waits in the engine for its key expansion"
  exists e : engine_t do exists i : 0..WAITING-1 do
    i < wcount[e] & !ready[e][waiting[e][i].slot] end end;

cover "key write between blocks of its session reloads the key"
  exists e : engine_t do exists k : slot_t do
    roundkey[e][k].valid & roundkey[e][k].keyver = 1 end end;

cover "two-slot key arrives with a free pair and a half-free pair in its engine"
  c4valid & !is_resident(c4.session) & pair[c4.session]
  & (exists e : engine_t do
       (exists k : slot_t do pair_free(e, k) end) & (exists k : slot_t do pair_half_idle(e, k) end) end);

cover "block after a key-then-CHAIN sequence loads the new key"
  c4valid & !c4.reentry & WRITES > 1 & contextleft = 0 & firstwrite = KEYWRITE
  & c4.want = FRESH & c4.wantkey = 1 & !is_resident(c4.session);

cover "block after a CHAIN write hits its slot with no key load"
  c4valid & !c4.reentry & c4.want = FRESH & is_resident(c4.session);

cover "block after a MODE write looks for a slot with the other key size"
  c4valid & !is_resident(c4.session) & pair[c4.session] != (c4.session = 1 & PAIR1);
