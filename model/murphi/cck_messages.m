-- ============================================================================
-- cck_messages.m : event messages through ingress, banks and scoreboard
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  AGENTS   : 2;
  LINES    : 2;
  STORES   : 3;
  VERSIONS : 6;
  SEQ_MOD  : 16384;
  VER_MOD  : 16384;
  HORIZON  : 8192;

  -- Missed stale reads of detection limit L1, shapes (b) to (d). Each stops
  -- the run while its switch is false.
  ALLOW_OVERWRITTEN_SIGHT  : true;
  ALLOW_INTERMEDIATE_SIGHT : true;
  ALLOW_UNHELD_OLDER       : true;

type
  agent_t   : 0..AGENTS - 1;
  choice_t  : 0..AGENTS;
  line_t    : 0..LINES - 1;
  slice_t   : 0..1;
  seq_t     : 0..SEQ_MOD - 1;
  ver_t     : 0..VER_MOD - 1;
  count_t   : 0..STORES;
  depth_t   : 0..VERSIONS;
  verdict_t : enum { NONE, PASS, SEQUENCE, STALE, UNWRITTEN };
  phase_t   : enum { ISSUE_STORES, ISSUE_LOADS, HALTED };
  kind_t    : enum { STORE, LOAD };
  bank_t    : enum { OPEN, STORED, LOADED };

  entry_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  store_t : record
    writer : agent_t;
    seq    : seq_t;
  end;

  history_t : record
    depth : depth_t;
    store : array [1..VERSIONS] of store_t;
  end;

  field_t : record
    seq     : seq_t;
    version : ver_t;
  end;

  vector_t : record
    counter : ver_t;
    valid   : array [agent_t] of boolean;
    epoch   : array [agent_t] of boolean;
    field   : array [agent_t] of field_t;
  end;

  west_t : record
    valid  : boolean;
    agent  : agent_t;
    line   : line_t;
    writer : agent_t;
    seq    : seq_t;
  end;

  message_t : record
    kind    : kind_t;
    slice   : slice_t;
    verdict : verdict_t;
    agent   : agent_t;
    line    : line_t;
    writer  : agent_t;
    seq     : seq_t;
    row     : array [agent_t] of entry_t;
    diag    : array [agent_t] of seq_t;
  end;

  queue_t : record
    depth   : 0..2;
    message : array [0..1] of message_t;
  end;

var
  phase        : phase_t;
  shared_slice : boolean;

  -- True history
  history  : array [line_t] of history_t;
  issued   : array [agent_t] of count_t;
  observed : array [agent_t] of array [agent_t] of count_t;

  -- West edge
  west_store : array [slice_t] of west_t;
  west_load  : array [slice_t] of west_t;

  -- Ingress
  seen      : array [agent_t] of array [agent_t] of entry_t;
  seen_next : array [agent_t] of array [agent_t] of entry_t;

  -- Banks
  queue      : array [slice_t] of queue_t;
  bank_state : array [slice_t] of bank_t;
  vector     : array [line_t] of vector_t;

  -- Verdicts
  store_verdict : array [slice_t] of verdict_t;
  load_verdict  : array [slice_t] of verdict_t;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function home(line : line_t) : slice_t;
begin
  if shared_slice then
    return 0;
  endif;
  return line;
end;

function distance(diag : seq_t; seq : seq_t) : seq_t;
begin
  return (diag + SEQ_MOD - seq) % SEQ_MOD;
end;

function newer(seq : seq_t; other : seq_t) : boolean;
var ahead : seq_t;
begin
  ahead := (seq + SEQ_MOD - other) % SEQ_MOD;
  return ahead >= 1 & ahead < HORIZON;
end;

function age(counter : ver_t; version : ver_t) : ver_t;
begin
  return (counter + VER_MOD - version) % VER_MOD;
end;

-- ============================================================================
-- True history
-- ============================================================================

-- Newest sequence of writer x that agent a has seen
function sight(a : agent_t; x : agent_t) : count_t;
begin
  if x = a then
    return issued[a];
  endif;
  return observed[a][x];
