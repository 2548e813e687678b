-- SIZES

const
  WAYS: 2;
  ENTRIES: 2;
  LINES: 3;                     -- three lines meet in one set of two ways
  WRITES: 3;                    -- line requests on one AXI ID
  SNOOPS: 3;

type
  Way: 0..WAYS-1;
  Index: 0..ENTRIES-1;
  Line: 0..LINES-1;
  Write: 0..WRITES-1;
  Count: 0..WRITES;
  Contents: array [Write] of boolean;

  Coherence: enum { I, S, E, O, M };
  Opcode: enum { RDOWN, UPGRADE };
  Response: enum { RSP_I, RSP_S, RSP_DATA_O, RSP_DATA_S, RSP_DATA_I, RSP_WB_PENDING };
  Source: enum { NO_DATA, FROM_SLOT, FROM_BUFFER };
  Victim: enum { NO_VICTIM,
                 CLEAN,         -- EVICT sent
                 UNREAD,        -- dirty, still in the slot
                 BUFFERED,      -- in the write-back buffer, WRITEBACK sent
                 BEATS_SENT };
  Kind: enum { LOOKUP, SNOOP };
  HomeView: enum { NONE, SHARED, OWNER };

  Tag: record
    line: Line;                 -- undefined in I
    state: Coherence;
  end;
  SetWord: array [Way] of Tag;

  Entry: record
    live: boolean;
    line: Line;
    way: Way;
    write: Write;
    state: Coherence;           -- the prior state while a request is out
    need: boolean;              -- ownership request to send
    requested: boolean;
    opcode: Opcode;
    acknowledge: boolean;       -- COMP_ACK owed
    merged: boolean;
    victim: Line;
    victim_phase: Victim;
    buffer: Contents;           -- write-back buffer, defined in BUFFERED
  end;

  Operation: record
    valid: boolean;
    kind: Kind;
    write: Write;               -- lookups
    line: Line;                 -- snoops
    forward: boolean;
    image: SetWord;             -- tag RAM word read for it
  end;

  Result: record
    fresh: boolean;             -- the tag loop held an operation last cycle
    image: SetWord;
    pending: boolean;           -- tag write due this cycle
    way: Way;
  end;

  Answer: record
    valid: boolean;
    line: Line;
    response: Response;
    source: Source;
    way: Way;                   -- FROM_SLOT
    entry: Index;               -- FROM_BUFFER
    data: Contents;             -- after the data read
  end;

  Merge: record
    valid: boolean;
    entry: Index;
  end;

  Grant: record
    valid: boolean;
    entry: Index;
    fill: boolean;
    data: Contents;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
    forward: boolean;
  end;

var
  -- AXI SIDE
  target: array [Write] of Line;
  next_write: Count;            -- head of the line-request queue

  -- ARRAYS
  ram: SetWord;
  slot: array [Way] of Contents;
  pending_way: array [Way] of boolean;
  lru: Way;                     -- the way to replace first

  -- TRACKER
  entry: array [Index] of Entry;

  -- TAG PIPELINE
  s0: Snoop;
  loop_stage: Operation;        -- L1 or S2, with the word read in L0 or S1
  result: Result;
  s3: Answer;
  s4: Answer;

  -- MERGE PIPELINE
  m0: Merge;                    -- reads data and byte-valid arrays
  m1: Merge;
  m2: Merge;                    -- writes them

  -- FABRIC INPUTS
  snoop_in: Snoop;
  grant_in: Grant;
  release_in: array [Index] of boolean;

  -- HOME
  view: array [Line] of HomeView;
  memory: array [Line] of Contents;
  snoop_out: array [Line] of boolean;
  window: array [Line] of boolean;       -- grant sent, COMP_ACK awaited
  writeback_wait: array [Line] of boolean;
  writeback_home: array [Index] of boolean;
  snoops_left: 0..SNOOPS;

  -- REFERENCE
  truth: array [Line] of Contents;
  merged: array [Write] of boolean;

-- HELPERS

procedure empty(var c: Contents);
begin
  for w: Write do
    c[w] := false;
  endfor;
end;

function writable(s: Coherence): boolean;
begin
  return s = E | s = M;
end;

function latest(): SetWord;
begin
  if result.pending then
    return result.image;
  endif;
  return ram;
end;

function older_merged(w: Write): boolean;
begin
  for v: Write do
    if v < w & !merged[v] then
      return false;
    endif;
  endfor;
  return true;
end;

function merging(e: Index): boolean;
begin
  return (m0.valid & m0.entry = e) | (m1.valid & m1.entry = e) | (m2.valid & m2.entry = e);
