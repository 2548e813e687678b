-- SIZES

const
  AGENTS: 2;
#ifdef ONE_LINE
  LINES: 1;
#else
  LINES: 2;
#endif
  WRITES: 2;                    -- writes on one AXI ID in each agent
  THIRD_PARTY_OPERATIONS: 2;    -- forwards and invalidations for other sockets

type
  Agent: 0..AGENTS-1;
  Line: 0..LINES-1;
  Write: 0..WRITES-1;
  Holder: 0..AGENTS+1;          -- the agents, then OTHER and NOBODY

  -- Line contents are the set of writes merged into them.
  Contents: array [Agent] of array [Write] of boolean;

  LineState: enum { I, S, E, O, M,
                    PARTIAL,    -- owned after ITOM, no byte valid yet
                    HELD,       -- write-back sent, beats still in the agent
                    SENT,       -- write-back beats sent
                    LEAVING };  -- EVICT sent
  Opcode: enum { RDOWN, ITOM, UPGRADE, WRITEBACK, EVICT, READ, STEAL };
  SnoopOpcode: enum { SNP_FWD, SNP_INV };
  Response: enum { RSP_I, RSP_S, RSP_DATA_O, RSP_DATA_S, RSP_DATA_I,
                   RSP_PARTIAL_I, RSP_WB_PENDING };
  Phase: enum { WAITING, PENDING, REQUESTED, OWNED, MERGED, DONE };

  Copy: record
    state: LineState;
    data: Contents;             -- defined in E, O, M and HELD
  end;

  Entry: record
    phase: Phase;
    opcode: Opcode;             -- defined in PENDING and REQUESTED
    acknowledge: boolean;       -- COMP_ACK owed
  end;

  DataMessage: record
    valid: boolean;
    data: Contents;
  end;

  SnoopAnswer: record
    valid: boolean;
    response: Response;
    data: Contents;             -- defined for responses with data
  end;

  Directory: record
    owner: Holder;
    sharer: array [Agent] of boolean;
    memory: Contents;
    busy: boolean;
    requester: Holder;
    write: Write;
    opcode: Opcode;
    granted: boolean;           -- grant sent, COMP_ACK awaited
    waiting: array [Agent] of boolean;
    writeback: array [Agent] of boolean;
  end;

const
  OTHER: AGENTS;
  NOBODY: AGENTS+1;

var
  -- AGENTS
  cache: array [Agent] of array [Line] of Copy;
  entry: array [Agent] of array [Write] of Entry;

  -- CHANNELS
  -- Each message has its own slot, so every channel is unordered.
  request: array [Agent] of array [Write] of Opcode;
  release: array [Agent] of array [Line] of Opcode;
  release_beats: array [Agent] of array [Line] of DataMessage;
  snoop: array [Agent] of array [Line] of SnoopOpcode;
  answer: array [Agent] of array [Line] of SnoopAnswer;
  completion: array [Agent] of array [Write] of boolean;
  grant: array [Agent] of array [Write] of boolean;
  fill: array [Agent] of array [Write] of DataMessage;
  released: array [Agent] of array [Line] of boolean;

  -- HOME
  home: array [Line] of Directory;
  third_party: 0..THIRD_PARTY_OPERATIONS;

  -- REFERENCE
  truth: array [Line] of Contents;
  merged: array [Agent] of array [Write] of boolean;

-- HELPERS

function target(a: Agent; w: Write): Line;
begin
  return (a + w) % LINES;
end;

-- The first write of each agent covers its line, the second has holes.
function full(a: Agent; w: Write): boolean;
begin
  return w = 0;
end;

function live(e: Entry): boolean;
begin
  return e.phase = PENDING | e.phase = REQUESTED | e.phase = OWNED | e.phase = MERGED;
end;

function owning(s: LineState): boolean;
begin
  return s = E | s = O | s = M | s = PARTIAL;
end;

function writable(s: LineState): boolean;
begin
  return s = E | s = M | s = PARTIAL;
end;

function holding(s: LineState): boolean;
begin
  return s = S | owning(s);
end;

function request_for(s: LineState; is_full: boolean): Opcode;
begin
  if s = O then
    return UPGRADE;
  elsif is_full then
    return ITOM;
  else
    return RDOWN;
  endif;
end;

