-- ============================================================================
-- cck_bank_pipeline.m : bank pipeline, edge by edge, 3-bit fields
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Sequences and versions are cut to 3 bits, so the horizon is 4 and the
-- epoch bit is counter bit 2.
const
  WRITERS : 2;
  SEQ_MOD : 8;
  VER_MOD : 8;
  HORIZON : 4;
  FAR     : 4;

type
  writer_t  : 0..WRITERS - 1;
  line_t    : 0..1;
  seq_t     : 0..SEQ_MOD - 1;
  ver_t     : 0..VER_MOD - 1;
  lag_t     : 0..HORIZON;
  age_t     : 0..VER_MOD;
  verdict_t : enum { PASS, STALE, UNWRITTEN, UNSPECIFIED };
  choice_t  : enum { NO_STORE, STORE_PASS, STORE_WRITER };

  field_t : record
    seq     : seq_t;
    version : ver_t;
  end;

  bits_t   : array [writer_t] of boolean;
  fields_t : array [writer_t] of field_t;
  lags_t   : array [writer_t] of lag_t;
  seqs_t   : array [writer_t] of seq_t;

  entry_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  store_t : record
    valid   : boolean;
    update  : boolean;
    writer  : writer_t;
    line    : line_t;
    seq     : seq_t;
    version : ver_t;
  end;

  -- The bank rule on unbounded integers, kept as exact distances: age behind
  -- the line's counter and lag behind the writer's diagonal. VER_MOD and
  -- HORIZON stand for that far or farther.
  reference_t : record
    count : ver_t;
    valid : bits_t;
    epoch : bits_t;
    age   : array [writer_t] of age_t;
    lag   : lags_t;
  end;

  -- The labels of a load (agent, writer, word, row) touch no state before
  -- its verdict, so every choice of them is judged at E8.
  load_t : record
    valid : boolean;
    diag  : seqs_t;
    truth : reference_t;
    data  : fields_t;
  end;

  label_t : record
    agent  : writer_t;
    writer : writer_t;
    seq    : seq_t;
    row    : array [writer_t] of entry_t;
    diag   : seqs_t;
  end;

var
  -- Bank, line 0
  counter : ver_t;
  valid   : bits_t;
  epoch   : bits_t;
  ram     : fields_t;

  -- Stages, named by the edge that loads them
  store6 : store_t;
  store7 : store_t;
  store8 : store_t;
  load6  : load_t;
  load7  : load_t;

  -- Reference, line 0
  reference : reference_t;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function distance(top : seq_t; seq : seq_t) : seq_t;
begin
  return (top + SEQ_MOD - seq) % SEQ_MOD;
end;

function age(count : ver_t; version : ver_t) : ver_t;
begin
  return (count + VER_MOD - version) % VER_MOD;
end;

function epoch_bit(count : ver_t) : boolean;
begin
  return count >= VER_MOD / 2;
end;

function behind(seq : seq_t) : seq_t;
begin
  return (seq + SEQ_MOD - 1) % SEQ_MOD;
end;

-- ============================================================================
-- Bank rule, 3-bit arithmetic
-- ============================================================================

function judge(load : label_t; count : ver_t; held : bits_t; field : fields_t) : verdict_t;
var
  marked    : bits_t;
  word      : seq_t;
  last      : seq_t;
  field_age : ver_t;
begin
  if !held[load.writer] then
    return UNWRITTEN;
  endif;

  word := distance(load.diag[load.writer], load.seq);
  last := distance(load.diag[load.writer], field[load.writer].seq);
  if word < last then
    return UNWRITTEN;
  endif;

  for x : writer_t do
    marked[x] := held[x] &
                 (x = load.agent |
                  (load.row[x].valid &
                   distance(load.diag[x], field[x].seq) >= distance(load.diag[x], load.row[x].seq)));
  end;
  field_age := age(count, field[load.writer].version);

  if word = last then
    for x : writer_t do
      if marked[x] & age(count, field[x].version) < field_age then
        return STALE;
      endif;
    end;
    return PASS;
  endif;

  if marked[load.writer] then
    return STALE;
  endif;
  for x : writer_t do
    if x != load.writer & marked[x] & age(count, field[x].version) <= field_age then
      return STALE;
    endif;
  end;
  return PASS;