end;

function request_for(s: Coherence): Opcode;
begin
  if s = O then
    return UPGRADE;
  endif;
  return RDOWN;
end;

procedure clear_answer(var a: Answer);
begin
  a.valid := false;
  undefine a.line;
  undefine a.response;
  undefine a.source;
  undefine a.way;
  undefine a.entry;
  undefine a.data;
end;

procedure clear_operation(var op: Operation);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.write;
  undefine op.line;
  undefine op.forward;
  undefine op.image;
end;

procedure clear_entry(e: Index);
begin
  entry[e].live := false;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].write;
  undefine entry[e].state;
  entry[e].need := false;
  entry[e].requested := false;
  undefine entry[e].opcode;
  entry[e].acknowledge := false;
  entry[e].merged := false;
  undefine entry[e].victim;
  entry[e].victim_phase := NO_VICTIM;
  undefine entry[e].buffer;
end;

procedure clear_merge(var m: Merge);
begin
  m.valid := false;
  undefine m.entry;
end;

-- HOME SIDE OF A SNOOP RESPONSE

procedure home_answer(a: Answer);
var l: Line;
begin
  l := a.line;
  switch a.response
  case RSP_I:
    if view[l] = OWNER then
      assert memory[l] = truth[l] "owner answered RSP_I over stale memory";
    endif;
    view[l] := NONE;
  case RSP_S:
    assert view[l] = SHARED "RSP_S from an agent not listed as sharer";
  case RSP_DATA_S:
    assert a.data = truth[l] "stale forwarded data";
    assert memory[l] = truth[l] "RSP_DATA_S over stale memory";
    view[l] := SHARED;
  case RSP_DATA_O:
    assert a.data = truth[l] "stale forwarded data";
    assert view[l] = OWNER "RSP_DATA_O from an agent not listed as owner";
  case RSP_DATA_I:
    assert a.data = truth[l] "stale snoop data";
    if view[l] = OWNER then
      memory[l] := a.data;
    endif;
    view[l] := NONE;
  case RSP_WB_PENDING:
    if view[l] = OWNER then
      writeback_wait[l] := true;
    endif;
  endswitch;
  snoop_out[l] := false;
end;

-- START

ruleset second: Line; third: Line do
startstate "reset"
  target[0] := 0;
  target[1] := second;
  target[2] := third;
  next_write := 0;
  for v: Way do
    ram[v].state := I;
    undefine ram[v].line;
    empty(slot[v]);
    pending_way[v] := false;
  endfor;
  lru := 0;
  for e: Index do
    clear_entry(e);
    release_in[e] := false;
    writeback_home[e] := false;
  endfor;
  s0.valid := false;
  undefine s0.line;
  undefine s0.forward;
  clear_operation(loop_stage);
  result.fresh := false;
  undefine result.image;
  result.pending := false;
  undefine result.way;
  clear_answer(s3);
  clear_answer(s4);
  clear_merge(m0);
  clear_merge(m1);
  clear_merge(m2);
  snoop_in.valid := false;
  undefine snoop_in.line;
  undefine snoop_in.forward;
  grant_in.valid := false;
  undefine grant_in.entry;
  undefine grant_in.fill;
  undefine grant_in.data;
  for l: Line do
    view[l] := NONE;
    empty(memory[l]);
    empty(truth[l]);
    snoop_out[l] := false;
    window[l] := false;
    writeback_wait[l] := false;
  endfor;
  for w: Write do
    merged[w] := false;
  endfor;
  snoops_left := SNOOPS;
endstartstate;
endruleset;

-- HOME

ruleset l: Line; forward: boolean do
  rule "home sends snoop"
    snoops_left > 0 & !snoop_in.valid & !snoop_out[l] & !window[l]
    & !(grant_in.valid & entry[grant_in.entry].line = l)
  ==>
  begin
    snoops_left := snoops_left - 1;
    snoop_in.valid := true;
    snoop_in.line := l;
    snoop_in.forward := forward;
    snoop_out[l] := true;
  endrule;
endruleset;

ruleset e: Index do
  rule "home grants"
    entry[e].live & entry[e].requested & !grant_in.valid
    & !snoop_out[entry[e].line] & !writeback_wait[entry[e].line]
  ==>
  var l: Line;
  begin
    l := entry[e].line;
    assert !window[l] "second grant for one line";
    grant_in.valid := true;
    grant_in.entry := e;
    if entry[e].opcode = UPGRADE & view[l] = OWNER then
      grant_in.fill := false;
    else
      if view[l] = OWNER then
        error "RDOWN from the listed owner";
      endif;
      assert memory[l] = truth[l] "fill from stale memory";
      grant_in.fill := true;
      grant_in.data := memory[l];
    endif;
    view[l] := OWNER;
    window[l] := true;
  endrule;

  rule "home completes write-back"
    entry[e].live & writeback_home[e] & !release_in[e]
  ==>
  begin
    writeback_home[e] := false;
    release_in[e] := true;
  endrule;
