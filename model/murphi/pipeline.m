-- Walk and rehash pipeline of two in-flight updates on a depth-3 trie.
--
-- One walker serves both slots in arrival order and ends each walk with the
-- structural commit, which leaves a job list (the path stack) for the slot's
-- sequencer. Each sequencer hashes its jobs bottom-up and writes every digest
-- through a one-entry write buffer. A digest is abstracted as the key/value map
-- and start depth of the subtree it covers, and a hash of an input that no
-- well-formed subtree produces gives BAD, so a stale or misread digest shows up
-- in the root.

const
  NODES: 15;
  UPDATES: 3;
  JOBS: 6;
  FORWARDS: 2;

  -- seeded mis-designs, all false for the real rules
  DR1_SYMMETRIC_WAIT: false;
  DR2_REREAD_FLAGGED: false;
  DR3_SIBLINGS_ONLY: false;
  DR4_REREAD_STRUCTURE: false;
  UNCHECKED_ROOT_READ: false;
  ALLOCATOR_NO_WAIT: false;

type
  key_t: 0..7;
  depth_t: 0..3;
  value_t: 0..4;
  index_t: 0..NODES;
  slot_t: 0..1;
  seq_t: 0..UPDATES;
  job_index_t: 0..JOBS-1;
  job_count_t: 0..JOBS;
  forward_index_t: 0..FORWARDS-1;
  map_t: array [key_t] of value_t;

  digest_kind_t: enum { EMPTY, GOOD, BAD };
  digest_t: record
    kind: digest_kind_t;
    map: map_t;
    top: depth_t;
  end;

  node_kind_t: enum { LEAF, BRANCH, EXTENSION };

  -- key holds a leaf key or an extension's path bits (absolute positions)
  node_t: record
    valid: boolean;
    kind: node_kind_t;
    key: key_t;
    len: depth_t;
    left: index_t;
    right: index_t;
    digest: digest_t;
  end;

  source_kind_t: enum { FROM_JOB, FROM_READ, FROM_FORWARD, FROM_EMPTY };
  source_t: record
    kind: source_kind_t;
    job: job_index_t;
    forward: forward_index_t;
    digest: digest_t;
  end;

  job_t: record
    node: index_t;
    kind: node_kind_t;
    key: key_t;
    value: value_t;
    len: depth_t;
    left: source_t;
    right: source_t;
    result: digest_t;
  end;

  forward_t: record
    used: boolean;
    node: index_t;
    captured: boolean;
    digest: digest_t;
  end;

  phase_t: enum { IDLE, WALKING, HASHING };
  slot_state_t: record
    phase: phase_t;
    seq: seq_t;
    key: key_t;
    value: value_t;
    expect: digest_t;
    jobs: array [job_index_t] of job_t;
    count: job_count_t;
    next: job_count_t;
    root: source_t;
    sent: boolean;
    buffer_full: boolean;
    buffer_node: index_t;
    buffer_digest: digest_t;
    forwards: array [forward_index_t] of forward_t;
    pending: array [index_t] of boolean;
    stale: array [index_t] of boolean;
  end;

  path_entry_t: record
    node: index_t;
    kind: node_kind_t;
    depth: depth_t;
    side: 0..1;
    sibling: index_t;
    other: source_t;
    bits: key_t;
    len: depth_t;
  end;

  stop_t: enum { AT_EMPTY, AT_LEAF, AT_MISMATCH };
  walker_t: record
    busy: boolean;
    slot: slot_t;
    node: index_t;
    depth: depth_t;
    done: boolean;
    stop: stop_t;
    split: depth_t;
    path: array [0..2] of path_entry_t;
    count: 0..3;
  end;

var
  nodes: array [index_t] of node_t;
  root: index_t;
  slots: array [slot_t] of slot_state_t;
  walker: walker_t;
  admitted: seq_t;
  results: seq_t;
  reference_map: map_t;

-- key and digest helpers

function weight(d: depth_t): key_t;
begin
  if d = 0 then return 4; elsif d = 1 then return 2; else return 1; endif;
end;

function bit(k: key_t; d: depth_t): 0..1;
begin
  return (k / weight(d)) % 2;