function older_merged(a: Agent; w: Write): boolean;
begin
  for v: Write do
    if v < w & !merged[a][v] then
      return false;
    endif;
  endfor;
  return true;
end;

function older_looked_up(a: Agent; w: Write): boolean;
begin
  for v: Write do
    if v < w & entry[a][v].phase = WAITING then
      return false;
    endif;
  endfor;
  return true;
end;

function line_busy(a: Agent; l: Line): boolean;
begin
  for v: Write do
    if target(a, v) = l & live(entry[a][v]) then
      return true;
    endif;
  endfor;
  return false;
end;

function quiet(): boolean;
begin
  for a: Agent do
    for w: Write do
      if entry[a][w].phase != DONE | !isundefined(request[a][w]) | completion[a][w]
         | grant[a][w] | fill[a][w].valid then
        return false;
      endif;
    endfor;
    for l: Line do
      if !isundefined(release[a][l]) | release_beats[a][l].valid | !isundefined(snoop[a][l])
         | answer[a][l].valid | released[a][l] then
        return false;
      endif;
    endfor;
  endfor;
  for l: Line do
    if home[l].busy then
      return false;
    endif;
  endfor;
  return true;
end;

procedure empty(var c: Contents);
begin
  for a: Agent do
    for w: Write do
      c[a][w] := false;
    endfor;
  endfor;
end;

procedure retire(l: Line);
begin
  home[l].busy := false;
  undefine home[l].requester;
  undefine home[l].write;
  undefine home[l].opcode;
  undefine home[l].granted;
end;

-- START

startstate "reset"
  for a: Agent do
    for l: Line do
      cache[a][l].state := I;
      undefine cache[a][l].data;
      undefine release[a][l];
      release_beats[a][l].valid := false;
      undefine release_beats[a][l].data;
      undefine snoop[a][l];
      answer[a][l].valid := false;
      undefine answer[a][l].response;
      undefine answer[a][l].data;
      released[a][l] := false;
    endfor;
    for w: Write do
      entry[a][w].phase := WAITING;
      undefine entry[a][w].opcode;
      entry[a][w].acknowledge := false;
      undefine request[a][w];
      completion[a][w] := false;
      grant[a][w] := false;
      fill[a][w].valid := false;
      undefine fill[a][w].data;
      merged[a][w] := false;
    endfor;
  endfor;
  for l: Line do
    home[l].owner := NOBODY;
    for a: Agent do
      home[l].sharer[a] := false;
      home[l].waiting[a] := false;
      home[l].writeback[a] := false;
    endfor;
    empty(home[l].memory);
    empty(truth[l]);
    retire(l);
  endfor;
  third_party := THIRD_PARTY_OPERATIONS;
endstartstate;

-- AGENT LOOKUP AND REQUESTS