endruleset;

-- CLOCK

rule "clock"
  true
==>
var image: SetWord;
    op: Operation;
    hold: boolean;
    port_busy: boolean;
    found: boolean;
    e: Index;
    f: Index;
    v: Way;
    w: Write;
    l: Line;
    new_state: Coherence;
    replay: boolean;
    issue: boolean;
    candidate: Index;
    sent: boolean;
begin
  -- MERGE CANDIDATE
  -- No merge starts while the tag loop holds a snoop to its line, because that snoop can take the line away in this cycle.
  issue := false;
  for i: Index do
    if entry[i].live & !entry[i].merged & !merging(i) & writable(entry[i].state)
       & entry[i].victim_phase != UNREAD & older_merged(entry[i].write)
#ifndef NO_MERGE_INTERLOCK
       & !(loop_stage.valid & loop_stage.kind = SNOOP & loop_stage.line = entry[i].line)
#endif
       then
      issue := true;
      candidate := i;
    endif;
  endfor;

  -- TAG WRITE
  port_busy := result.pending;
  if result.pending then
    for u: Way do
      if u != result.way then
        assert result.image[u] = ram[u] "tag write carries a stale copy of the set";
      endif;
    endfor;
    ram := result.image;
    result.pending := false;
  endif;

  -- DATA WRITE OF THE MERGE
  -- The merge writes in m2, so a snoop in the tag loop resolves in that cycle and reads after it.
  if m2.valid then
    e := m2.entry;
    l := entry[e].line;
    assert view[l] = OWNER "merge into a line the home does not list as owned";
    assert writable(entry[e].state) "merge after ownership was lost";
    image := latest();
    assert image[entry[e].way].line = l "merge into a reused way";
    assert slot[entry[e].way] = truth[l] "merge into a stale copy";
    slot[entry[e].way][entry[e].write] := true;
    truth[l] := slot[entry[e].way];
    merged[entry[e].write] := true;
    entry[e].merged := true;
    entry[e].state := M;
  endif;

  -- SNOOP RESPONSE
  if s4.valid then
    home_answer(s4);
  endif;
  s4 := s3;
  if s4.valid then
    switch s4.source
    case FROM_SLOT:
      s4.data := slot[s4.way];
    case FROM_BUFFER:
      s4.data := entry[s4.entry].buffer;
    else
    endswitch;
  endif;
  clear_answer(s3);

  -- TAG LOOP
  hold := false;
  replay := false;
  if loop_stage.valid then
    if result.fresh then
      image := result.image;
    else
      image := loop_stage.image;
    endif;

    if loop_stage.kind = LOOKUP then
      w := loop_stage.write;
      l := target[w];
      found := false;
      for i: Index do
        if entry[i].live
           & (entry[i].line = l | (entry[i].victim_phase != NO_VICTIM & entry[i].victim = l)) then
          replay := true;
        endif;
        if !entry[i].live then
          found := true;
          f := i;
        endif;
      endfor;
      if !found then
        replay := true;
      endif;

      if !replay then
        found := false;
        for u: Way do
          if image[u].state != I & image[u].line = l then
            found := true;
            v := u;
          endif;
        endfor;
        if !found then
          if !pending_way[lru] then
            v := lru;
          elsif !pending_way[1 - lru] then
            v := 1 - lru;
          else
            replay := true;
          endif;
        endif;
      endif;

      if !replay then
        for i: Index do
          assert !(entry[i].live & entry[i].way = v) "way reused while its entry lives";
        endfor;
        entry[f].live := true;
        entry[f].line := l;
        entry[f].way := v;
        entry[f].write := w;
        entry[f].merged := false;
        if found then
          assert image[v].state != E "E in the tag RAM";
          entry[f].state := image[v].state;
        else
          entry[f].state := I;
          if image[v].state != I then
            entry[f].victim := image[v].line;
            if image[v].state = S then
              entry[f].victim_phase := CLEAN;
              writeback_home[f] := true;
              if view[image[v].line] = SHARED then
                view[image[v].line] := NONE;
              endif;
            else
              entry[f].victim_phase := UNREAD;
            endif;
          endif;
        endif;
        if entry[f].state != M then
          entry[f].need := true;
          entry[f].opcode := request_for(entry[f].state);
        endif;
        pending_way[v] := true;
        lru := 1 - v;
        image[v].line := l;
        image[v].state := M;
        result.pending := true;
        result.way := v;
      endif;
    else
      l := loop_stage.line;
      found := false;
      for i: Index do
        if entry[i].live & entry[i].line = l then
          found := true;
          e := i;
        endif;
      endfor;

      if found & ((m0.valid & m0.entry = e) | (m1.valid & m1.entry = e)) then
        hold := true;
      elsif found then
        -- Tracker entry override; only the entry changes, no tag write.
        s3.valid := true;
        s3.line := l;
        s3.source := NO_DATA;
        new_state := entry[e].state;
        switch entry[e].state
        case I:
          s3.response := RSP_I;
        case S:
          if loop_stage.forward then
            s3.response := RSP_S;
          else
            s3.response := RSP_I;
            new_state := I;
          endif;
        case E:
          if loop_stage.forward then
            s3.response := RSP_DATA_S;
            s3.source := FROM_SLOT;
            new_state := S;
          else
            s3.response := RSP_I;
            new_state := I;
          endif;
        case O, M:
          s3.source := FROM_SLOT;
          if loop_stage.forward then
            s3.response := RSP_DATA_O;
            new_state := O;
          else
            s3.response := RSP_DATA_I;
            new_state := I;
          endif;
        endswitch;
        if s3.source = FROM_SLOT then
          s3.way := entry[e].way;
        endif;
        entry[e].state := new_state;
        if !entry[e].merged & !entry[e].requested & !entry[e].need & !writable(new_state) then
          entry[e].need := true;
          entry[e].opcode := request_for(new_state);
        endif;

        -- A merged entry stops overriding when it frees, so its tag word takes the new state now.
