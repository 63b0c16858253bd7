-- Messages between the intake, walker, scoreboard and the two sequencers.
--
-- Every unit is a small state machine that takes one message from one link at
-- a time, and a message that its state does not expect is an error. The trie
-- is fixed at two levels (root, A and B, leaves A0 A1 B0 B1) and a digest is
-- reduced to the number of the update that last wrote it, so every read can be
-- compared with the writer that sequential application would give.

const
  UPDATES: 3;
  FORWARDS: 2;

  -- seeded mis-designs, all false for the real rules
  DR1_SYMMETRIC_WAIT: false;
  DR2_REREAD_FLAGGED: false;
  DR3_SIBLINGS_ONLY: false;

type
  node_t: 0..6;
  leaf_t: 0..3;
  seq_t: 0..UPDATES;
  slot_t: 0..1;
  entry_t: 0..FORWARDS-1;
  step_t: 0..3;

  unit_t: enum { INTAKE, WALKER, SCOREBOARD, SEQUENCER0, SEQUENCER1 };
  message_kind_t: enum {
    START, LOOKUP, HIT, MISS, COMMIT, GO, WRITE, WRITTEN,
    FORWARD_REQUEST, FORWARD_DATA, ROOT, ROOT_TAKEN, RELEASE, RELEASED
  };
  message_t: record
    kind: message_kind_t;
    slot: slot_t;
    node: node_t;
    version: seq_t;
    entry: entry_t;
  end;
  link_t: record
    full: boolean;
    message: message_t;
  end;

  -- a read as the path stack holds it: a version, or a forward entry
  read_t: record
    forwarded: boolean;
    entry: entry_t;
    version: seq_t;
  end;

  update_t: record
    change: boolean;
    leaf: leaf_t;
  end;

  walker_phase_t: enum { WALKER_IDLE, WALKING, WAIT_LOOKUP, COMMITTING };
  sequencer_phase_t: enum { SEQUENCER_IDLE, HASHING, WAIT_FORWARD, WAIT_ROOT, DRAINING };

  forward_t: record
    used: boolean;
    node: node_t;
    captured: boolean;
    version: seq_t;
  end;

var
  links: array [unit_t] of array [unit_t] of link_t;
  updates: array [1..UPDATES] of update_t;
  expected: array [1..UPDATES] of array [node_t] of seq_t;
  last_writer: array [node_t] of seq_t;
  admitted: seq_t;

  intake_busy: array [slot_t] of boolean;

  walker_phase: walker_phase_t;
  walker_slot: slot_t;
  walker_seq: seq_t;
  walker_step: step_t;

  store: array [node_t] of seq_t;
  live: array [slot_t] of boolean;
  slot_seq: array [slot_t] of seq_t;
  pending: array [slot_t] of array [node_t] of boolean;
  forwards: array [slot_t] of array [entry_t] of forward_t;
  results: seq_t;

  sequencer_phase: array [slot_t] of sequencer_phase_t;
  sequencer_seq: array [slot_t] of seq_t;
  job: array [slot_t] of step_t;
  writing: array [slot_t] of boolean;
  reads: array [slot_t] of array [step_t] of read_t;

-- tree shape: 0 root, 1 A, 2 B, 3 A0, 4 A1, 5 B0, 6 B1

function parent_of(l: leaf_t): node_t;
begin
  return l < 2 ? 1 : 2;
end;

function leaf_node(l: leaf_t): node_t;
begin
  return l + 3;
end;

function sibling_of(n: node_t): node_t;
begin
  switch n
  case 1: return 2;
  case 2: return 1;
  case 3: return 4;
  case 4: return 3;
  case 5: return 6;
  else return 5;
  endswitch;
end;

-- what the walk of an update reads, step by step: the top sibling, the leaf
-- sibling, and for an unchanged result the root
function read_node(u: seq_t; step: step_t): node_t;
var l: leaf_t;
begin
  l := updates[u].change ? updates[u].leaf : 0;
  if step = 0 then return sibling_of(parent_of(l)); endif;
  if step = 1 then return sibling_of(leaf_node(l)); endif;
  return 0;