ruleset a: Agent; w: Write do

  rule "lookup"
    entry[a][w].phase = WAITING & older_looked_up(a, w)
    & !line_busy(a, target(a, w))
    & cache[a][target(a, w)].state != HELD
    & cache[a][target(a, w)].state != SENT
    & cache[a][target(a, w)].state != LEAVING
  ==>
  var l: Line;
  begin
    l := target(a, w);
    if cache[a][l].state = M then
      entry[a][w].phase := OWNED;
    else
      entry[a][w].phase := PENDING;
      entry[a][w].opcode := request_for(cache[a][l].state, full(a, w));
    endif;
  endrule;

  rule "send ownership request"
    entry[a][w].phase = PENDING
  ==>
  begin
    assert isundefined(request[a][w]) "second ownership request from one entry";
    request[a][w] := entry[a][w].opcode;
    entry[a][w].phase := REQUESTED;
  endrule;

  rule "take fill"
    fill[a][w].valid
  ==>
  var l: Line;
  begin
    l := target(a, w);
    if entry[a][w].phase != REQUESTED then
      error "fill without an ownership request";
    endif;
    if entry[a][w].opcode = ITOM then
      error "fill for ITOM";
    endif;
    if cache[a][l].state != I & cache[a][l].state != S then
      error "fill to a line the agent still holds dirty";
    endif;
    cache[a][l].state := E;
    cache[a][l].data := fill[a][w].data;
    fill[a][w].valid := false;
    undefine fill[a][w].data;
    entry[a][w].phase := OWNED;
    undefine entry[a][w].opcode;
    entry[a][w].acknowledge := true;
  endrule;

  rule "take GNT_OWN"
    grant[a][w]
  ==>
  var l: Line;
  begin
    l := target(a, w);
    if entry[a][w].phase != REQUESTED then
      error "GNT_OWN without an ownership request";
    endif;
    switch entry[a][w].opcode
    case ITOM:
      if cache[a][l].state != I & cache[a][l].state != S then
        error "GNT_OWN for ITOM to a line held dirty";
      endif;
      cache[a][l].state := PARTIAL;
      undefine cache[a][l].data;
    case UPGRADE:
      if cache[a][l].state != O then
        error "GNT_OWN for UPGRADE after the line was lost";
      endif;
      cache[a][l].state := M;
    else
      error "GNT_OWN for RDOWN";
    endswitch;
    grant[a][w] := false;
    entry[a][w].phase := OWNED;
    undefine entry[a][w].opcode;
    entry[a][w].acknowledge := true;
  endrule;

  rule "send COMP_ACK"
    entry[a][w].acknowledge
  ==>
  begin
    assert !completion[a][w] "second COMP_ACK in flight";
    completion[a][w] := true;
    entry[a][w].acknowledge := false;
  endrule;

  -- Merge and B response are taken together, since B follows in ID order.
  rule "merge"
    entry[a][w].phase = OWNED & older_merged(a, w)
    & writable(cache[a][target(a, w)].state)
  ==>
  var l: Line;
      expected: Contents;
  begin
    l := target(a, w);
    if full(a, w) then
      empty(expected);
    else
      expected := truth[l];
    endif;
    expected[a][w] := true;

    if cache[a][l].state = PARTIAL then
      empty(cache[a][l].data);
    elsif full(a, w) then
      empty(cache[a][l].data);
    endif;
    cache[a][l].data[a][w] := true;
    assert cache[a][l].data = expected "merge into a stale copy";

    truth[l] := expected;
    cache[a][l].state := M;
    entry[a][w].phase := MERGED;
    merged[a][w] := true;
  endrule;

  rule "free entry"
    entry[a][w].phase = MERGED & !entry[a][w].acknowledge
  ==>
  begin
    entry[a][w].phase := DONE;
  endrule;

endruleset;

-- AGENT EVICTIONS AND SNOOPS

ruleset a: Agent; l: Line do

  rule "evict"
    !line_busy(a, l)
    & (cache[a][l].state = M | cache[a][l].state = O | cache[a][l].state = S)
  ==>
  begin
    assert isundefined(release[a][l]) "second release of one line";
    if cache[a][l].state = S then
      release[a][l] := EVICT;
      cache[a][l].state := LEAVING;
    else
      release[a][l] := WRITEBACK;
      cache[a][l].state := HELD;
    endif;
  endrule;

  rule "send write-back beats"
    cache[a][l].state = HELD
  ==>
  begin
    release_beats[a][l].valid := true;
    release_beats[a][l].data := cache[a][l].data;
    cache[a][l].state := SENT;
    undefine cache[a][l].data;
  endrule;

  rule "take GNT_WB_DONE"
    released[a][l]
  ==>
  begin
    if cache[a][l].state != SENT & cache[a][l].state != LEAVING then
      error "GNT_WB_DONE before the write-back beats left";
    endif;
    cache[a][l].state := I;
    released[a][l] := false;
  endrule;

  rule "take snoop"
    !isundefined(snoop[a][l])
  ==>
  var forward: boolean;
      state: LineState;
  begin
    forward := snoop[a][l] = SNP_FWD;
    state := cache[a][l].state;
    assert !answer[a][l].valid "second snoop to one line in flight";
    for w: Write do
      if target(a, w) = l & entry[a][w].acknowledge then
        error "snoop between grant and COMP_ACK";
      endif;
    endfor;

    answer[a][l].valid := true;
    switch state
    case I:
      answer[a][l].response := RSP_I;
    case S:
      if forward then
        answer[a][l].response := RSP_S;
      else
        answer[a][l].response := RSP_I;
        cache[a][l].state := I;
      endif;
    case E:
      if forward then
        answer[a][l].response := RSP_DATA_S;
        answer[a][l].data := cache[a][l].data;
        cache[a][l].state := S;
      else
        answer[a][l].response := RSP_I;
        cache[a][l].state := I;
      endif;
      undefine cache[a][l].data;
    case O, M:
      answer[a][l].data := cache[a][l].data;
      if forward then
        answer[a][l].response := RSP_DATA_O;
        cache[a][l].state := O;
      else
        answer[a][l].response := RSP_DATA_I;
        cache[a][l].state := I;
        undefine cache[a][l].data;
      endif;
    case PARTIAL:
      answer[a][l].response := RSP_PARTIAL_I;
      cache[a][l].state := I;
    case HELD:
      answer[a][l].response := RSP_DATA_I;
      answer[a][l].data := cache[a][l].data;
    case SENT:
      answer[a][l].response := RSP_WB_PENDING;
    case LEAVING:
      answer[a][l].response := RSP_I;
    endswitch;
    undefine snoop[a][l];

    -- An unmerged write whose line is no longer writable asks again.
    for w: Write do
      if target(a, w) = l & entry[a][w].phase = OWNED & !writable(cache[a][l].state) then
        entry[a][w].phase := PENDING;
        entry[a][w].opcode := request_for(cache[a][l].state, full(a, w));
      endif;
    endfor;
  endrule;