#ifndef NO_MERGED_TAG_WRITE
        if entry[e].merged & new_state != M then
          v := entry[e].way;
          image[v].state := new_state;
          if new_state = I then
            undefine image[v].line;
          endif;
          result.pending := true;
          result.way := v;
        endif;
#endif
      else
        found := false;
        for i: Index do
          if entry[i].live & entry[i].victim_phase != NO_VICTIM & entry[i].victim = l then
            found := true;
            e := i;
          endif;
        endfor;
        s3.valid := true;
        s3.line := l;
        s3.source := NO_DATA;
        if found then
          switch entry[e].victim_phase
          case CLEAN:
            s3.response := RSP_I;
          case UNREAD:
            s3.response := RSP_DATA_I;
            s3.source := FROM_SLOT;
            s3.way := entry[e].way;
          case BUFFERED:
            s3.response := RSP_DATA_I;
            s3.source := FROM_BUFFER;
            s3.entry := e;
          case BEATS_SENT:
            s3.response := RSP_WB_PENDING;
          endswitch;
        else
          found := false;
          for u: Way do
            if image[u].state != I & image[u].line = l then
              found := true;
              v := u;
            endif;
          endfor;
          if !found then
            s3.response := RSP_I;
          else
            assert image[v].state != E "E in the tag RAM";
            new_state := image[v].state;
            switch image[v].state
            case S:
              if loop_stage.forward then
                s3.response := RSP_S;
              else
                s3.response := RSP_I;
                new_state := I;
              endif;
            case O, M:
              s3.source := FROM_SLOT;
              s3.way := v;
              if loop_stage.forward then
                s3.response := RSP_DATA_O;
                new_state := O;
              else
                s3.response := RSP_DATA_I;
                new_state := I;
              endif;
            endswitch;
            if new_state != image[v].state then
              image[v].state := new_state;
              if new_state = I then
                undefine image[v].line;
              endif;
              result.pending := true;
              result.way := v;
            endif;
          endif;
        endif;
      endif;
    endif;
  endif;

  m2 := m1;
  m1 := m0;
  clear_merge(m0);

  -- REPLAY
  -- A lookup that meets a live entry goes back to the queue, and the younger lookup read in this cycle is dropped.
  if replay then
    next_write := loop_stage.write;
  endif;

  if loop_stage.valid & !hold then
    result.image := image;
    result.fresh := true;
  else
    result.fresh := false;
  endif;

  -- TAG READ
  if hold then
    loop_stage.image := image;
  else
    clear_operation(loop_stage);
    if !port_busy then
      if s0.valid then
        loop_stage.valid := true;
        loop_stage.kind := SNOOP;
        loop_stage.line := s0.line;
        loop_stage.forward := s0.forward;
        loop_stage.image := ram;
        s0.valid := false;
        undefine s0.line;
        undefine s0.forward;
      elsif next_write < WRITES & !replay then
        loop_stage.valid := true;
        loop_stage.kind := LOOKUP;
        loop_stage.write := next_write;
        loop_stage.image := ram;
        next_write := next_write + 1;
      endif;
    endif;
  endif;

  -- FABRIC INPUTS
  if snoop_in.valid & !s0.valid then
    s0 := snoop_in;
    snoop_in.valid := false;
    undefine snoop_in.line;
    undefine snoop_in.forward;
  endif;

  if grant_in.valid then
    e := grant_in.entry;
    assert entry[e].live & entry[e].requested "grant without a request";
    image := latest();
    assert image[entry[e].way].line = entry[e].line "fill into a reused way";
    if grant_in.fill then
      assert entry[e].victim_phase != UNREAD "fill over an unread victim";
      slot[entry[e].way] := grant_in.data;
      entry[e].state := E;
    else
      assert entry[e].state = O "GNT_OWN after the line was lost";
      entry[e].state := M;
    endif;
    entry[e].requested := false;
    undefine entry[e].opcode;
    entry[e].acknowledge := true;
    grant_in.valid := false;
    undefine grant_in.entry;
    undefine grant_in.fill;
    undefine grant_in.data;
  endif;

  for i: Index do
    if release_in[i] then
      assert entry[i].victim_phase = CLEAN | entry[i].victim_phase = BEATS_SENT
        "GNT_WB_DONE before the beats left";
      entry[i].victim_phase := NO_VICTIM;
      undefine entry[i].victim;
      release_in[i] := false;
    endif;
  endfor;

  -- TRACKER
  -- One request, one COMP_ACK and one victim step a cycle.
  sent := false;
  for i: Index do
    if !sent & entry[i].acknowledge then
      entry[i].acknowledge := false;
      window[entry[i].line] := false;
      sent := true;
    endif;
  endfor;

  sent := false;
  for i: Index do
    if !sent & entry[i].live & entry[i].need & entry[i].victim_phase != UNREAD then
      entry[i].need := false;
      entry[i].requested := true;
      sent := true;
    endif;
  endfor;

  -- Beats stay in the write-back buffer while a snoop that matched them is in S2 or S3.
  sent := false;
  for i: Index do
    if !sent & entry[i].victim_phase = BUFFERED