end;

-- ============================================================================
-- Reference rule, exact distances
-- ============================================================================

function expect(agent : writer_t; writer : writer_t; word_lag : lag_t;
                row_lag : lags_t; line : reference_t) : verdict_t;
var marked : bits_t;
begin
  -- A compared sequence at or beyond the horizon (L2)
  if line.valid[writer] & line.lag[writer] >= HORIZON then
    return UNSPECIFIED;
  endif;
  for x : writer_t do
    if x != agent & line.valid[x] & row_lag[x] < HORIZON & line.lag[x] >= HORIZON then
      return UNSPECIFIED;
    endif;
  end;

  if !line.valid[writer] | word_lag < line.lag[writer] then
    return UNWRITTEN;
  endif;

  for x : writer_t do
    marked[x] := line.valid[x] &
                 (x = agent | (row_lag[x] < HORIZON & line.lag[x] >= row_lag[x]));
  end;

  if word_lag = line.lag[writer] then
    for x : writer_t do
      if marked[x] & line.age[x] < line.age[writer] then
        return STALE;
      endif;
    end;
    return PASS;
  endif;

  if marked[writer] then
    return STALE;
  endif;
  for x : writer_t do
    if x != writer & marked[x] & line.age[x] <= line.age[writer] then
      return STALE;
    endif;
  end;
  return PASS;
end;

procedure reference_store(writer : writer_t);
var before : boolean; after : boolean;
begin
  for x : writer_t do
    if reference.valid[x] & reference.age[x] < VER_MOD then
      reference.age[x] := reference.age[x] + 1;
    endif;
  end;
  before := epoch_bit(reference.count);
  reference.count := (reference.count + 1) % VER_MOD;
  after := epoch_bit(reference.count);

  reference.valid[writer] := true;
  reference.epoch[writer] := after;
  reference.age[writer]   := 0;
  reference.lag[writer]   := 0;

  if after != before then
    for x : writer_t do
      if x != writer & reference.valid[x] & reference.epoch[x] = after then
        reference.valid[x] := false;
        undefine reference.epoch[x];
        undefine reference.age[x];
        undefine reference.lag[x];
      endif;
    end;
  endif;
end;

-- ============================================================================
-- Diagonal
-- ============================================================================

-- Every sequence is held relative to its writer's diagonal, which is kept
-- at zero. The bank compares sequences only by their distance behind the
-- diagonal, so shifting all of one writer's sequences changes no verdict.
-- A store of the writer moves its diagonal on, and everything it holds
-- falls one behind.
--
-- A field that falls HORIZON behind stays there instead of wrapping on.
-- Every verdict that compares it is unspecified (L2), and a wrapping field
-- would multiply the states for nothing.
procedure advance(writer : writer_t);
begin
  if !isundefined(ram[writer].seq) & ram[writer].seq != FAR then
    ram[writer].seq := behind(ram[writer].seq);
  endif;
  if store7.valid & store7.writer = writer then
    store7.seq := behind(store7.seq);
  endif;
  if store8.valid & store8.writer = writer then
    store8.seq := behind(store8.seq);
  endif;
  if load6.valid then
    load6.diag[writer] := behind(load6.diag[writer]);
  endif;
  if load7.valid then
    load7.diag[writer] := behind(load7.diag[writer]);
    if !isundefined(load7.data[writer].seq) & load7.data[writer].seq != FAR then
      load7.data[writer].seq := behind(load7.data[writer].seq);
    endif;
  endif;
  if reference.valid[writer] & reference.lag[writer] < HORIZON then
    reference.lag[writer] := reference.lag[writer] + 1;
  endif;
end;

-- ============================================================================
-- Pipeline
-- ============================================================================