end;

function has_seen(a : agent_t; line : line_t; version : depth_t) : boolean;
begin
  return history[line].store[version].seq <= sight(a, history[line].store[version].writer);
end;

-- Newest version of the line that agent a has seen, 0 for none
function floor_of(a : agent_t; line : line_t) : depth_t;
var newest : depth_t;
begin
  newest := 0;
  for version := 1 to VERSIONS do
    if version <= history[line].depth & has_seen(a, line, version) then
      newest := version;
    endif;
  end;
  return newest;
end;

-- Version that held the word, 0 when the line never held it
function version_of(line : line_t; writer : agent_t; seq : seq_t) : depth_t;
begin
  for version := 1 to VERSIONS do
    if version <= history[line].depth &
       history[line].store[version].writer = writer & history[line].store[version].seq = seq then
      return version;
    endif;
  end;
  return 0;
end;

function last_of(line : line_t; writer : agent_t) : depth_t;
var last : depth_t;
begin
  last := 0;
  for version := 1 to VERSIONS do
    if version <= history[line].depth & history[line].store[version].writer = writer then
      last := version;
    endif;
  end;
  return last;
end;

-- First version after the given one written by the writer, 0 for none
function next_of(line : line_t; writer : agent_t; after : depth_t) : depth_t;
begin
  for version := 1 to VERSIONS do
    if version > after & version <= history[line].depth &
       history[line].store[version].writer = writer then
      return version;
    endif;
  end;
  return 0;
end;

-- ============================================================================
-- Bank rule
-- ============================================================================

function judge(m : message_t; v : vector_t) : verdict_t;
var
  marked    : array [agent_t] of boolean;
  word      : seq_t;
  last      : seq_t;
  field_age : ver_t;
begin
  if !v.valid[m.writer] then
    return UNWRITTEN;
  endif;

  word := distance(m.diag[m.writer], m.seq);
  last := distance(m.diag[m.writer], v.field[m.writer].seq);
  if word >= HORIZON | word < last then
    return UNWRITTEN;
  endif;

  for x : agent_t do
    marked[x] := v.valid[x] &
                 (x = m.agent |
                  (m.row[x].valid &
                   distance(m.diag[x], v.field[x].seq) >= distance(m.diag[x], m.row[x].seq)));
  end;

  field_age := age(v.counter, v.field[m.writer].version);

  -- The writer's last store
  if word = last then
    for x : agent_t do
      if marked[x] & age(v.counter, v.field[x].version) < field_age then
        return STALE;
      endif;
    end;
    return PASS;
  endif;

  -- An older word of the writer
  if marked[m.writer] then
    return STALE;
  endif;
  for x : agent_t do
    if x != m.writer & marked[x] & age(v.counter, v.field[x].version) <= field_age then
      return STALE;
    endif;
  end;
  return PASS;
end;

procedure apply_store(writer : agent_t; seq : seq_t; var v : vector_t);
var before : boolean; after : boolean;
begin
  before := v.counter >= HORIZON;
  v.counter := (v.counter + 1) % VER_MOD;
  after := v.counter >= HORIZON;

  v.field[writer].seq := seq;
  v.field[writer].version := v.counter;
  v.valid[writer] := true;
  v.epoch[writer] := after;

  -- Clear fields two epochs old
  if after != before then
    for x : agent_t do
      if x != writer & v.valid[x] & v.epoch[x] = after then
        v.valid[x] := false;
        undefine v.field[x];
        undefine v.epoch[x];
      endif;
    end;
  endif;
end;

-- ============================================================================
-- Order checks against the true history
-- ============================================================================

-- Rule O2: the row holds every sighting of earlier cycles, the diagonal
-- every store of this cycle
procedure check_row(m : message_t);
begin
  for x : agent_t do
    if issued[x] = 0 then
      assert isundefined(m.diag[x]) "O2: diagonal of a writer that never stored";
    else
      assert m.diag[x] = issued[x] "O2: diagonal differs from the writer's newest store";
    endif;
    if x != m.agent then
      assert m.row[x].valid = (observed[m.agent][x] > 0) "O2: row entry valid bit";
      if m.row[x].valid then
        assert m.row[x].seq = observed[m.agent][x] "O2: row entry differs from the agent's sightings";
      endif;
    endif;
  end;