end;

function read_count(u: seq_t): step_t;
begin
  return updates[u].change ? 2 : 3;
end;

-- jobs bottom-up: leaf, parent, root
function job_node(u: seq_t; j: step_t): node_t;
begin
  if j = 0 then return leaf_node(updates[u].leaf); endif;
  if j = 1 then return parent_of(updates[u].leaf); endif;
  return 0;
end;

function sequencer_unit(s: slot_t): unit_t;
begin
  return s = 0 ? SEQUENCER0 : SEQUENCER1;
end;

procedure send(source: unit_t; target: unit_t; kind: message_kind_t; s: slot_t; n: node_t; v: seq_t; e: entry_t);
begin
  assert !links[source][target].full "link overrun";
  links[source][target].full := true;
  links[source][target].message.kind := kind;
  links[source][target].message.slot := s;
  links[source][target].message.node := n;
  links[source][target].message.version := v;
  links[source][target].message.entry := e;
end;

procedure take(source: unit_t; target: unit_t);
begin
  links[source][target].full := false;
  undefine links[source][target].message;
end;

function can_send(source: unit_t; target: unit_t): boolean;
begin
  return !links[source][target].full;
end;

function older(o: slot_t; s: slot_t): boolean;
begin
  return live[o] & live[s] & slot_seq[o] < slot_seq[s];
end;

-- a digest the sequencer consumes must be the one sequential application gives
procedure check_read(s: slot_t; n: node_t; v: seq_t);
begin
  assert v = expected[sequencer_seq[s]][n] "read a digest other than the sequential one";
end;

startstate
begin
  undefine links;
  for a: unit_t do
    for b: unit_t do
      links[a][b].full := false;
    endfor;
  endfor;
  undefine updates;
  undefine expected;
  for n: node_t do
    last_writer[n] := 0;
    store[n] := 0;
  endfor;
  admitted := 0;
  results := 0;
  undefine walker_slot;
  undefine walker_seq;
  undefine walker_step;
  walker_phase := WALKER_IDLE;
  undefine slot_seq;
  undefine sequencer_seq;
  undefine job;
  undefine reads;
  for s: slot_t do
    intake_busy[s] := false;
    live[s] := false;
    sequencer_phase[s] := SEQUENCER_IDLE;
    writing[s] := false;
    for n: node_t do pending[s][n] := false; endfor;
    for e: entry_t do
      undefine forwards[s][e];
      forwards[s][e].used := false;
    endfor;
  endfor;
end;

-- intake

ruleset s: slot_t; change: boolean; l: leaf_t do
  rule "intake sends an update"
    admitted < UPDATES & !intake_busy[s] & (s = 0 | intake_busy[0])
    & (change | l = 0) & can_send(INTAKE, WALKER)
  ==>
  begin
    admitted := admitted + 1;
    updates[admitted].change := change;
    updates[admitted].leaf := l;
    for n: node_t do expected[admitted][n] := last_writer[n]; endfor;
    if change then
      for j: 0..2 do last_writer[job_node(admitted, j)] := admitted; endfor;
    endif;
    intake_busy[s] := true;
    send(INTAKE, WALKER, START, s, 0, admitted, 0);
  end;
endruleset;

rule "intake receives"
  links[SCOREBOARD][INTAKE].full
==>
var m: message_t;
begin
  m := links[SCOREBOARD][INTAKE].message;
  assert m.kind = RELEASED & intake_busy[m.slot] "intake: unexpected message";
  intake_busy[m.slot] := false;
  take(SCOREBOARD, INTAKE);
end;

-- walker

rule "walker receives from intake"
  links[INTAKE][WALKER].full
  & walker_phase = WALKER_IDLE
==>
var m: message_t;
begin
  m := links[INTAKE][WALKER].message;
  assert m.kind = START "walker: unexpected message from intake";
  walker_phase := WALKING;
  walker_slot := m.slot;
  walker_seq := m.version;
  walker_step := 0;
  take(INTAKE, WALKER);