endruleset;

-- HOME REQUESTS

ruleset a: Agent; w: Write do

  rule "home takes ownership request"
    !isundefined(request[a][w]) & !home[target(a, w)].busy
  ==>
  var l: Line;
  begin
    l := target(a, w);
    if home[l].owner = a & request[a][w] != UPGRADE then
      error "RDOWN or ITOM from the listed owner";
    endif;
    home[l].busy := true;
    home[l].requester := a;
    home[l].write := w;
    home[l].opcode := request[a][w];
    home[l].granted := false;
    undefine request[a][w];
    if home[l].owner = OTHER then
      home[l].owner := NOBODY;
    endif;
    for b: Agent do
      if b != a & (home[l].owner = b | home[l].sharer[b]) then
        assert isundefined(snoop[b][l]) "second snoop to one line";
        snoop[b][l] := SNP_INV;
        home[l].waiting[b] := true;
      endif;
    endfor;
  endrule;

  rule "home takes COMP_ACK"
    completion[a][w]
  ==>
  var l: Line;
  begin
    l := target(a, w);
    completion[a][w] := false;
#ifndef NO_COMP_ACK_RULE
    if !home[l].busy | home[l].requester != a | home[l].write != w | !home[l].granted then
      error "COMP_ACK without a grant";
    endif;
    retire(l);
#endif
  endrule;

endruleset;

ruleset a: Agent; l: Line do

  rule "home takes write-back"
    !isundefined(release[a][l])
    & (release[a][l] = EVICT | release_beats[a][l].valid)
  ==>
  begin
    if release[a][l] = WRITEBACK then
      if home[l].owner = a then
        assert release_beats[a][l].data = truth[l] "stale write-back";
        home[l].memory := release_beats[a][l].data;
        home[l].owner := NOBODY;
        home[l].writeback[a] := false;
      endif;
    else
      if home[l].owner = a then
        error "EVICT from the listed owner";
      endif;
      home[l].sharer[a] := false;
    endif;
    undefine release[a][l];
    release_beats[a][l].valid := false;
    undefine release_beats[a][l].data;
    assert !released[a][l] "second GNT_WB_DONE in flight";
    released[a][l] := true;
  endrule;

  rule "home takes snoop response"
    answer[a][l].valid
  ==>
  begin
    if !home[l].busy | !home[l].waiting[a] then
      error "snoop response without a snoop";
    endif;
    switch answer[a][l].response
    case RSP_I:
      if home[l].owner = a then
        assert home[l].memory = truth[l] "owner answered RSP_I over stale memory";
        home[l].owner := NOBODY;
      endif;
      home[l].sharer[a] := false;
    case RSP_S:
      if home[l].owner = a then
        error "RSP_S from the listed owner";
      endif;
    case RSP_DATA_S:
      assert answer[a][l].data = truth[l] "stale forwarded data";
      assert home[l].memory = truth[l] "RSP_DATA_S over stale memory";
      home[l].owner := NOBODY;
      home[l].sharer[a] := true;
    case RSP_DATA_O:
      assert answer[a][l].data = truth[l] "stale forwarded data";
    case RSP_DATA_I:
      assert answer[a][l].data = truth[l] "stale snoop data";
      home[l].memory := answer[a][l].data;
      if home[l].owner = a then
        home[l].owner := NOBODY;
      endif;
      home[l].sharer[a] := false;
    case RSP_PARTIAL_I:
      assert home[l].memory = truth[l] "partial line over stale memory";
      if home[l].owner = a then
        home[l].owner := NOBODY;
      endif;
      home[l].sharer[a] := false;
    case RSP_WB_PENDING:
      if home[l].owner = a then
        home[l].writeback[a] := true;
      endif;
      home[l].sharer[a] := false;
    endswitch;
    home[l].waiting[a] := false;
    answer[a][l].valid := false;
    undefine answer[a][l].response;
    undefine answer[a][l].data;
  endrule;