end;

-- Rules O1 and O3: the bank holds exactly the line's history so far
procedure check_vector(line : line_t);
var last : depth_t;
begin
  assert vector[line].counter = history[line].depth "O3: counter differs from the stores to the line";
  for x : agent_t do
    last := last_of(line, x);
    assert vector[line].valid[x] = (last > 0) "O1: valid bit differs from the history";
    if last > 0 then
      assert vector[line].field[x].seq = history[line].store[last].seq "O1: field sequence differs from the writer's last store";
      assert vector[line].field[x].version = last "O1: field version differs from the writer's last store";
    endif;
  end;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

procedure send(bank : slice_t; m : message_t);
begin
  if queue[bank].depth = 2 then
    error "bank queue overflow";
  endif;
  queue[bank].message[queue[bank].depth] := m;
  queue[bank].depth := queue[bank].depth + 1;
end;

-- Judged against the diagonal of earlier cycles, the newest accepted store
-- sets the diagonal of this cycle
procedure ingress_store(s : slice_t);
var writer : agent_t; seq : seq_t; m : message_t;
begin
  if !west_store[s].valid then
    return;
  endif;
  writer := west_store[s].writer;
  seq := west_store[s].seq;

  undefine m;
  m.kind   := STORE;
  m.slice  := s;
  m.agent  := writer;
  m.line   := west_store[s].line;
  m.writer := writer;
  m.seq    := seq;
  if !seen[writer][writer].valid | newer(seq, seen[writer][writer].seq) then
    m.verdict := PASS;
    if !seen_next[writer][writer].valid | newer(seq, seen_next[writer][writer].seq) then
      seen_next[writer][writer].valid := true;
      seen_next[writer][writer].seq := seq;
    endif;
  else
    m.verdict := SEQUENCE;
  endif;

  send(home(m.line), m);
end;

-- Row of earlier cycles, diagonal of this cycle
procedure ingress_load(s : slice_t);
var a : agent_t; writer : agent_t; seq : seq_t; m : message_t; diag : entry_t;
begin
  if !west_load[s].valid then
    return;
  endif;
  a := west_load[s].agent;
  writer := west_load[s].writer;
  seq := west_load[s].seq;

  undefine m;
  m.kind    := LOAD;
  m.slice   := s;
  m.verdict := PASS;
  m.agent   := a;
  m.line    := west_load[s].line;
  m.writer  := writer;
  m.seq     := seq;
  for x : agent_t do
    diag := seen_next[x][x];
    if diag.valid then
      m.diag[x] := diag.seq;
    endif;
    if x != a then
      m.row[x].valid := seen[a][x].valid & diag.valid &
                        distance(diag.seq, seen[a][x].seq) < HORIZON;
      if m.row[x].valid then
        m.row[x].seq := seen[a][x].seq;
      endif;
    endif;
  end;

  -- Seen update, off the diagonal only
  diag := seen_next[writer][writer];
  if writer != a & diag.valid & distance(diag.seq, seq) < HORIZON then
    if !seen_next[a][writer].valid |
       distance(diag.seq, seq) < distance(diag.seq, seen_next[a][writer].seq) then
      seen_next[a][writer].valid := true;
      seen_next[a][writer].seq := seq;
    endif;
  endif;

  send(home(m.line), m);
end;

procedure ingress_commit();
var diag : entry_t;
begin
  for a : agent_t do
    for x : agent_t do
      diag := seen_next[x][x];
      if a != x & seen_next[a][x].valid & diag.valid &
         distance(diag.seq, seen_next[a][x].seq) >= HORIZON then
        seen_next[a][x].valid := false;
        undefine seen_next[a][x].seq;
      endif;
    end;
  end;
end;