end;

-- A LOOKUP carries 1 in its version field when the mask must be checked.
rule "walker looks up a digest"
  walker_phase = WALKING & walker_step < read_count(walker_seq) & can_send(WALKER, SCOREBOARD)
==>
var checked: boolean;
begin
  checked := walker_step < 2 | !DR3_SIBLINGS_ONLY;
  send(WALKER, SCOREBOARD, LOOKUP, walker_slot, read_node(walker_seq, walker_step), checked ? 1 : 0, 0);
  walker_phase := WAIT_LOOKUP;
end;

rule "walker receives from scoreboard"
  links[SCOREBOARD][WALKER].full
==>
var m: message_t;
begin
  m := links[SCOREBOARD][WALKER].message;
  assert walker_phase = WAIT_LOOKUP & (m.kind = HIT | m.kind = MISS) "walker: unexpected message from scoreboard";
  reads[walker_slot][walker_step].forwarded := m.kind = HIT;
  if m.kind = HIT then
    reads[walker_slot][walker_step].entry := m.entry;
    undefine reads[walker_slot][walker_step].version;
  else
    undefine reads[walker_slot][walker_step].entry;
    reads[walker_slot][walker_step].version := m.version;
  endif;
  walker_step := walker_step + 1;
  walker_phase := WALKING;
  take(SCOREBOARD, WALKER);
end;

rule "walker commits"
  walker_phase = WALKING & walker_step = read_count(walker_seq) & can_send(WALKER, SCOREBOARD)
==>
begin
  send(WALKER, SCOREBOARD, COMMIT, walker_slot, 0, walker_seq, 0);
  walker_phase := COMMITTING;
end;

rule "walker starts the sequencer"
  walker_phase = COMMITTING & !links[WALKER][SCOREBOARD].full
  & can_send(WALKER, sequencer_unit(walker_slot))
==>
begin
  send(WALKER, sequencer_unit(walker_slot), GO, walker_slot, 0, walker_seq, 0);
  walker_phase := WALKER_IDLE;
  undefine walker_slot;
  undefine walker_seq;
  undefine walker_step;
end;

-- scoreboard

rule "scoreboard receives from walker"
  links[WALKER][SCOREBOARD].full & can_send(SCOREBOARD, WALKER)
==>
var m: message_t; o: slot_t; e: 0..FORWARDS;
begin
  m := links[WALKER][SCOREBOARD].message;
  o := 1 - m.slot;
  switch m.kind
  case LOOKUP:
    if m.version = 1 & live[o] & pending[o][m.node] then
      e := FORWARDS;
      for i: entry_t do
        if e = FORWARDS & !forwards[m.slot][i].used then e := i; endif;
      endfor;
      assert e < FORWARDS "forward buffer overflow";
      forwards[m.slot][e].used := true;
      forwards[m.slot][e].node := m.node;
      forwards[m.slot][e].captured := false;
      send(SCOREBOARD, WALKER, HIT, m.slot, m.node, 0, e);
    else
      send(SCOREBOARD, WALKER, MISS, m.slot, m.node, store[m.node], 0);
    endif;
  case COMMIT:
    assert !live[m.slot] "scoreboard: commit to a live slot";
    live[m.slot] := true;
    slot_seq[m.slot] := m.version;
    if updates[m.version].change then
      for j: 0..2 do pending[m.slot][job_node(m.version, j)] := true; endfor;
    endif;
  else
    error "scoreboard: unexpected message from walker";
  endswitch;
  take(WALKER, SCOREBOARD);
end;