#ifndef NO_BUFFER_HOLD
       & !(loop_stage.valid & loop_stage.kind = SNOOP & loop_stage.line = entry[i].victim)
       & !(s3.valid & s3.source = FROM_BUFFER & s3.entry = i)
#endif
       then
      entry[i].victim_phase := BEATS_SENT;
      l := entry[i].victim;
      if view[l] = OWNER then
        assert entry[i].buffer = truth[l] "stale write-back";
        memory[l] := entry[i].buffer;
        view[l] := NONE;
        writeback_wait[l] := false;
      endif;
      undefine entry[i].buffer;
      writeback_home[i] := true;
      sent := true;
    elsif !sent & entry[i].victim_phase = UNREAD then
      entry[i].victim_phase := BUFFERED;
      entry[i].buffer := slot[entry[i].way];
      sent := true;
    endif;
  endfor;

  -- MERGE ISSUE
  if issue then
    m0.valid := true;
    m0.entry := candidate;
  endif;

  -- FREE
  for i: Index do
    if entry[i].live & entry[i].merged & !entry[i].acknowledge & !merging(i)
       & entry[i].victim_phase = NO_VICTIM & !writeback_home[i] then
      pending_way[entry[i].way] := false;
      clear_entry(i);
    endif;
  endfor;
endrule;

-- PROPERTIES

invariant "one way per line"
  forall u: Way do
    forall v: Way do
      u = v | ram[u].state = I | ram[v].state = I | ram[u].line != ram[v].line
    endforall
  endforall;

invariant "writable only when the home lists the agent as owner"
  forall i: Index do
    !entry[i].live | !writable(entry[i].state) | view[entry[i].line] = OWNER
  endforall;

invariant "stable dirty lines are owned"
  forall u: Way do
    ram[u].state = I | ram[u].state = S | pending_way[u] | view[ram[u].line] = OWNER
  endforall;

invariant "pending bits follow the tracker"
  forall u: Way do
    pending_way[u] = exists i: Index do entry[i].live & entry[i].way = u endexists
  endforall;

invariant "writes merge in AW order"
  forall w: Write do
    !merged[w] | older_merged(w)
  endforall;

liveness "every write gets its B"
  forall w: Write do merged[w] endforall;