-- The slots of one cycle are taken in slot order and again in reverse
-- order. Both must leave the same seen table and bank messages (C5, C6).
procedure ingress();
var
  start   : array [agent_t] of array [agent_t] of entry_t;
  forward : array [agent_t] of array [agent_t] of entry_t;
  sent    : array [slice_t] of queue_t;
begin
  start := seen;

  seen_next := start;
  for s : slice_t do
    ingress_store(s);
  end;
  for s : slice_t do
    ingress_load(s);
  end;
  ingress_commit();
  forward := seen_next;
  sent := queue;

  for s : slice_t do
    queue[s].depth := 0;
    undefine queue[s].message;
  end;
  seen_next := start;
  ingress_store(1);
  ingress_store(0);
  ingress_load(1);
  ingress_load(0);
  ingress_commit();
  assert seen_next = forward "C5, C6: seen table depends on the slot order";
  assert queue = sent "bank messages depend on the slot order";

  seen := seen_next;
  undefine seen_next;
end;

-- ============================================================================
-- Banks
-- ============================================================================

procedure bank_receive(s : slice_t; m : message_t);
begin
  if home(m.line) != s then
    error "O5: message for a line of another slice";
  endif;

  switch m.kind
  case STORE:
    if bank_state[s] != OPEN then
      error "O1: store after an event of its cycle";
    endif;
    switch m.verdict
    case PASS, SEQUENCE:
      apply_store(m.writer, m.seq, vector[m.line]);
    else
      error "unexpected store verdict";
    endswitch;
    assert vector[m.line].counter = history[m.line].depth "O3: one store, one version";
    if store_verdict[m.slice] != NONE then
      error "second verdict for a store slot";
    endif;
    store_verdict[m.slice] := m.verdict;
    bank_state[s] := STORED;

  case LOAD:
    if bank_state[s] = LOADED then
      error "second load in one cycle";
    endif;
    check_row(m);
    check_vector(m.line);
    switch m.verdict
    case PASS:
      if load_verdict[m.slice] != NONE then
        error "second verdict for a load slot";
      endif;
      load_verdict[m.slice] := judge(m, vector[m.line]);
    else
      error "unexpected load verdict";
    endswitch;
    bank_state[s] := LOADED;

  else
    error "unexpected message";
  endswitch;
end;

procedure banks();
var m : message_t;
begin
  for s : slice_t do
    while queue[s].depth > 0 do
      m := queue[s].message[0];
      queue[s].message[0] := queue[s].message[1];
      undefine queue[s].message[1];
      queue[s].depth := queue[s].depth - 1;
      bank_receive(s, m);
    end;
  end;
end;

-- ============================================================================
-- Scoreboard
-- ============================================================================

procedure score_load(s : slice_t; var illegal : boolean);
var
  a       : agent_t;
  line    : line_t;
  writer  : agent_t;
  seq     : seq_t;
  verdict : verdict_t;
  version : depth_t;
  floor   : depth_t;
  next    : depth_t;
  last    : depth_t;
begin
  a       := west_load[s].agent;
  line    := west_load[s].line;
  writer  := west_load[s].writer;
  seq     := west_load[s].seq;
  verdict := load_verdict[s];
  version := version_of(line, writer, seq);

  -- A word the line never held
  if version = 0 then
    illegal := true;
    if issued[writer] > 0 & distance(issued[writer], seq) >= HORIZON then
      assert verdict = UNWRITTEN "L2: a word ahead of its writer is not UNWRITTEN";
      cover "L2: word beyond its writer's horizon" true;
      return;
    endif;
    if verdict = UNWRITTEN | verdict = STALE then
      return;
    endif;
    last := last_of(line, writer);
    if ALLOW_UNHELD_OLDER & last > 0 & seq < history[line].store[last].seq then
      cover "unheld older word passed" true;
      return;
    endif;
    error "a word that the line never held passed";
  endif;

  floor := floor_of(a, line);

  -- Legal
  if version >= floor then
    assert verdict = PASS "legal load got an error verdict";
    return;
  endif;

  -- Stale
  illegal := true;
  if history[line].store[history[line].depth].writer = a then
    assert verdict = STALE "read-own-write: stale load after the agent's own store passed";
    cover "read-own-write caught" true;
    return;
  endif;

  next := next_of(line, writer, version);
  if next > 0 & floor < next then
    assert verdict = PASS "L1: the verdict differs from PASS";
    cover "L1 reached" true;
    return;
  endif;

  switch verdict
  case STALE:
    cover "stale read caught" true;
  case PASS:
    if next = 0 then
      if !ALLOW_OVERWRITTEN_SIGHT then
        error "stale read of a writer's last store missed outside the limits";
      endif;
      cover "missed: the newer word seen has been overwritten" true;
    else
      if !ALLOW_INTERMEDIATE_SIGHT then
        error "stale read of an older word missed outside L1";
      endif;
      cover "missed: a newer word seen is not the writer's last" true;
    endif;
  else
    error "stale read got a verdict other than STALE or PASS";
  endswitch;