end;

function field(k: key_t; first: depth_t; last: depth_t): key_t;
var sum: key_t;
begin
  sum := 0;
  for d: 0..2 do
    if d >= first & d < last then
      sum := sum + bit(k, d) * weight(d);
    endif;
  endfor;
  return sum;
end;

function first_difference(a: key_t; b: key_t): depth_t;
begin
  for d: 0..2 do
    if bit(a, d) != bit(b, d) then return d; endif;
  endfor;
  return 3;
end;

function split_depth(k: key_t; bits: key_t; first: depth_t; last: depth_t): depth_t;
begin
  for d: 0..2 do
    if d >= first & d < last & bit(k, d) != bit(bits, d) then return d; endif;
  endfor;
  return 3;
end;

function size(m: map_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: key_t do
    if m[k] != 0 then n := n + 1; endif;
  endfor;
  return n;
end;

function prefix_length(m: map_t): depth_t;
var seen: boolean; first: key_t; p: depth_t;
begin
  seen := false;
  first := 0;
  p := 3;
  for k: key_t do
    if m[k] != 0 then
      if !seen then
        seen := true;
        first := k;
      elsif first_difference(first, k) < p then
        p := first_difference(first, k);
      endif;
    endif;
  endfor;
  return p;
end;

function empty_digest(): digest_t;
var d: digest_t;
begin
  d.kind := EMPTY;
  for k: key_t do d.map[k] := 0; endfor;
  d.top := 0;
  return d;
end;

-- garbage left in a freed or never written record
function bad_digest(): digest_t;
var d: digest_t;
begin
  d := empty_digest();
  d.kind := BAD;
  return d;
end;

function same(a: digest_t; b: digest_t): boolean;
begin
  if a.kind != b.kind | a.top != b.top then return false; endif;
  for k: key_t do
    if a.map[k] != b.map[k] then return false; endif;
  endfor;
  return true;
end;

function leaf_hash(k: key_t; v: value_t): digest_t;
var d: digest_t;
begin
  if v = 0 then return bad_digest(); endif;
  d := empty_digest();
  d.kind := GOOD;
  d.map[k] := v;
  return d;
end;

function branch_hash(l: digest_t; r: digest_t): digest_t;
var d: digest_t; p: depth_t;
begin
  if l.kind != GOOD | r.kind != GOOD then return bad_digest(); endif;
  d := empty_digest();
  d.kind := GOOD;
  for k: key_t do
    if l.map[k] != 0 & r.map[k] != 0 then return bad_digest(); endif;
    d.map[k] := l.map[k] + r.map[k];
  endfor;
  p := prefix_length(d.map);
  if p > 2 then return bad_digest(); endif;
  for k: key_t do
    if l.map[k] != 0 & bit(k, p) != 0 then return bad_digest(); endif;
    if r.map[k] != 0 & bit(k, p) != 1 then return bad_digest(); endif;
  endfor;
  if size(l.map) > 1 & l.top != p + 1 then return bad_digest(); endif;
  if size(r.map) > 1 & r.top != p + 1 then return bad_digest(); endif;
  d.top := p;
  return d;
end;

function extension_hash(bits: key_t; len: depth_t; c: digest_t): digest_t;
var d: digest_t;
begin
  if c.kind != GOOD then return bad_digest(); endif;
  if size(c.map) < 2 | c.top != prefix_length(c.map) then return bad_digest(); endif;
  if len = 0 | len > c.top then return bad_digest(); endif;
  for k: key_t do
    if c.map[k] != 0 & field(k, c.top - len, c.top) != bits then return bad_digest(); endif;
  endfor;
  d := c;
  d.top := c.top - len;
  return d;
end;

function reference_digest(m: map_t): digest_t;
var d: digest_t;
begin
  if size(m) = 0 then return empty_digest(); endif;
  d := empty_digest();
  d.kind := GOOD;
  d.map := m;
  return d;
end;

function node_hash(n: index_t): digest_t;
begin
  if nodes[n].kind = LEAF then
    return nodes[n].digest;
  elsif nodes[n].kind = BRANCH then
    return branch_hash(nodes[nodes[n].left].digest, nodes[nodes[n].right].digest);
  else
    return extension_hash(nodes[n].key, nodes[n].len, nodes[nodes[n].left].digest);
  endif;
end;

-- scoreboard

function older(o: slot_t; s: slot_t): boolean;
begin
  return slots[o].phase != IDLE & slots[o].seq < slots[s].seq;
end;

-- A digest read by the walker. The mask lookup happens in the cycle the read
-- is issued, so a hit is never also in the read data.
procedure read_digest(s: slot_t; n: index_t; lookup: boolean; var src: source_t);
var o: slot_t; f: 0..FORWARDS;
begin
  o := 1 - s;
  undefine src;
  if lookup & older(o, s) & slots[o].pending[n] then
    f := FORWARDS;
    for i: forward_index_t do
      if f = FORWARDS & !slots[s].forwards[i].used then f := i; endif;
    endfor;
    assert f < FORWARDS "forward buffer overflow";
    cover "both forward entries in use" f = 1;
    slots[s].forwards[f].used := true;
    slots[s].forwards[f].node := n;
    slots[s].forwards[f].captured := false;
    src.kind := FROM_FORWARD;
    src.forward := f;
  else
    src.kind := FROM_READ;
    src.digest := nodes[n].digest;
  endif;
end;

function source_ready(s: slot_t; src: source_t): boolean;
begin
  if src.kind = FROM_FORWARD then
    if DR2_REREAD_FLAGGED then
      return !slots[1 - s].pending[slots[s].forwards[src.forward].node];
    else
      return slots[s].forwards[src.forward].captured;
    endif;
  endif;
  return true;
end;

function source_value(s: slot_t; src: source_t): digest_t;
begin
  switch src.kind
  case FROM_JOB:
    return slots[s].jobs[src.job].result;
  case FROM_READ:
    return src.digest;
  case FROM_FORWARD:
    if DR2_REREAD_FLAGGED then
      return nodes[slots[s].forwards[src.forward].node].digest;
    else
      return slots[s].forwards[src.forward].digest;
    endif;
  else
    return empty_digest();
  endswitch;
end;

-- node store

function lowest_free(skip1: index_t; skip2: index_t): index_t;
begin
  for n: 1..NODES do
    if !nodes[n].valid & n != skip1 & n != skip2 then return n; endif;
  endfor;
  return 0;
end;

procedure allocate(var n: index_t; skip1: index_t; skip2: index_t);
begin
  n := lowest_free(skip1, skip2);
  assert n != 0 "node store full";
  assert !slots[0].pending[n] & !slots[1].pending[n] "allocator hands out a pending node";
end;

procedure free(s: slot_t; n: index_t);
var o: slot_t;
begin
  o := 1 - s;
  nodes[n].valid := false;
  undefine nodes[n].kind;
  undefine nodes[n].key;
  undefine nodes[n].len;
  undefine nodes[n].left;
  undefine nodes[n].right;
  nodes[n].digest := bad_digest();
  cover "younger commit frees an older pending node" slots[o].pending[n];
  if slots[o].pending[n] then slots[o].stale[n] := true; endif;
end;

procedure make_leaf(n: index_t; k: key_t);
begin
  nodes[n].valid := true;
  nodes[n].kind := LEAF;
  nodes[n].key := k;
  undefine nodes[n].len;
  undefine nodes[n].left;
  undefine nodes[n].right;
end;

procedure make_branch(n: index_t; l: index_t; r: index_t);
begin
  nodes[n].valid := true;
  nodes[n].kind := BRANCH;
  undefine nodes[n].key;
  undefine nodes[n].len;
  nodes[n].left := l;
  nodes[n].right := r;
end;

procedure make_extension(n: index_t; bits: key_t; len: depth_t; c: index_t);
begin
  nodes[n].valid := true;
  nodes[n].kind := EXTENSION;
  nodes[n].key := bits;
  nodes[n].len := len;
  nodes[n].left := c;
  undefine nodes[n].right;
end;

-- job list

procedure add_job(s: slot_t; var count: job_count_t; n: index_t; kind: node_kind_t);
begin
  assert count < JOBS "job list overflow";
  undefine slots[s].jobs[count];
  slots[s].jobs[count].node := n;
  slots[s].jobs[count].kind := kind;
  count := count + 1;
end;

function job_source(j: job_count_t): source_t;
var src: source_t;
begin
  undefine src;
  src.kind := FROM_JOB;
  src.job := j - 1;
  return src;
end;

-- structural commit at the end of a walk

procedure commit();
var
  s: slot_t;
  k: key_t;
  v: value_t;
  n: index_t;
  d: depth_t;
  p: depth_t;
  np: 0..3;
  keep: 0..3;
  top: index_t;
  below: source_t;
  other: source_t;
  count: job_count_t;
  leaf: index_t;
  branch: index_t;
  extra: index_t;
  sibling: index_t;
  side: 0..1;
  bits: key_t;
  len: depth_t;
  upper: boolean;
  changed: boolean;
  child: index_t;
  lookup: boolean;
begin
  s := walker.slot;
  k := slots[s].key;
  v := slots[s].value;
  n := walker.node;
  d := walker.depth;
  np := walker.count;
  lookup := !DR3_SIBLINGS_ONLY;
  count := 0;
  changed := true;
  keep := np;
  top := 0;
  undefine below;

  if walker.stop = AT_EMPTY then
    if v = 0 then
      changed := false;
    else
      allocate(leaf, 0, 0);
      make_leaf(leaf, k);
      add_job(s, count, leaf, LEAF);
      slots[s].jobs[0].key := k;
      slots[s].jobs[0].value := v;
      below := job_source(count);
      top := leaf;
    endif;

  elsif walker.stop = AT_LEAF & nodes[n].key = k then
    if v != 0 then
      -- change
      add_job(s, count, n, LEAF);
      slots[s].jobs[0].key := k;
      slots[s].jobs[0].value := v;
      below := job_source(count);
      top := n;
    elsif np = 0 then
      free(s, n);
      below.kind := FROM_EMPTY;
      top := 0;
      keep := 0;
    else
      -- delete beside sibling S of parent P, with U the extension above P
      sibling := walker.path[np - 1].sibling;
      side := 1 - walker.path[np - 1].side;
      other := walker.path[np - 1].other;
      upper := np >= 2;
      if upper then upper := walker.path[np - 2].kind = EXTENSION; endif;
      free(s, n);
      if nodes[sibling].kind = LEAF then
        free(s, walker.path[np - 1].node);
        keep := np - 1;
        if upper then
          free(s, walker.path[np - 2].node);
          keep := np - 2;
        endif;
        below := other;
        top := sibling;
      else
        bits := side * weight(walker.path[np - 1].depth);
        len := 1;
        child := sibling;
        if upper then
          bits := bits + walker.path[np - 2].bits;
          len := len + walker.path[np - 2].len;
        endif;
        if nodes[sibling].kind = EXTENSION then
          bits := bits + nodes[sibling].key;
          len := len + nodes[sibling].len;
          child := nodes[sibling].left;
          read_digest(s, child, lookup, other);
          cover "fused child forwarded" other.kind = FROM_FORWARD;
          free(s, sibling);
        endif;
        if upper then
          top := walker.path[np - 2].node;
          free(s, walker.path[np - 1].node);
          keep := np - 2;
        else
          top := walker.path[np - 1].node;
          keep := np - 1;
        endif;
        make_extension(top, bits, len, child);
        add_job(s, count, top, EXTENSION);
        slots[s].jobs[0].key := bits;
        slots[s].jobs[0].len := len;
        slots[s].jobs[0].left := other;
        below := job_source(count);
      endif;
    endif;

  elsif walker.stop = AT_LEAF then
    if v = 0 then
      changed := false;
    else
      -- insert beside leaf L
      p := first_difference(k, nodes[n].key);
      read_digest(s, n, lookup, other);
      cover "end leaf forwarded" other.kind = FROM_FORWARD;
      allocate(leaf, 0, 0);
      allocate(branch, leaf, 0);
      extra := 0;
      if p > d then allocate(extra, leaf, branch); endif;
      make_leaf(leaf, k);
      if bit(k, p) = 0 then
        make_branch(branch, leaf, n);
      else
        make_branch(branch, n, leaf);
      endif;
      add_job(s, count, leaf, LEAF);
      slots[s].jobs[0].key := k;
      slots[s].jobs[0].value := v;
      add_job(s, count, branch, BRANCH);
      if bit(k, p) = 0 then
        slots[s].jobs[1].left := job_source(1);
        slots[s].jobs[1].right := other;
      else
        slots[s].jobs[1].left := other;
        slots[s].jobs[1].right := job_source(1);
      endif;
      below := job_source(count);
      top := branch;
      if extra != 0 then
        make_extension(extra, field(k, d, p), p - d, branch);
        add_job(s, count, extra, EXTENSION);
        slots[s].jobs[2].key := field(k, d, p);
        slots[s].jobs[2].len := p - d;
        slots[s].jobs[2].left := below;
        below := job_source(count);
        top := extra;
      endif;
    endif;

  else
    if v = 0 then
      changed := false;
    else
      -- insert splitting extension X at depth d, first difference at p
      p := walker.split;
      bits := nodes[n].key;
      len := nodes[n].len;
      child := nodes[n].left;
      read_digest(s, child, lookup, other);
      cover "split child forwarded" other.kind = FROM_FORWARD;
      allocate(leaf, 0, 0);
      allocate(branch, leaf, 0);
      extra := 0;
      if d + len - p - 1 > 0 then allocate(extra, leaf, branch); endif;
      make_leaf(leaf, k);
      add_job(s, count, leaf, LEAF);
      slots[s].jobs[0].key := k;
      slots[s].jobs[0].value := v;
      if extra != 0 then
        make_extension(extra, field(bits, p + 1, d + len), d + len - p - 1, child);
        add_job(s, count, extra, EXTENSION);
        slots[s].jobs[1].key := field(bits, p + 1, d + len);
        slots[s].jobs[1].len := d + len - p - 1;
        slots[s].jobs[1].left := other;
        other := job_source(count);
        child := extra;
      endif;
      if bit(k, p) = 0 then
        make_branch(branch, leaf, child);
      else
        make_branch(branch, child, leaf);
      endif;
      add_job(s, count, branch, BRANCH);
      if bit(k, p) = 0 then
        slots[s].jobs[count - 1].left := job_source(1);
        slots[s].jobs[count - 1].right := other;
      else
        slots[s].jobs[count - 1].left := other;
        slots[s].jobs[count - 1].right := job_source(1);
      endif;
      below := job_source(count);
      top := branch;
      if p > d then
        make_extension(n, field(bits, d, p), p - d, branch);
        add_job(s, count, n, EXTENSION);
        slots[s].jobs[count - 1].key := field(bits, d, p);
        slots[s].jobs[count - 1].len := p - d;
        slots[s].jobs[count - 1].left := below;
        below := job_source(count);
        top := n;
      else
        free(s, n);
      endif;
    endif;
  endif;

  if changed then
    -- relink and queue the ancestors
    if keep = 0 then
      root := top;
    elsif walker.path[keep - 1].kind = EXTENSION then
      nodes[walker.path[keep - 1].node].left := top;
    elsif walker.path[keep - 1].side = 0 then
      nodes[walker.path[keep - 1].node].left := top;
    else
      nodes[walker.path[keep - 1].node].right := top;
    endif;

    for i: 0..2 do
      if 2 - i < keep then
        add_job(s, count, walker.path[2 - i].node, walker.path[2 - i].kind);
        if walker.path[2 - i].kind = EXTENSION then
          slots[s].jobs[count - 1].key := walker.path[2 - i].bits;
          slots[s].jobs[count - 1].len := walker.path[2 - i].len;
          slots[s].jobs[count - 1].left := below;
        elsif walker.path[2 - i].side = 0 then
          slots[s].jobs[count - 1].left := below;
          slots[s].jobs[count - 1].right := walker.path[2 - i].other;
        else
          slots[s].jobs[count - 1].left := walker.path[2 - i].other;
          slots[s].jobs[count - 1].right := below;
        endif;
        below := job_source(count);
      endif;
    endfor;
    slots[s].root := below;
  elsif root = 0 then
    undefine slots[s].root;
    slots[s].root.kind := FROM_EMPTY;
  else
    read_digest(s, root, !UNCHECKED_ROOT_READ, other);
    cover "unchanged root forwarded" other.kind = FROM_FORWARD;
    slots[s].root := other;
  endif;

  -- set the pending mask on every node the sequencer will write
  for j: job_index_t do
    if j < count then
      assert !slots[s].pending[slots[s].jobs[j].node] "node queued twice";
      slots[s].pending[slots[s].jobs[j].node] := true;
    endif;
  endfor;

  slots[s].phase := HASHING;
  slots[s].count := count;
  slots[s].next := 0;
  slots[s].sent := false;
  undefine walker;
  walker.busy := false;
end;

function job_digest(s: slot_t; j: job_index_t): digest_t;
var kind: node_kind_t; key: key_t; len: depth_t; n: index_t;
begin
  n := slots[s].jobs[j].node;
  kind := slots[s].jobs[j].kind;
  if kind != BRANCH then key := slots[s].jobs[j].key; endif;
  if kind = EXTENSION then len := slots[s].jobs[j].len; endif;
  if DR4_REREAD_STRUCTURE then
    if !nodes[n].valid then return bad_digest(); endif;
    if nodes[n].kind != kind then return bad_digest(); endif;
    if kind = LEAF | kind = EXTENSION then key := nodes[n].key; endif;
    if kind = EXTENSION then len := nodes[n].len; endif;
  endif;
  if kind = LEAF then
    return leaf_hash(key, slots[s].jobs[j].value);
  elsif kind = BRANCH then
    return branch_hash(source_value(s, slots[s].jobs[j].left), source_value(s, slots[s].jobs[j].right));
  else
    return extension_hash(key, len, source_value(s, slots[s].jobs[j].left));
  endif;
end;

function job_ready(s: slot_t; j: job_index_t): boolean;
begin
  if slots[s].jobs[j].kind = LEAF then return true; endif;
  if !source_ready(s, slots[s].jobs[j].left) then return false; endif;
  if slots[s].jobs[j].kind = BRANCH then
    return source_ready(s, slots[s].jobs[j].right);
  endif;
  return true;
end;

function store_consistent(): boolean;
begin
  for n: 1..NODES do
    if nodes[n].valid then
      if nodes[n].kind = LEAF then
        if !same(nodes[n].digest, leaf_hash(nodes[n].key, reference_map[nodes[n].key])) then return false; endif;
      elsif !same(nodes[n].digest, node_hash(n)) then
        return false;
      endif;
    endif;
  endfor;
  if root = 0 then return size(reference_map) = 0; endif;
  return same(nodes[root].digest, reference_digest(reference_map));
end;

-- initial working set {000, 001, 100}, every value 1:
-- 1 branch (2, 3), 2 extension at depth 1 over 4, 3 leaf 100,
-- 4 branch (5, 6), 5 leaf 000, 6 leaf 001

startstate
begin
  undefine nodes;
  for n: index_t do
    nodes[n].valid := false;
    nodes[n].digest := bad_digest();
  endfor;
  make_branch(1, 2, 3);
  make_extension(2, 0, 1, 4);
  make_leaf(3, 4);
  make_branch(4, 5, 6);
  make_leaf(5, 0);
  make_leaf(6, 1);
  nodes[5].digest := leaf_hash(0, 1);
  nodes[6].digest := leaf_hash(1, 1);
  nodes[3].digest := leaf_hash(4, 1);
  nodes[4].digest := node_hash(4);
  nodes[2].digest := node_hash(2);
  nodes[1].digest := node_hash(1);
  root := 1;

  for k: key_t do reference_map[k] := 0; endfor;
  reference_map[0] := 1;
  reference_map[1] := 1;
  reference_map[4] := 1;

  undefine slots;
  for s: slot_t do
    slots[s].phase := IDLE;
    slots[s].buffer_full := false;
    for f: forward_index_t do slots[s].forwards[f].used := false; endfor;
    for n: index_t do
      slots[s].pending[n] := false;
      slots[s].stale[n] := false;
    endfor;
  endfor;
  undefine walker;
  walker.busy := false;
  admitted := 0;
  results := 0;
end;

-- intake: update i writes value i + 1, or deletes

ruleset s: slot_t; k: key_t; delete: boolean do
  rule "arrive"
    admitted < UPDATES & !walker.busy & slots[s].phase = IDLE
    & (s = 0 | slots[0].phase != IDLE)
  ==>
  var v: value_t;
  begin
    admitted := admitted + 1;
    v := delete ? 0 : admitted + 1;
    reference_map[k] := v;
    slots[s].phase := WALKING;
    slots[s].seq := admitted;
    slots[s].key := k;
    slots[s].value := v;
    slots[s].expect := reference_digest(reference_map);
    walker.busy := true;
    walker.slot := s;
    walker.node := root;
    walker.depth := 0;
    walker.done := false;
    walker.count := 0;
  end;
endruleset;

-- walker, one node a step

rule "walk step"
  walker.busy & !walker.done
==>
var n: index_t; d: depth_t; s: slot_t; k: key_t; i: 0..2; c: index_t; other: source_t;
begin
  s := walker.slot;
  k := slots[s].key;
  n := walker.node;
  d := walker.depth;
  if n = 0 then
    walker.done := true;
    walker.stop := AT_EMPTY;
  elsif nodes[n].kind = LEAF then
    walker.done := true;
    walker.stop := AT_LEAF;
  elsif nodes[n].kind = BRANCH then
    i := walker.count;
    walker.path[i].node := n;
    walker.path[i].kind := BRANCH;
    walker.path[i].depth := d;
    walker.path[i].side := bit(k, d);
    if bit(k, d) = 0 then
      c := nodes[n].left;
      walker.path[i].sibling := nodes[n].right;
    else
      c := nodes[n].right;
      walker.path[i].sibling := nodes[n].left;
    endif;
    read_digest(s, walker.path[i].sibling, true, other);
    walker.path[i].other := other;
    cover "sibling forwarded" other.kind = FROM_FORWARD;
    walker.count := i + 1;
    walker.node := c;
    walker.depth := d + 1;
  elsif field(k, d, d + nodes[n].len) = nodes[n].key then
    i := walker.count;
    walker.path[i].node := n;
    walker.path[i].kind := EXTENSION;
    walker.path[i].depth := d;
    walker.path[i].bits := nodes[n].key;
    walker.path[i].len := nodes[n].len;
    walker.count := i + 1;
    walker.node := nodes[n].left;
    walker.depth := d + nodes[n].len;
  else
    walker.done := true;
    walker.stop := AT_MISMATCH;
    walker.split := split_depth(k, nodes[n].key, d, d + nodes[n].len);
  endif;
end;

-- The commit waits while a node it must allocate is still pending in the other
-- slot. A younger commit can free a node on the older path, and skipping that
-- node would give indices that differ from sequential application.
function needed(): 0..3;
var s: slot_t; k: key_t; n: index_t; d: depth_t; p: depth_t;
begin
  s := walker.slot;
  k := slots[s].key;
  n := walker.node;
  d := walker.depth;
  if slots[s].value = 0 then return 0; endif;
  if walker.stop = AT_EMPTY then return 1; endif;
  if walker.stop = AT_LEAF then
    if nodes[n].key = k then return 0; endif;
    if first_difference(k, nodes[n].key) > d then return 3; endif;
    return 2;
  endif;
  p := walker.split;
  if d + nodes[n].len - p - 1 > 0 then return 3; endif;
  return 2;
end;

function allocation_blocked(): boolean;
var left: 0..3;
begin
  left := needed();
  for n: 1..NODES do
    if left > 0 & !nodes[n].valid then
      if slots[0].pending[n] | slots[1].pending[n] then return true; endif;
      left := left - 1;
    endif;
  endfor;
  return false;
end;

rule "commit"
  walker.busy & walker.done & (ALLOCATOR_NO_WAIT | !allocation_blocked())
==>
begin
  commit();
end;

ruleset s: slot_t do

  -- one compression, its digest into the write buffer
  rule "compress"
    slots[s].phase = HASHING & slots[s].next < slots[s].count & !slots[s].buffer_full
    & job_ready(s, slots[s].next)
  ==>
  var j: job_index_t; d: digest_t;
  begin
    j := slots[s].next;
    d := job_digest(s, j);
    slots[s].jobs[j].result := d;
    slots[s].buffer_full := true;
    slots[s].buffer_node := slots[s].jobs[j].node;
    slots[s].buffer_digest := d;
    slots[s].next := j + 1;
  end;

  -- the younger write waits while the older slot holds the node pending
  rule "write"
    slots[s].buffer_full
    & !(slots[1 - s].phase != IDLE & slots[1 - s].pending[slots[s].buffer_node]
        & (DR1_SYMMETRIC_WAIT | older(1 - s, s)))
  ==>
  var n: index_t; o: slot_t;
  begin
    n := slots[s].buffer_node;
    o := 1 - s;
    assert slots[s].pending[n] "write to a node the slot does not hold";
    -- The RTL lets a write to a node freed since the commit land. The model
    -- drops it, because nothing reads the digest of a free record.
    if slots[s].stale[n] then
      assert !nodes[n].valid "write lands on a reallocated record";
      cover "write to a freed record dropped" true;
      slots[s].stale[n] := false;
    else
      assert nodes[n].valid "write to a freed record";
      nodes[n].digest := slots[s].buffer_digest;
    endif;
    slots[s].pending[n] := false;
    if !DR2_REREAD_FLAGGED then
      for f: forward_index_t do
        if slots[o].forwards[f].used & !slots[o].forwards[f].captured & slots[o].forwards[f].node = n then
          slots[o].forwards[f].captured := true;
          slots[o].forwards[f].digest := slots[s].buffer_digest;
        endif;
      endfor;
    endif;
    slots[s].buffer_full := false;
    undefine slots[s].buffer_node;
    undefine slots[s].buffer_digest;
  end;

  rule "result"
    slots[s].phase = HASHING & slots[s].next = slots[s].count & !slots[s].sent
    & slots[s].seq = results + 1 & source_ready(s, slots[s].root)
  ==>
  begin
    assert same(source_value(s, slots[s].root), slots[s].expect) "root differs from sequential application";
    slots[s].sent := true;
    results := results + 1;
  end;

  rule "release"
    slots[s].phase = HASHING & slots[s].sent & !slots[s].buffer_full
  ==>
  begin
    for n: index_t do
      assert !slots[s].pending[n] "slot released with a pending node";
      assert !slots[s].stale[n] "stale mark left at release";
    endfor;
    undefine slots[s];
    slots[s].phase := IDLE;
    slots[s].buffer_full := false;
    for f: forward_index_t do slots[s].forwards[f].used := false; endfor;
    for n: index_t do
      slots[s].pending[n] := false;
      slots[s].stale[n] := false;
    endfor;
  end;

endruleset;

rule "quiet"
  admitted = UPDATES & results = UPDATES & slots[0].phase = IDLE & slots[1].phase = IDLE
==>
begin
end;

invariant "results leave in arrival order"
  results <= admitted;

invariant "store matches sequential application when quiet"
  (admitted = UPDATES & slots[0].phase = IDLE & slots[1].phase = IDLE & !walker.busy)
  -> store_consistent();

cover "younger write held by the older mask"
  exists s: slot_t do
    slots[s].buffer_full & older(1 - s, s) & slots[1 - s].pending[slots[s].buffer_node]
  endexists;

cover "commit held by a pending free node"
  walker.busy & walker.done & allocation_blocked();

cover "younger rewrites a node the older holds pending"
  exists s: slot_t do
    exists n: index_t do
      slots[s].phase = HASHING & slots[1 - s].phase = HASHING & older(s, 1 - s)
      & slots[s].pending[n] & slots[1 - s].pending[n] & n != root
    endexists
  endexists;