endruleset;

ruleset l: Line do

  rule "home completes"
    home[l].busy & !home[l].granted
    & forall b: Agent do !home[l].waiting[b] & !home[l].writeback[b] endforall
  ==>
  var a: Agent;
      w: Write;
  begin
    if home[l].requester = OTHER then
      if home[l].opcode = STEAL then
        home[l].owner := OTHER;
        for b: Agent do
          home[l].sharer[b] := false;
        endfor;
      endif;
      retire(l);
    else
      a := home[l].requester;
      w := home[l].write;
      if home[l].opcode = ITOM | (home[l].opcode = UPGRADE & home[l].owner = a) then
        assert !grant[a][w] "second GNT_OWN in flight";
        grant[a][w] := true;
      else
        assert home[l].memory = truth[l] "fill from stale memory";
        assert !fill[a][w].valid "second fill in flight";
        fill[a][w].valid := true;
        fill[a][w].data := home[l].memory;
      endif;
      home[l].owner := a;
      for b: Agent do
        home[l].sharer[b] := false;
      endfor;
#ifdef NO_COMP_ACK_RULE
      retire(l);
#else
      home[l].granted := true;
#endif
    endif;
  endrule;

  -- THIRD PARTY

  rule "other socket reads"
    !home[l].busy & third_party > 0 & home[l].owner < AGENTS
  ==>
  var b: Agent;
  begin
    third_party := third_party - 1;
    b := home[l].owner;
    home[l].busy := true;
    home[l].requester := OTHER;
    home[l].opcode := READ;
    home[l].granted := false;
    assert isundefined(snoop[b][l]) "second snoop to one line";
    snoop[b][l] := SNP_FWD;
    home[l].waiting[b] := true;
  endrule;

  rule "other socket takes ownership"
    !home[l].busy & third_party > 0
    & (home[l].owner < AGENTS | exists b: Agent do home[l].sharer[b] endexists)
  ==>
  begin
    third_party := third_party - 1;
    home[l].busy := true;
    home[l].requester := OTHER;
    home[l].opcode := STEAL;
    home[l].granted := false;
    for b: Agent do
      if home[l].owner = b | home[l].sharer[b] then
        assert isundefined(snoop[b][l]) "second snoop to one line";
        snoop[b][l] := SNP_INV;
        home[l].waiting[b] := true;
      endif;
    endfor;
  endrule;

endruleset;

-- END OF RUN

-- Keeps the finished state from counting as a deadlock.
rule "finished"
  quiet() & forall a: Agent do forall w: Write do merged[a][w] endforall endforall
==>
begin
endrule;

-- PROPERTIES

invariant "one owner per line"
  forall l: Line do
    forall a: Agent do
      forall b: Agent do
        a = b | !owning(cache[a][l].state) | !owning(cache[b][l].state)
      endforall
    endforall
  endforall;

invariant "no copy beside a writable line"
  forall l: Line do
    forall a: Agent do
      forall b: Agent do
        a = b
        | !writable(cache[a][l].state)
        | !holding(cache[b][l].state)
      endforall
    endforall
  endforall;

invariant "writes merge in AW order"
  forall a: Agent do
    forall w: Write do
      !merged[a][w] | older_merged(a, w)
    endforall
  endforall;

invariant "acknowledged writes survive"
  !quiet()
  | forall l: Line do
      (exists a: Agent do
         (cache[a][l].state = M | cache[a][l].state = O) & cache[a][l].data = truth[l]
       endexists)
      | (!(exists a: Agent do cache[a][l].state = M | cache[a][l].state = O endexists)
         & home[l].memory = truth[l])
    endforall;

liveness "every write gets its B"
  forall a: Agent do forall w: Write do merged[a][w] endforall endforall;