end;

procedure coverage();
begin
  for s : slice_t do
    if west_store[s].valid & west_load[s].valid & west_store[s].line = west_load[s].line then
      cover "C1: store and load of one line in one cycle" true;
    endif;
    if west_load[s].valid & west_store[1 - s].valid &
       west_store[1 - s].writer = west_load[s].writer then
      cover "C4: a writer's store and a load of its word on another slice" true;
    endif;
    if west_load[s].valid & west_load[s].writer = west_load[s].agent then
      cover "C8: a load of the agent's own word" true;
    endif;
  end;
  if west_store[0].valid & west_store[1].valid &
     west_store[0].writer = west_store[1].writer then
    cover "C5: one writer on both slices" true;
  endif;
  if west_load[0].valid & west_load[1].valid &
     west_load[0].agent = west_load[1].agent then
    cover "C7: two loads of one agent in one cycle" true;
    if west_load[0].writer = west_load[1].writer &
       west_load[0].agent != west_load[0].writer then
      cover "C6: two loads update one seen entry" true;
    endif;
  endif;
end;

procedure clear_slots();
begin
  for s : slice_t do
    west_store[s].valid := false;
    undefine west_store[s].agent;
    undefine west_store[s].line;
    undefine west_store[s].writer;
    undefine west_store[s].seq;
    west_load[s] := west_store[s];
    queue[s].depth := 0;
    undefine queue[s].message;
    bank_state[s] := OPEN;
    store_verdict[s] := NONE;
    load_verdict[s] := NONE;
  end;
end;

procedure score();
var illegal : boolean; a : agent_t; writer : agent_t;
begin
  for s : slice_t do
    if west_store[s].valid then
      assert store_verdict[s] = PASS "legal store got an error verdict";
    else
      assert store_verdict[s] = NONE "verdict for an empty store slot";
    endif;
    if !west_load[s].valid then
      assert load_verdict[s] = NONE "verdict for an empty load slot";
    endif;
  end;

  illegal := false;
  for s : slice_t do
    if west_load[s].valid then
      assert load_verdict[s] != NONE "load without a verdict";
      score_load(s, illegal);
    endif;
  end;
  coverage();

  -- Sightings of this cycle count from the next
  for s : slice_t do
    if west_load[s].valid then
      a := west_load[s].agent;
      writer := west_load[s].writer;
      if writer != a & west_load[s].seq > observed[a][writer] then
        observed[a][writer] := west_load[s].seq;
      endif;
    endif;
  end;
  clear_slots();

  -- The first illegal word ends the run, as the first error freezes the
  -- trace. Every run that ends so is one state.
  if illegal then
    undefine history;
    undefine issued;
    undefine observed;
    undefine seen;
    undefine vector;
    undefine shared_slice;
    phase := HALTED;
  else
    phase := ISSUE_STORES;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset shared : boolean do
  startstate "reset"
  begin
    phase := ISSUE_STORES;
    shared_slice := shared;

    for line : line_t do
      history[line].depth := 0;
      undefine history[line].store;
      vector[line].counter := 0;
      for x : agent_t do
        vector[line].valid[x] := false;
      end;
      undefine vector[line].epoch;
      undefine vector[line].field;
    end;

    for a : agent_t do
      issued[a] := 0;
      for x : agent_t do
        observed[a][x] := 0;
        seen[a][x].valid := false;
        undefine seen[a][x].seq;
      end;
    end;
    undefine seen_next;

    clear_slots();
  end;