-- A held message stays on its link. The younger write waits there while the
-- older slot holds the node pending.
function held(s: slot_t): boolean;
var m: message_t; o: slot_t;
begin
  m := links[sequencer_unit(s)][SCOREBOARD].message;
  o := 1 - s;
  switch m.kind
  case WRITE:
    return live[o] & pending[o][m.node] & (DR1_SYMMETRIC_WAIT | older(o, s));
  case FORWARD_REQUEST:
    if !forwards[s][m.entry].used then return false; endif;
    if DR2_REREAD_FLAGGED then
      return live[o] & pending[o][forwards[s][m.entry].node];
    endif;
    return !forwards[s][m.entry].captured;
  case ROOT:
    return m.version != results + 1;
  case RELEASE:
    return !can_send(SCOREBOARD, INTAKE);
  else
    return false;
  endswitch;
end;

ruleset s: slot_t do

  rule "scoreboard receives from sequencer"
    links[sequencer_unit(s)][SCOREBOARD].full & can_send(SCOREBOARD, sequencer_unit(s)) & !held(s)
  ==>
  var m: message_t; o: slot_t; f: forward_t;
  begin
    m := links[sequencer_unit(s)][SCOREBOARD].message;
    o := 1 - s;
    switch m.kind
    case WRITE:
      assert live[s] & pending[s][m.node] "scoreboard: write to a node the slot does not hold";
      assert store[m.node] < m.version "an older digest overwrites a newer one";
      store[m.node] := m.version;
      pending[s][m.node] := false;
      if !DR2_REREAD_FLAGGED then
        for e: entry_t do
          if forwards[o][e].used & !forwards[o][e].captured & forwards[o][e].node = m.node then
            forwards[o][e].captured := true;
            forwards[o][e].version := m.version;
          endif;
        endfor;
      endif;
      send(SCOREBOARD, sequencer_unit(s), WRITTEN, s, m.node, m.version, 0);
    case FORWARD_REQUEST:
      assert live[s] & forwards[s][m.entry].used "scoreboard: request for an unused forward entry";
      f := forwards[s][m.entry];
      if DR2_REREAD_FLAGGED then
        send(SCOREBOARD, sequencer_unit(s), FORWARD_DATA, s, f.node, store[f.node], m.entry);
      else
        send(SCOREBOARD, sequencer_unit(s), FORWARD_DATA, s, f.node, f.version, m.entry);
      endif;
    case ROOT:
      assert live[s] "scoreboard: root from an idle slot";
      results := results + 1;
      send(SCOREBOARD, sequencer_unit(s), ROOT_TAKEN, s, 0, m.version, 0);
    case RELEASE:
      assert live[s] "scoreboard: release of an idle slot";
      for n: node_t do
        assert !pending[s][n] "slot released with a pending node";
      endfor;
      live[s] := false;
      undefine slot_seq[s];
      for e: entry_t do
        undefine forwards[s][e];
        forwards[s][e].used := false;
      endfor;
      send(SCOREBOARD, INTAKE, RELEASED, s, 0, 0, 0);
    else
      error "scoreboard: unexpected message from a sequencer";
    endswitch;
    take(sequencer_unit(s), SCOREBOARD);
  end;

  -- sequencer

  rule "sequencer receives from walker"
    links[WALKER][sequencer_unit(s)].full
  ==>
  var m: message_t;
  begin
    m := links[WALKER][sequencer_unit(s)].message;
    assert m.kind = GO & sequencer_phase[s] = SEQUENCER_IDLE "sequencer: unexpected message from walker";
    sequencer_seq[s] := m.version;
    job[s] := 0;
    sequencer_phase[s] := HASHING;
    if !updates[m.version].change then job[s] := 3; endif;
    take(WALKER, sequencer_unit(s));
  end;

  -- the job's sibling (parent job: leaf sibling, root job: top sibling)
  rule "sequencer asks for a forwarded digest"
    sequencer_phase[s] = HASHING & job[s] > 0 & job[s] < 3
    & reads[s][2 - job[s]].forwarded & can_send(sequencer_unit(s), SCOREBOARD)
  ==>
  begin
    send(sequencer_unit(s), SCOREBOARD, FORWARD_REQUEST, s, 0, 0, reads[s][2 - job[s]].entry);
    sequencer_phase[s] := WAIT_FORWARD;
  end;

  rule "sequencer compresses"
    sequencer_phase[s] = HASHING & job[s] < 3 & !writing[s]
    & (job[s] = 0 | !reads[s][2 - job[s]].forwarded)
    & can_send(sequencer_unit(s), SCOREBOARD)
  ==>
  var n: node_t;
  begin
    if job[s] > 0 then
      check_read(s, read_node(sequencer_seq[s], 2 - job[s]), reads[s][2 - job[s]].version);
    endif;
    n := job_node(sequencer_seq[s], job[s]);
    send(sequencer_unit(s), SCOREBOARD, WRITE, s, n, sequencer_seq[s], 0);
    writing[s] := true;
    job[s] := job[s] + 1;
  end;

  -- an unchanged result returns the root digest read at the commit
  rule "sequencer asks for the unchanged root"
    sequencer_phase[s] = HASHING & job[s] = 3 & !updates[sequencer_seq[s]].change
    & reads[s][2].forwarded & can_send(sequencer_unit(s), SCOREBOARD)
  ==>
  begin
    send(sequencer_unit(s), SCOREBOARD, FORWARD_REQUEST, s, 0, 0, reads[s][2].entry);
    sequencer_phase[s] := WAIT_FORWARD;
  end;

  rule "sequencer hands off the root"
    sequencer_phase[s] = HASHING & job[s] = 3
    & (updates[sequencer_seq[s]].change | !reads[s][2].forwarded)
    & can_send(sequencer_unit(s), SCOREBOARD)
  ==>
  begin
    if !updates[sequencer_seq[s]].change then
      check_read(s, 0, reads[s][2].version);
    endif;
    send(sequencer_unit(s), SCOREBOARD, ROOT, s, 0, sequencer_seq[s], 0);
    sequencer_phase[s] := WAIT_ROOT;
  end;

  rule "sequencer receives from scoreboard"
    links[SCOREBOARD][sequencer_unit(s)].full
  ==>
  var m: message_t;
  begin
    m := links[SCOREBOARD][sequencer_unit(s)].message;
    switch m.kind
    case WRITTEN:
      assert writing[s] "sequencer: unexpected write acknowledge";
      writing[s] := false;
    case FORWARD_DATA:
      assert sequencer_phase[s] = WAIT_FORWARD "sequencer: unexpected forward data";
      if updates[sequencer_seq[s]].change then
        reads[s][2 - job[s]].forwarded := false;
        undefine reads[s][2 - job[s]].entry;
        reads[s][2 - job[s]].version := m.version;
      else
        reads[s][2].forwarded := false;
        undefine reads[s][2].entry;
        reads[s][2].version := m.version;
      endif;
      sequencer_phase[s] := HASHING;
    case ROOT_TAKEN:
      assert sequencer_phase[s] = WAIT_ROOT & m.version = sequencer_seq[s] "sequencer: unexpected root acknowledge";
      sequencer_phase[s] := DRAINING;
    else
      error "sequencer: unexpected message from scoreboard";
    endswitch;
    take(SCOREBOARD, sequencer_unit(s));
  end;

  rule "sequencer releases the slot"
    sequencer_phase[s] = DRAINING & !writing[s] & can_send(sequencer_unit(s), SCOREBOARD)
  ==>
  begin
    send(sequencer_unit(s), SCOREBOARD, RELEASE, s, 0, 0, 0);
    sequencer_phase[s] := SEQUENCER_IDLE;
    undefine sequencer_seq[s];
    undefine job[s];
    undefine reads[s];
  end;

endruleset;

rule "quiet"
  results = UPDATES & !intake_busy[0] & !intake_busy[1]
==>
begin
end;

invariant "results leave in arrival order"
  results <= admitted;

invariant "store holds the last writer when quiet"
  (admitted = UPDATES & !intake_busy[0] & !intake_busy[1])
  -> forall n: node_t do store[n] = last_writer[n] endforall;