procedure clear_store(var stage : store_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_load(var stage : load_t);
begin
  undefine stage;
  stage.valid := false;
end;

function hits(stage : store_t; x : writer_t) : boolean;
begin
  return stage.valid & stage.update & stage.line = 0 & stage.writer = x;
end;

-- E8: field data after the bypass of the store of the load's own cycle
-- (C1) and of the cycle before (C3), whose write landed on the read edge
procedure bypass(var load : load_t);
begin
  for x : writer_t do
    if hits(store7, x) then
      load.data[x].seq := store7.seq;
      load.data[x].version := store7.version;
      cover "C1: bypass of the store of the load's cycle" true;
    elsif hits(store8, x) then
      load.data[x].seq := store8.seq;
      load.data[x].version := store8.version;
      cover "C3: bypass of the store one cycle earlier" true;
    endif;
  end;
end;

-- E8: the load takes the counter and valid bits as they stand, so after the
-- store of its own cycle
procedure capture();
var
  load     : load_t;
  held     : bits_t;
  field    : fields_t;
  label    : label_t;
  row_lag  : lags_t;
  expected : verdict_t;
  found    : verdict_t;
begin
  load := load7;
  bypass(load);
  held := valid;
  undefine field;
  for x : writer_t do
    if held[x] then
      field[x] := load.data[x];
    endif;
  end;

  for x : writer_t do
    assert held[x] = load.truth.valid[x] "valid bit differs from the reference";
    if held[x] then
      assert load.truth.age[x] < VER_MOD "a field beyond the counter's horizon is judged valid";
      assert !isundefined(field[x].version) "the load read a field of a colliding write";
      assert age(counter, field[x].version) = load.truth.age[x] "field age differs from the reference";
      if load.truth.lag[x] < HORIZON then
        assert field[x].seq = (load.diag[x] + SEQ_MOD - load.truth.lag[x]) % SEQ_MOD
               "field sequence differs from the reference";
      endif;
      if load.truth.age[x] >= HORIZON then
        cover "a valid field four or more versions old" true;
      endif;
    endif;
  end;

  -- Every agent, returned word within the horizon and row entry
  for agent : writer_t do
    for writer : writer_t do
      for word_lag := 0 to HORIZON - 1 do
        for other_lag := 0 to HORIZON do
          undefine label;
          label.agent  := agent;
          label.writer := writer;
          label.seq    := (load.diag[writer] + SEQ_MOD - word_lag) % SEQ_MOD;
          label.diag   := load.diag;
          for x : writer_t do
            if x = agent then
              row_lag[x] := HORIZON;
            else
              row_lag[x] := other_lag;
              label.row[x].valid := other_lag < HORIZON;
              if other_lag < HORIZON then
                label.row[x].seq := (load.diag[x] + SEQ_MOD - other_lag) % SEQ_MOD;
              endif;
            endif;
          end;

          expected := expect(agent, writer, word_lag, row_lag, load.truth);
          found := judge(label, counter, held, field);
          if expected = UNSPECIFIED then
            cover "L2: a compared sequence beyond the horizon" true;
          else
            assert found = expected "pipelined verdict differs from the reference";
            switch found
            case PASS:      cover "verdict PASS" true;
            case STALE:     cover "verdict STALE" true;
            case UNWRITTEN: cover "verdict UNWRITTEN" true;
            else error "unexpected verdict";
            endswitch;
          endif;
        end;
      end;
    end;
  end;
end;

-- E7: read of the vector RAM. A write landing on the same edge leaves the
-- written field unknown, as in the register file's model. The write of two
-- cycles earlier has landed, so the bypass that C3 states for it is not
-- needed and is left out.
procedure read_ram();
begin
  load7 := load6;
  load7.data := ram;
  for x : writer_t do
    if hits(store7, x) then
      undefine load7.data[x];
      cover "read and write of one field on one edge" true;
    elsif hits(store8, x) then
      assert load7.data[x].seq = store8.seq & load7.data[x].version = store8.version
             "C3: the read missed the store two cycles earlier";
    endif;
  end;
end;

-- E7: counter read-modify-write, valid and epoch bits
procedure count_store();
var before : boolean; after : boolean; writer : writer_t;
begin
  writer := store6.writer;
  if store7.valid & store7.update & store7.line = 0 then
    cover "back-to-back stores to one line" true;
  endif;

  before := epoch_bit(counter);
  counter := (counter + 1) % VER_MOD;
  after := epoch_bit(counter);
  store6.version := counter;

  valid[writer] := true;
  epoch[writer] := after;
  if after != before then
    for x : writer_t do
      if x != writer & valid[x] & epoch[x] = after then
        valid[x] := false;
        undefine epoch[x];
        undefine ram[x];
        cover "epoch clears a field" true;
      endif;
    end;
  endif;
  if counter = 0 then
    cover "counter wraps" true;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  counter := 0;
  reference.count := 0;
  for x : writer_t do
    valid[x] := false;
    reference.valid[x] := false;
  end;
  undefine epoch;
  undefine ram;
  undefine reference.epoch;
  undefine reference.age;
  undefine reference.lag;
  clear_store(store6);
  clear_store(store7);
  clear_store(store8);
  clear_load(load6);
  clear_load(load7);
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Every register is loaded from the values before the edge, so the steps
-- run from the end of the pipeline to its start. Line 1 keeps no state: its
-- stores only pass through the stages, where no bypass may take them.
procedure edge();
begin
  if load7.valid then
    capture();
  endif;
  clear_load(load7);

  if load6.valid then
    read_ram();
  endif;

  if store7.valid & store7.update & store7.line = 0 then
    ram[store7.writer].seq := store7.seq;
    ram[store7.writer].version := store7.version;
  endif;

  if store6.valid & store6.update & store6.line = 0 then
    count_store();
  endif;

  -- At E8 only the bypass reads the stage, and it takes nothing but line 0
  -- stores that update the vector, so the others are dropped there.
  if store7.valid & store7.update & store7.line = 0 then
    store8 := store7;
  else
    clear_store(store8);
  endif;
  store7 := store6;
  clear_store(store6);
  clear_load(load6);
end;

-- E6: a store from the ingress. A store with an error verdict other than
-- SEQUENCE leaves the vector alone.
procedure enter_store(choice : choice_t; writer : writer_t; line : line_t);
begin
  switch choice
  case NO_STORE:
  case STORE_PASS:
    advance(writer);
    store6.valid  := true;
    store6.update := true;
    store6.writer := writer;
    store6.line   := line;
    store6.seq    := 0;
    if line = 0 then
      reference_store(writer);
    endif;
  case STORE_WRITER:
    store6.valid  := true;
    store6.update := false;
    store6.writer := writer;
    store6.line   := line;
    store6.seq    := 1;
  endswitch;
end;

-- E6: a load of line 0 with the diagonal of its cycle and the reference
-- after the store of its cycle
procedure enter_load();
begin
  load6.valid := true;
  for x : writer_t do
    load6.diag[x] := 0;
  end;
  load6.truth := reference;
end;

function store_fits(choice : choice_t; writer : writer_t; line : line_t) : boolean;
begin
  switch choice
  case NO_STORE:
    return writer = 0 & line = 0;
  case STORE_WRITER:
    return line = 0;
  else
    return true;
  endswitch;
end;

ruleset choice : choice_t; writer : writer_t; line : line_t do
  rule "edge"
    store_fits(choice, writer, line)
  ==>
  begin
    edge();
    enter_store(choice, writer, line);
  end;

  -- One load in flight at a time. Loads change no state, so each is judged
  -- against the stores around it whatever the other loads do.
  rule "edge with load"
    store_fits(choice, writer, line) & !load6.valid & !load7.valid
  ==>
  begin
    edge();
    enter_store(choice, writer, line);
    enter_load();
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- The store at E6 has reached the reference but not yet the counter
invariant "back-to-back stores advance the counter every cycle"
  (counter + (store6.valid & store6.update & store6.line = 0 ? 1 : 0)) % VER_MOD
    = reference.count;

invariant "no valid field two epochs old"
  forall x : writer_t do
    reference.valid[x] -> reference.age[x] < VER_MOD
  end;