end;

-- ============================================================================
-- Agents and memory
-- ============================================================================

function store_fits(s : slice_t; writer : choice_t; line : line_t) : boolean;
begin
  if writer = AGENTS then
    return line = 0;
  endif;
  return home(line) = s;
end;

procedure post_store(s : slice_t; writer : choice_t; line : line_t; seq : seq_t);
var depth : depth_t;
begin
  if writer = AGENTS then
    return;
  endif;
  west_store[s].valid  := true;
  west_store[s].agent  := writer;
  west_store[s].line   := line;
  west_store[s].writer := writer;
  west_store[s].seq    := seq;

  depth := history[line].depth + 1;
  history[line].depth := depth;
  history[line].store[depth].writer := writer;
  history[line].store[depth].seq := seq;
end;

-- A writer storing on both slices in one cycle uses two sequences, and
-- swap gives the higher one to slice 0.
ruleset writer0 : choice_t; line0 : line_t; writer1 : choice_t; line1 : line_t; swap : boolean do
  rule "issue stores"
    phase = ISSUE_STORES &
    store_fits(0, writer0, line0) & store_fits(1, writer1, line1) &
    (writer0 = AGENTS | issued[writer0] < STORES) &
    (writer1 = AGENTS | issued[writer1] < STORES) &
    (writer0 != writer1 | writer0 = AGENTS | issued[writer0] + 2 <= STORES) &
    (!swap | (writer0 = writer1 & writer0 != AGENTS))
  ==>
  var seq0 : seq_t; seq1 : seq_t;
  begin
    seq0 := 0;
    seq1 := 0;
    if writer0 != AGENTS & writer0 = writer1 then
      if swap then
        seq0 := issued[writer0] + 2;
        seq1 := issued[writer0] + 1;
      else
        seq0 := issued[writer0] + 1;
        seq1 := issued[writer0] + 2;
      endif;
      issued[writer0] := issued[writer0] + 2;
    else
      if writer0 != AGENTS then
        seq0 := issued[writer0] + 1;
        issued[writer0] := issued[writer0] + 1;
      endif;
      if writer1 != AGENTS then
        seq1 := issued[writer1] + 1;
        issued[writer1] := issued[writer1] + 1;
      endif;
    endif;
    post_store(0, writer0, line0, seq0);
    post_store(1, writer1, line1, seq1);
    phase := ISSUE_LOADS;
  end;
end;

function load_fits(s : slice_t; a : choice_t; line : line_t; writer : agent_t; seq : count_t) : boolean;
begin
  if a = AGENTS then
    return line = 0 & writer = 0 & seq = 1;
  endif;
  return home(line) = s;
end;

procedure post_load(s : slice_t; a : choice_t; line : line_t; writer : agent_t; seq : seq_t);
begin
  if a = AGENTS then
    return;
  endif;
  west_load[s].valid  := true;
  west_load[s].agent  := a;
  west_load[s].line   := line;
  west_load[s].writer := writer;
  west_load[s].seq    := seq;
end;

-- The memory may return any signature word of a watched writer. The cycle
-- then runs through the ingress, the banks and the scoreboard.
ruleset a0 : choice_t; line0 : line_t; writer0 : agent_t; seq0 : 1..STORES;
        a1 : choice_t; line1 : line_t; writer1 : agent_t; seq1 : 1..STORES do
  rule "issue loads"
    phase = ISSUE_LOADS &
    load_fits(0, a0, line0, writer0, seq0) & load_fits(1, a1, line1, writer1, seq1)
  ==>
  begin
    post_load(0, a0, line0, writer0, seq0);
    post_load(1, a1, line1, writer1, seq1);
    ingress();
    banks();
    score();
  end;
end;

rule "halted"
  phase = HALTED
==>
begin
end;
