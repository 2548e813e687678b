-- SIZES

const
  WAYS: 2;
  ENTRIES: 2;
#ifndef LINE_COUNT
#define LINE_COUNT 3
#endif
  LINES: LINE_COUNT;            -- three lines meet in one set of two ways
#ifndef WRITE_COUNT
#define WRITE_COUNT 3
#endif
  WRITES: WRITE_COUNT;          -- line requests on one AXI ID
#ifndef SNOOP_COUNT
#define SNOOP_COUNT 2
#endif
  SNOOPS: SNOOP_COUNT;
#ifndef BUFFER_COUNT
#define BUFFER_COUNT 3
#endif
  BUFFERS: BUFFER_COUNT;
  JOBS: 3;
  QUEUE: 2;                     -- deferred tag writes, picked merges
#ifndef INITIAL
#define INITIAL 0
#endif
  RESET_STATES: INITIAL;        -- ways 0 and 1 start in I up to this one of I, S, O, M
#ifndef FULL_FIRST
#define FULL_FIRST 0
#endif
  FULL_FROM: FULL_FIRST;        -- the one full-line write is this one or later

type
  Way: 0..WAYS-1;
  Index: 0..ENTRIES-1;
  Line: 0..LINES-1;
  Write: 0..WRITES-1;
  Count: 0..WRITES;
  Buffer: 0..BUFFERS-1;
  Job: 0..JOBS-1;
  Slot: 0..QUEUE-1;
  Pending: 0..SNOOPS-1;
  Contents: array [Write] of boolean;

  Coherence: enum { I, S, E, O, M, P };  -- P is owned after ITOM, bytes not all valid
  Stable: 0..3;                          -- I, S, O or M at reset
  Phase: enum { FREE, LOOKUP, WAIT, REPLAY, NEED, SENT, OWN, MERGING, MERGED, VICTIM };
  Opcode: enum { RDOWN, ITOM, UPGRADE };
  Kind: enum { NEW, REPLAY_OP, SNOOP };
  Outcome: enum { BLOCKED, SET_FULL, OWNED, NEED_OWN, MISS };
  Response: enum { RSP_I, RSP_S, RSP_DATA_O, RSP_DATA_S, RSP_DATA_I, RSP_PARTIAL_I, RSP_WB_PENDING };
  BeatKind: enum { FILL, FULL, RMW };
  JobKind: enum { VICTIM_READ, SNOOP_READ };
  Completion: enum { GNT_OWN, GNT_WB_DONE };
  HomeView: enum { NONE, SHARED, OWNER };

  Tag: record
    line: Line;                 -- undefined in I
    state: Coherence;
  end;
  SetWord: array [Way] of Tag;
  Flags: array [Way] of boolean;
  Match: array [Index] of boolean;

  Data: record                  -- bytes of one line as the agent holds or sends them
    line: Line;
    bytes: boolean;             -- false for a partial answer with no valid byte
    contents: Contents;
  end;

  Entry: record
    phase: Phase;
    line: Line;
    way: Way;
    write: Write;
    prior: Coherence;           -- I, S or O
    owned: Coherence;           -- E, M or P in OWN
    opcode: Opcode;
    line_tail: boolean;
    pred_done: boolean;
    pred_issued: boolean;
    wait_entry: Index;
    wait_victim: boolean;
    wait_any: boolean;
    held: boolean;              -- replay keeps the way of its line
    gate: boolean;
    fill_busy: boolean;
    merged: boolean;            -- the fill carried the write
    acknowledge: boolean;
    clear_mask: boolean;
    acknowledge_after: boolean;
    snooped: boolean;           -- a snoop met the line after its merge was picked
    victim_live: boolean;
    victim_dirty: boolean;
    victim_requested: boolean;
    victim_read: boolean;
    victim: Line;
  end;

  Stage1: record
    valid: boolean;
    kind: Kind;
    entry: Index;
    line: Line;
    forward: boolean;
    bypass: boolean;
    word: SetWord;              -- RAM data, or the deferred word of the set
    pend: Flags;
    lru: Way;
    held: boolean;
    held_way: Way;
    victim_bypass: boolean;
    victim_entry: Index;
    victim_dirty: boolean;
    victim_way: Way;
    cam_line: Match;
    cam_victim: Match;
    tail_valid: boolean;
    tail_entry: Index;
  end;

  Stage2: record
    present: boolean;           -- an op left L1 last cycle
    valid: boolean;
    kind: Kind;
    entry: Index;
    line: Line;
    word: SetWord;
    write: boolean;
    pend: Flags;
    lru: Way;
    outcome: Outcome;
    prior: Coherence;
    way: Way;
    victim_valid: boolean;
    victim_dirty: boolean;
    victim_line: Line;
    block_entry: Index;
    block_victim_side: boolean;
    gate: boolean;
    snoop_update: boolean;
    snoop_entry: Index;
    snoop_class: Coherence;
    response_valid: boolean;
    response: Response;
    data: boolean;
    partial: boolean;
    snoop_victim: boolean;
    snoop_victim_entry: Index;
    snoop_match: Match;
  end;

  Deferred: record
    valid: boolean;
    word: SetWord;
  end;

  Picked: record
    valid: boolean;
    entry: Index;
    empty: boolean;             -- the fill already carried the write
  end;

  WriteBeat: record
    valid: boolean;
    kind: BeatKind;
    entry: Index;
    merge: boolean;
    last: boolean;
    data: Data;
  end;

  ReadJob: record
    valid: boolean;
    kind: JobKind;
    way: Way;
    entry: Index;
    line: Line;
    partial: boolean;
  end;

  LineBuffer: record
    busy: boolean;
    have: boolean;
    writeback: boolean;         -- write-back beat still to send
    entry: Index;
    snoop: boolean;             -- snoop beat still to send
    snoop_line: Line;
    data: Data;
  end;

  Capture: record
    valid: boolean;
    buffer: Buffer;
    kind: JobKind;
    entry: Index;
  end;

  Answer: record
    valid: boolean;
    line: Line;
    response: Response;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
    forward: boolean;
  end;

  Grant: record
    valid: boolean;
    entry: Index;
    data: Data;
  end;

  Reply: record
    valid: boolean;
    kind: Completion;
    entry: Index;
  end;

var
  -- AXI SIDE
  target: array [Write] of Line;
  full: array [Write] of boolean;
  next_write: Count;

  -- TAG RAM AND SET STATE
  ram: SetWord;
  deferred: array [Slot] of Deferred;
  pend: Flags;
  lru: Way;

  -- DATA AND BYTE-VALID ARRAYS
  slot: array [Way] of Data;
  mask: Flags;                  -- byte-valid bits all set

  -- TRACKER
  entry: array [Index] of Entry;
  next_valid: boolean;
  next_entry: Index;
  offer_valid: boolean;
  offer_entry: Index;
  payload_write: boolean;       -- merge copy of the payload written in this cycle
  line_released: array [0..1] of Match;
  victim_released: array [0..1] of Match;
  any_released: array [0..1] of boolean;
  kept: array [0..1] of boolean;          -- the commit left its way pending

  -- LOOKUP PIPELINE
  snoop_queue: array [Pending] of Snoop;
  l1: Stage1;
  l2: Stage2;

  -- MERGE PATH
  m1: Picked;
  context: array [Slot] of Picked;
  source: Picked;
  f1: WriteBeat;
  f2: WriteBeat;

  -- READ JOBS AND LINE BUFFERS
  job: array [Job] of ReadJob;
  head_started: boolean;
  head_buffer: Buffer;
  capture: Capture;
  buffer: array [Buffer] of LineBuffer;
  answer: Answer;

  -- FABRIC INPUTS
  snoop_in: Snoop;
  fill_in: Grant;
  reply_in: Reply;
  data_credit: boolean;

  -- HOME
  view: array [Line] of HomeView;
  memory: array [Line] of Contents;
  snoop_out: array [Line] of boolean;
  data_due: array [Line] of boolean;
  data_response: array [Line] of Response;
  owner_at_snoop: array [Line] of boolean;
  window: array [Line] of boolean;
  writeback_wait: array [Line] of boolean;
  asked: array [Index] of boolean;
  writeback_due: array [Index] of boolean;
  writeback_done: array [Index] of boolean;
  snoops_left: 0..SNOOPS;

  -- REFERENCE
  truth: array [Line] of Contents;
  settled: array [Write] of boolean;    -- merge picked, or carried by the fill
  merged: array [Write] of boolean;
  committed: array [Write] of boolean;

-- HELPERS

procedure empty(var c: Contents);
begin
  for w: Write do
    c[w] := false;
  endfor;
end;

function line_live(p: Phase): boolean;
begin
  return p = LOOKUP | p = WAIT | p = REPLAY | p = NEED | p = SENT | p = OWN | p = MERGING | p = MERGED;
end;

function active(p: Phase): boolean;
begin
  return p = NEED | p = SENT | p = OWN;
end;

function holding(p: Phase): boolean;
begin
  return p = NEED | p = SENT | p = OWN | p = MERGING | p = MERGED;
end;

function merge_locked(p: Phase): boolean;
begin
  return p = MERGING | p = MERGED;
end;

function stable(k: Stable): Coherence;
begin
  switch k
  case 0:
    return I;
  case 1:
    return S;
  case 2:
    return O;
  else
    return M;
  endswitch;
end;

function older_settled(w: Write): boolean;
begin
  for v: Write do
    if v < w & !settled[v] & !merged[v] then
      return false;
    endif;
  endfor;
  return true;
end;

function older_committed(w: Write): boolean;
begin
  for v: Write do
    if v < w & !committed[v] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure snoop_outcome(c: Coherence; forward: boolean; var response: Response; var next: Coherence;
                        var data: boolean);
begin
  response := RSP_I;
  data := false;
  next := c;
  if forward then
    switch c
    case S:
      response := RSP_S;
    case E:
      response := RSP_DATA_S;
      next := S;
      data := true;
    case O:
      response := RSP_DATA_O;
      data := true;
    case M:
      response := RSP_DATA_O;
      next := O;
      data := true;
    case P:
      response := RSP_PARTIAL_I;
      next := I;
      data := true;
    endswitch;
  else
    next := I;
    switch c
    case O, M:
      response := RSP_DATA_I;
      data := true;
    case P:
      response := RSP_PARTIAL_I;
      data := true;
    endswitch;
  endif;
end;

procedure clear_entry(var x: Entry);
begin
  x.phase := FREE;
  undefine x.line;
  undefine x.way;
  undefine x.write;
  undefine x.prior;
  undefine x.owned;
  undefine x.opcode;
  x.line_tail := false;
  x.pred_done := false;
  x.pred_issued := false;
  undefine x.wait_entry;
  x.wait_victim := false;
  x.wait_any := false;
  x.held := false;
  x.gate := false;
  x.fill_busy := false;
  x.merged := false;
  x.acknowledge := false;
  x.clear_mask := false;
  x.acknowledge_after := false;
  x.snooped := false;
  x.victim_live := false;
  x.victim_dirty := false;
  x.victim_requested := false;
  x.victim_read := false;
  undefine x.victim;
end;

procedure clear_stage1(var x: Stage1);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_stage2(var x: Stage2);
begin
  undefine x;
  x.present := false;
  x.valid := false;
  x.write := false;
  x.response_valid := false;
  x.victim_valid := false;
  x.victim_dirty := false;
end;

procedure clear_picked(var x: Picked);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_beat(var x: WriteBeat);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_job(var x: ReadJob);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_buffer(var x: LineBuffer);
begin
  undefine x;
  x.busy := false;
  x.have := false;
  x.writeback := false;
  x.snoop := false;
end;

procedure clear_snoop(var x: Snoop);
begin
  undefine x;
  x.valid := false;
end;

-- HOME SIDE OF A SNOOP

procedure home_response(a: Answer);
var l: Line;
begin
  l := a.line;
  owner_at_snoop[l] := view[l] = OWNER;
  switch a.response
  case RSP_I:
    if view[l] = OWNER then
      assert memory[l] = truth[l] "owner answered RSP_I over stale memory";
    endif;
    view[l] := NONE;
  case RSP_S:
    assert view[l] = SHARED "RSP_S from an agent not listed as sharer";
  case RSP_DATA_S:
    assert view[l] = OWNER "RSP_DATA_S from an agent not listed as owner";
    view[l] := SHARED;
  case RSP_DATA_O:
    assert view[l] = OWNER "RSP_DATA_O from an agent not listed as owner";
  case RSP_DATA_I, RSP_PARTIAL_I:
    view[l] := NONE;
  case RSP_WB_PENDING:
    if view[l] = OWNER then
      writeback_wait[l] := true;
    endif;
  endswitch;
  switch a.response
  case RSP_DATA_S, RSP_DATA_O, RSP_DATA_I, RSP_PARTIAL_I:
    data_due[l] := true;
    data_response[l] := a.response;
  else
    snoop_out[l] := false;
  endswitch;
end;

procedure home_snoop_data(l: Line; d: Data);
begin
  assert snoop_out[l] & data_due[l] "snoop data without its response";
  if data_response[l] = RSP_PARTIAL_I & !d.bytes then
    assert memory[l] = truth[l] "partial answer without bytes over stale memory";
  else
    assert d.bytes "snoop data without bytes";
    assert d.line = l "snoop data from another line";
    assert d.contents = truth[l] "stale snoop data";
    for w: Write do
      if d.contents[w] then
        assert older_settled(w) "snoop data shows a write before an older one";
      endif;
    endfor;
    if owner_at_snoop[l] & data_response[l] != RSP_DATA_O then
      memory[l] := d.contents;
    endif;
  endif;
  data_due[l] := false;
  undefine data_response[l];
  snoop_out[l] := false;
end;

procedure home_writeback(e: Index; d: Data);
var l: Line;
begin
  l := entry[e].victim;
  assert writeback_due[e] "write-back beats without the request";
  if view[l] = OWNER then
    assert d.line = l "write-back of another line";
    assert d.contents = truth[l] "stale write-back";
    for w: Write do
      if d.contents[w] then
        assert older_settled(w) "write-back shows a write before an older one";
      endif;
    endfor;
    memory[l] := d.contents;
    view[l] := NONE;
    writeback_wait[l] := false;
  endif;
  writeback_due[e] := false;
  writeback_done[e] := true;
end;

-- START

ruleset second: Line; third: Line; first_state: 0..RESET_STATES; second_state: 0..RESET_STATES;
        full_write: FULL_FROM..WRITES do
startstate "reset"
  target[0] := 0;
  target[1] := second;
#if WRITE_COUNT > 2
  target[2] := third;
#endif
  for w: Write do
    full[w] := w = full_write;
    settled[w] := false;
    merged[w] := false;
    committed[w] := false;
  endfor;
  next_write := 0;

  for l: Line do
    view[l] := NONE;
    empty(memory[l]);
    empty(truth[l]);
    snoop_out[l] := false;
    data_due[l] := false;
    undefine data_response[l];
    owner_at_snoop[l] := false;
    window[l] := false;
    writeback_wait[l] := false;
  endfor;

  -- Ways 0 and 1 start with lines 1 and 2.
  for v: Way do
    ram[v].line := v + 1;
    if v = 0 then
      ram[v].state := stable(first_state);
    else
      ram[v].state := stable(second_state);
    endif;
    switch ram[v].state
    case O, M:
      view[v + 1] := OWNER;
    case S:
      view[v + 1] := SHARED;
    case I:
      undefine ram[v].line;
    endswitch;
    slot[v].line := v + 1;
    slot[v].bytes := true;
    empty(slot[v].contents);
    mask[v] := true;
    pend[v] := false;
  endfor;
  for q: Slot do
    deferred[q].valid := false;
    undefine deferred[q].word;
    clear_picked(context[q]);
  endfor;
  lru := 0;
  for n: Pending do
    clear_snoop(snoop_queue[n]);
  endfor;

  for e: Index do
    clear_entry(entry[e]);
    asked[e] := false;
    writeback_due[e] := false;
    writeback_done[e] := false;
  endfor;
  next_valid := true;
  next_entry := 0;
  offer_valid := false;
  undefine offer_entry;
  payload_write := false;
  for h: 0..1 do
    for e: Index do
      line_released[h][e] := false;
      victim_released[h][e] := false;
    endfor;
    any_released[h] := false;
    kept[h] := false;
  endfor;

  clear_stage1(l1);
  clear_stage2(l2);
  clear_picked(m1);
  clear_picked(source);
  clear_beat(f1);
  clear_beat(f2);
  for j: Job do
    clear_job(job[j]);
  endfor;
  head_started := false;
  undefine head_buffer;
  undefine capture;
  capture.valid := false;
  for b: Buffer do
    clear_buffer(buffer[b]);
  endfor;
  undefine answer;
  answer.valid := false;

  clear_snoop(snoop_in);
  undefine fill_in;
  fill_in.valid := false;
  undefine reply_in;
  reply_in.valid := false;
  data_credit := false;
  snoops_left := SNOOPS;
endstartstate;
endruleset;

-- HOME

ruleset l: Line; forward: boolean do
  rule "home sends snoop"
    snoops_left > 0 & !snoop_in.valid & !snoop_out[l] & !window[l]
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
    asked[e] & !snoop_out[entry[e].line] & !writeback_wait[entry[e].line]
    & !fill_in.valid & !reply_in.valid
  ==>
  var l: Line;
  begin
    l := entry[e].line;
    assert entry[e].phase = SENT "grant without a request";
    assert !window[l] "second grant for one line";
    asked[e] := false;
    if entry[e].opcode = ITOM | (entry[e].opcode = UPGRADE & view[l] = OWNER) then
      if entry[e].opcode = ITOM & view[l] = OWNER then
        error "ITOM from the listed owner";
      endif;
      reply_in.valid := true;
      reply_in.kind := GNT_OWN;
      reply_in.entry := e;
    else
      if view[l] = OWNER then
        error "RDOWN from the listed owner";
      endif;
      assert memory[l] = truth[l] "fill from stale memory";
      fill_in.valid := true;
      fill_in.entry := e;
      fill_in.data.line := l;
      fill_in.data.bytes := true;
      fill_in.data.contents := memory[l];
    endif;
    view[l] := OWNER;
    window[l] := true;
  endrule;

  rule "home completes write-back"
    writeback_done[e] & !reply_in.valid
  ==>
  begin
    writeback_done[e] := false;
    reply_in.valid := true;
    reply_in.kind := GNT_WB_DONE;
    reply_in.entry := e;
  endrule;
endruleset;

rule "home returns a data-out credit"
  !data_credit
==>
begin
  data_credit := true;
endrule;

-- CLOCK

rule "clock"
  true
==>
var old: array [Index] of Entry;
    -- release events
    commit: boolean;
    commit_entry: Index;
    release: boolean;
    release_way: Way;
    kept_now: boolean;
    handoff: boolean;
    handoff_match: Match;
    victim_done: boolean;
    victim_done_entry: Index;
    line_now: Match;
    victim_now: Match;
    -- L0
    port_free: boolean;
    take_snoop: boolean;
    take_replay: boolean;
    take_new: boolean;
    replay_pending: boolean;
    new_pend: Flags;
    pending_count: 0..WAYS;
    set_maybe_full: boolean;
    l0_line: Line;
    l0_kind: Kind;
    l0_entry: Index;
    cam_line: Match;
    cam_victim: Match;
    tail_found: boolean;
    tail_entry: Index;
    pred_found: boolean;
    pred_entry: Index;
    dw_write: boolean;
    l2_write_now: boolean;
    l2_defer: boolean;
    n1: Stage1;
    -- L1
    n2: Stage2;
    word: SetWord;
    set_pend: Flags;
    set_lru: Way;
    hit: boolean;
    hit_way: Way;
    candidate: Flags;
    found: boolean;
    empty_found: boolean;
    victim_way: Way;
    block_known: boolean;
    snoop_pop: boolean;
    blocked: boolean;
    block_entry: Index;
    block_victim_side: boolean;
    victim_pick_found: boolean;
    victim_pick: Index;
    l2_active: boolean;
    ent_found: boolean;
    ent: Index;
    ent_class: Coherence;
    ent_way: Way;
    next_state: Coherence;
    has_data: boolean;
    response: Response;
    -- L2
    attach: boolean;
    attach_buffer: Buffer;
    released: boolean;
    -- MERGE
    near: Match;
    clear_pick_found: boolean;
    clear_pick: Index;
    clear_issue: boolean;
    pick: boolean;
    pick_entry: Index;
    fill_valid: boolean;
    fill_merge: boolean;
    read_line: boolean;
    inject: boolean;
    take_context: boolean;
    n_f1: WriteBeat;
    merge_done: boolean;
    merge_done_entry: Index;
    fill_done: boolean;
    fill_done_entry: Index;
    fill_done_merged: boolean;
    mask_busy: boolean;
    -- JOBS AND BUFFERS
    free_found: boolean;
    free_buffer: Buffer;
    job_start: boolean;
    job_read: boolean;
    read_hold: boolean;
    n_job: ReadJob;
    send: boolean;
    send_buffer: Buffer;
    send_snoop: boolean;
    vread_done: boolean;
    vread_entry: Index;
    -- TRACKER PICKS
    ack_sent: boolean;
    ack_entry: Index;
    issue: boolean;
    issue_entry: Index;
    issue_victim: boolean;
    issue_opcode: Opcode;
    read_queued: Flags;
    replay_found: boolean;
    replay_entry: Index;
    free_next: boolean;
    free_pick: Index;
    e: Index;
    w: Write;
    l: Line;
    v: Way;
    d: Data;
    q: 0..JOBS;
begin
  old := entry;

  -- COMMIT AND RELEASES
  commit := false;
  for i: Index do
    if !commit & old[i].phase = MERGED & old[i].pred_done then
      commit := true;
      commit_entry := i;
    endif;
  endfor;
  release := false;
  kept_now := false;
  handoff := false;
  for i: Index do
    handoff_match[i] := false;
  endfor;
  if commit then
    assert older_committed(old[commit_entry].write) "B responses out of order";
    release := old[commit_entry].line_tail;
    kept_now := !old[commit_entry].line_tail;
    release_way := old[commit_entry].way;
    for i: Index do
      handoff_match[i] := old[i].phase = WAIT & !old[i].wait_any & !old[i].wait_victim
                          & old[i].wait_entry = commit_entry;
      if handoff_match[i] then
        handoff := true;
      endif;
    endfor;
  endif;
  victim_done := reply_in.valid & reply_in.kind = GNT_WB_DONE;
  if victim_done then
    victim_done_entry := reply_in.entry;
  endif;
  for i: Index do
    line_now[i] := commit & commit_entry = i;
    victim_now[i] := victim_done & victim_done_entry = i;
  endfor;

  -- L0 ARBITRATION
  -- Snoops go first and read the RAM even when a tag write is due, which then waits in the deferred queue.
  port_free := !l2.write & !deferred[0].valid;
  take_snoop := snoop_queue[0].valid & !(l1.valid & l1.kind = SNOOP);
  take_replay := !take_snoop & offer_valid & port_free;
  replay_pending := offer_valid;
  for i: Index do
    if old[i].phase = REPLAY then
      replay_pending := true;
    endif;
  endfor;

  if l2.valid then
    new_pend := l2.pend;
  else
    new_pend := pend;
  endif;
  pending_count := 0;
  for u: Way do
    if new_pend[u] then
      pending_count := pending_count + 1;
    endif;
  endfor;
  set_maybe_full := pending_count = WAYS
                    | (l1.valid & l1.kind != SNOOP & pending_count >= WAYS - 1);

  take_new := !take_snoop & !take_replay & !replay_pending & next_write < WRITES & next_valid
              & !set_maybe_full & port_free;

  if take_snoop then
    l0_kind := SNOOP;
    l0_line := snoop_queue[0].line;
  elsif take_replay then
    l0_kind := REPLAY_OP;
    l0_line := old[offer_entry].line;
    l0_entry := offer_entry;
  elsif take_new then
    l0_kind := NEW;
    l0_line := target[next_write];
    l0_entry := next_entry;
  endif;

  -- TAG RAM PORT
  dw_write := deferred[0].valid & !take_snoop;
  l2_write_now := l2.write & !deferred[0].valid & !take_snoop;
  l2_defer := l2.write & !l2_write_now;

  -- L0 READ, CAM AND SET STATE
  clear_stage1(n1);
  tail_found := false;
  pred_found := false;
  if take_snoop | take_replay | take_new then
    n1.valid := true;
    n1.kind := l0_kind;
    n1.line := l0_line;
    if l0_kind = SNOOP then
      n1.forward := snoop_queue[0].forward;
    else
      n1.entry := l0_entry;
    endif;
    n1.held := l0_kind = REPLAY_OP & old[offer_entry].held;
    if n1.held then
      n1.held_way := old[offer_entry].way;
    endif;
    n1.bypass := l1.valid;
    if l2.write then
      n1.word := l2.word;
    elsif deferred[1].valid then
      n1.word := deferred[1].word;
    elsif deferred[0].valid then
      n1.word := deferred[0].word;
    else
      n1.word := ram;
    endif;
#ifdef NO_DEFERRED_BYPASS
    n1.word := ram;
#endif
    if l2.valid then
      n1.pend := l2.pend;
      n1.lru := l2.lru;
    else
      n1.pend := pend;
      n1.lru := lru;
    endif;
    if release then
      n1.pend[release_way] := false;
    endif;
    n1.victim_bypass := l2.valid & l2.victim_valid & l2.victim_line = l0_line;
    if n1.victim_bypass then
      n1.victim_entry := l2.entry;
      n1.victim_dirty := l2.victim_dirty;
      n1.victim_way := l2.way;
    endif;
    for i: Index do
      cam_line[i] := line_live(old[i].phase) & old[i].line = l0_line;
      cam_victim[i] := old[i].victim_live & old[i].victim = l0_line;
      if cam_line[i] & old[i].line_tail then
        tail_found := true;
        tail_entry := i;
      endif;
      if take_new & old[i].phase != FREE & old[i].phase != VICTIM & old[i].write + 1 = next_write then
        pred_found := true;
        pred_entry := i;
      endif;
    endfor;
    n1.cam_line := cam_line;
    n1.cam_victim := cam_victim;
    n1.tail_valid := tail_found & l0_kind = NEW;
    if n1.tail_valid then
      n1.tail_entry := tail_entry;
    endif;
  else
    for i: Index do
      cam_line[i] := false;
    endfor;
  endif;

  -- L1 TAG LOOP
  clear_stage2(n2);
  if l1.valid then
    n2.present := true;
    n2.valid := true;
    n2.kind := l1.kind;
    n2.line := l1.line;
    if l1.kind != SNOOP then
      n2.entry := l1.entry;
    endif;

    if l1.bypass then
      word := l2.word;
      set_pend := l2.pend;
      set_lru := l2.lru;
    else
      word := l1.word;
      set_pend := l1.pend;
      set_lru := l1.lru;
    endif;
    if release then
      set_pend[release_way] := false;
    endif;

    hit := false;
    for u: Way do
      if !hit & word[u].state != I & word[u].line = l1.line then
        hit := true;
        hit_way := u;
      endif;
    endfor;

    -- victim choice
    for u: Way do
      candidate[u] := !set_pend[u];
    endfor;
    found := false;
    for u: Way do
      if !found & candidate[u] then
        found := true;
        victim_way := u;
      endif;
    endfor;
    if found & candidate[set_lru] then
      victim_way := set_lru;
    endif;
    empty_found := false;
    for u: Way do
      if !empty_found & candidate[u] & word[u].state = I then
        empty_found := true;
        victim_way := u;
      endif;
    endfor;
    if l1.held then
      found := true;
      victim_way := l1.held_way;
    endif;

    -- blocking by the tracker and the two ops ahead
    victim_pick_found := false;
    for i: Index do
      if !victim_pick_found & l1.cam_victim[i] & old[i].victim_live then
        victim_pick_found := true;
        victim_pick := i;
      endif;
    endfor;
    blocked := false;
    block_victim_side := true;
    block_known := victim_pick_found;
    if victim_pick_found then
      block_entry := victim_pick;
    endif;
    if l1.kind = NEW & l1.tail_valid then
      blocked := true;
      block_known := true;
      block_entry := l1.tail_entry;
      block_victim_side := false;
    elsif l1.kind != SNOOP & victim_pick_found then
      blocked := true;
    elsif l2.valid & l2.victim_valid & l2.victim_line = l1.line then
      blocked := true;
      block_known := true;
      block_entry := l2.entry;
    elsif l1.victim_bypass then
      blocked := true;
      block_known := true;
      block_entry := l1.victim_entry;
    endif;

    n2.word := word;
    n2.pend := set_pend;
    n2.lru := set_lru;

    if l1.kind != SNOOP then
      n2.block_victim_side := block_victim_side;
      if block_known then
        n2.block_entry := block_entry;
      endif;
      n2.gate := blocked & block_victim_side;
      n2.prior := I;
      if blocked & !block_victim_side then
        n2.outcome := BLOCKED;
        n2.gate := false;
      elsif hit & !blocked then
        for i: Index do
          assert !(holding(old[i].phase) & old[i].way = hit_way & old[i].line != l1.line)
            "hit on a way held for another line";
        endfor;
        n2.way := hit_way;
        n2.pend[hit_way] := true;
        n2.lru := 1 - hit_way;
        n2.write := word[hit_way].state != M;
        if word[hit_way].state = M | word[hit_way].state = E then
          n2.outcome := OWNED;
        else
          n2.outcome := NEED_OWN;
          if word[hit_way].state = O then
            n2.prior := O;
          else
            n2.prior := S;
          endif;
        endif;
        n2.word[hit_way].state := M;
      elsif found then
        for i: Index do
          assert !((holding(old[i].phase) | old[i].held & l1.entry != i) & old[i].way = victim_way
                   & !(release & commit_entry = i))
            "way reused while its entry lives";
          assert !(old[i].phase = LOOKUP & l2.valid & l2.kind != SNOOP & l2.entry = i
                   & (l2.outcome = OWNED | l2.outcome = NEED_OWN | l2.outcome = MISS) & l2.way = victim_way)
            "way reused while its entry lives";
        endfor;
        n2.outcome := MISS;
        n2.way := victim_way;
        n2.pend[victim_way] := true;
        n2.lru := 1 - victim_way;
        n2.write := true;
        n2.victim_valid := word[victim_way].state != I;
        n2.victim_dirty := word[victim_way].state = M | word[victim_way].state = O;
        if n2.victim_valid then
          n2.victim_line := word[victim_way].line;
          assert word[victim_way].state != E "E in the tag RAM";
        endif;
        n2.word[victim_way].line := l1.line;
        n2.word[victim_way].state := M;
      else
        n2.outcome := SET_FULL;
        n2.gate := false;
      endif;
      if n2.outcome = BLOCKED | n2.outcome = SET_FULL then
        undefine n2.way;
        undefine n2.prior;
      endif;
    else
      -- snoop answer
      n2.response_valid := true;
      n2.data := false;
      n2.partial := false;
      n2.snoop_victim := false;
      n2.snoop_update := false;
      n2.snoop_match := l1.cam_line;

      l2_active := l2.valid & l2.kind != SNOOP
                   & (l2.outcome = OWNED | l2.outcome = NEED_OWN | l2.outcome = MISS);
      ent_found := false;
      for i: Index do
        if !ent_found & l1.cam_line[i]
           & (active(old[i].phase) | (old[i].phase = LOOKUP & l2_active & l2.entry = i)) then
          ent_found := true;
          ent := i;
        endif;
      endfor;
      if ent_found then
        if old[ent].phase = LOOKUP then
          ent_way := l2.way;
          switch l2.outcome
          case OWNED:
            ent_class := M;
          case NEED_OWN:
            ent_class := l2.prior;
          else
            ent_class := I;
          endswitch;
        else
          ent_way := old[ent].way;
          if old[ent].phase = OWN then
            ent_class := old[ent].owned;
          else
            ent_class := old[ent].prior;
          endif;
        endif;
      endif;

      if victim_pick_found | (l2.valid & l2.victim_valid & l2.victim_line = l1.line) | l1.victim_bypass then
        n2.response := RSP_I;
        if victim_pick_found then
          n2.snoop_victim := old[victim_pick].victim_dirty;
          n2.way := old[victim_pick].way;
          n2.snoop_victim_entry := victim_pick;
        elsif l2.valid & l2.victim_valid & l2.victim_line = l1.line then
          n2.snoop_victim := l2.victim_dirty;
          n2.way := l2.way;
          n2.snoop_victim_entry := l2.entry;
        else
          n2.snoop_victim := l1.victim_dirty;
          n2.way := l1.victim_way;
          n2.snoop_victim_entry := l1.victim_entry;
        endif;
      elsif ent_found then
        n2.snoop_update := true;
        n2.snoop_entry := ent;
        snoop_outcome(ent_class, l1.forward, response, next_state, has_data);
        n2.response := response;
        n2.snoop_class := next_state;
        n2.data := has_data;
        n2.partial := ent_class = P;
        n2.way := ent_way;
      else
        if hit then
          assert word[hit_way].state != E "E in the tag RAM";
          snoop_outcome(word[hit_way].state, l1.forward, response, next_state, has_data);
          n2.response := response;
          n2.data := has_data;
          n2.way := hit_way;
          if next_state != word[hit_way].state then
            n2.write := true;
            n2.word[hit_way].state := next_state;
            if next_state = I then
              undefine n2.word[hit_way].line;
            endif;
          endif;
        else
          n2.response := RSP_I;
        endif;
      endif;
    endif;
  endif;

  snoop_pop := l1.valid & l1.kind = SNOOP;

  -- MERGE PICK
  -- A merge waits while a snoop to its line is in L0, L1 or L2, since that snoop may still take the line.
  clear_pick_found := false;
  for i: Index do
    if !clear_pick_found & old[i].clear_mask then
      clear_pick_found := true;
      clear_pick := i;
    endif;
  endfor;
  for i: Index do
    near[i] := (take_snoop & cam_line[i]) | (l1.valid & l1.kind = SNOOP & l1.cam_line[i])
               | (l2.present & l2.kind = SNOOP & l2.snoop_match[i]);
#ifdef NO_MERGE_INTERLOCK
    near[i] := false;
#endif
  endfor;
  pick := false;
  for i: Index do
    if !pick & old[i].phase = OWN & (old[i].pred_done | old[i].pred_issued)
       & !(old[i].clear_mask & clear_pick = i) & !old[i].fill_busy & !near[i] then
      pick := true;
      pick_entry := i;
    endif;
  endfor;
  pick := pick & !(m1.valid & context[0].valid) & !context[1].valid & !payload_write;

  -- A line that a snoop met after its merge was picked may no longer be M, so its waiter replays.
#ifndef NO_SNOOPED_REPLAY
  if handoff & (old[commit_entry].snooped | near[commit_entry]) then
    handoff := false;
  endif;
#endif

  -- WRITE PIPELINE F0
  fill_valid := fill_in.valid;
  if fill_valid then
    fill_merge := old[fill_in.entry].pred_done | old[fill_in.entry].pred_issued;
#ifdef NO_FILL_ORDER
    fill_merge := true;
#endif
  endif;
  read_line := source.valid & (!full[old[source.entry].write] | source.empty);
  inject := source.valid & !fill_valid & (!read_line | !f2.valid);
  take_context := context[0].valid & (!source.valid | inject);
  mask_busy := f2.valid & f2.kind != RMW;

  clear_beat(n_f1);
  if fill_valid then
    n_f1.valid := true;
    n_f1.kind := FILL;
    n_f1.entry := fill_in.entry;
    n_f1.merge := fill_merge;
    n_f1.last := false;
    n_f1.data := fill_in.data;
  elsif inject then
    n_f1.valid := true;
    n_f1.entry := source.entry;
    n_f1.merge := !source.empty;
    n_f1.last := true;
    if read_line then
      n_f1.kind := RMW;
      n_f1.data := slot[old[source.entry].way];
    else
      n_f1.kind := FULL;
    endif;
  endif;

  -- READ JOBS
  free_found := false;
  for b: Buffer do
    if !free_found & !buffer[b].busy then
      free_found := true;
      free_buffer := b;
    endif;
  endfor;
  job_start := job[0].valid & !head_started & free_found;
  -- A snoop may have met a merge of its line that is still queued or in the write pipeline.
  read_hold := false;
  if job[0].valid then
    read_hold := (m1.valid & old[m1.entry].way = job[0].way)
                 | (context[0].valid & old[context[0].entry].way = job[0].way)
                 | (context[1].valid & old[context[1].entry].way = job[0].way)
                 | (source.valid & old[source.entry].way = job[0].way)
                 | (f1.valid & f1.kind != FILL & old[f1.entry].way = job[0].way)
                 | (f2.valid & f2.kind != FILL & old[f2.entry].way = job[0].way);
  endif;
#ifdef NO_READ_HOLD
  read_hold := false;
#endif
  job_read := job[0].valid & (head_started | job_start) & !read_hold & !f2.valid & !(inject & read_line)
              & !(job[0].partial & (mask_busy | clear_pick_found));
  clear_issue := clear_pick_found & !mask_busy;

  -- LINE BUFFER SEND
  -- Snoop beats go before write-back beats of the same buffer and follow their response.
  send := false;
  for b: Buffer do
    if !send & buffer[b].busy & buffer[b].have & data_credit then
      if buffer[b].snoop & !(answer.valid & answer.line = buffer[b].snoop_line) then
        send := true;
        send_buffer := b;
        send_snoop := true;
      elsif buffer[b].writeback & old[buffer[b].entry].victim_requested then
        send := true;
        send_buffer := b;
        send_snoop := false;
      endif;
    endif;
  endfor;

  -- ACKNOWLEDGE, REQUEST ISSUE, REPLAY OFFER
  ack_sent := false;
  if !answer.valid then
    for i: Index do
      if !ack_sent & old[i].acknowledge then
        ack_sent := true;
        ack_entry := i;
      endif;
    endfor;
  endif;

  -- A queued read job must find the slot's old line, so no request for the slot
  -- leaves before the job has read it.
  for w: Way do
    read_queued[w] := false;
  endfor;
  for j: Job do
    if job[j].valid then
      read_queued[job[j].way] := true;
    endif;
  endfor;
#ifdef NO_SLOT_READ_GATE
  for w: Way do
    read_queued[w] := false;
  endfor;
#endif

  issue := false;
  issue_victim := false;
  for i: Index do
    if !issue & old[i].victim_live & !old[i].victim_requested & old[i].phase != LOOKUP then
      issue := true;
      issue_victim := true;
      issue_entry := i;
    endif;
  endfor;
  for i: Index do
    if !issue & old[i].phase = NEED & !old[i].gate
       & (!old[i].victim_live | !old[i].victim_dirty | old[i].victim_read) & !read_queued[old[i].way] then
      issue := true;
      issue_entry := i;
    endif;
  endfor;
#ifdef NO_VICTIM_READ_GATE
  for i: Index do
    if !issue & old[i].phase = NEED & !old[i].gate then
      issue := true;
      issue_entry := i;
    endif;
  endfor;
#endif
  if issue & !issue_victim then
    if old[issue_entry].prior = O then
      issue_opcode := UPGRADE;
    elsif full[old[issue_entry].write] then
      issue_opcode := ITOM;
    else
      issue_opcode := RDOWN;
    endif;
  endif;

  replay_found := false;
  for i: Index do
    if !replay_found & old[i].phase = REPLAY & !(offer_valid & offer_entry = i) then
      replay_found := true;
      replay_entry := i;
    endif;
  endfor;

  -- REGISTER UPDATES

  -- tag RAM and deferred writes
  if dw_write then
    ram := deferred[0].word;
    deferred[0] := deferred[1];
    deferred[1].valid := false;
    undefine deferred[1].word;
  elsif l2_write_now then
    ram := l2.word;
  endif;
  if l2_defer then
    if !deferred[0].valid then
      deferred[0].valid := true;
      deferred[0].word := l2.word;
    else
      assert !deferred[1].valid "deferred tag write queue overflow";
      deferred[1].valid := true;
      deferred[1].word := l2.word;
    endif;
  endif;

  -- set state at L2
  if l2.valid then
    pend := l2.pend;
    lru := l2.lru;
  endif;
  if release then
    pend[release_way] := false;
  endif;

  -- read jobs, attach and response at L2
  q := 0;
  for j: Job do
    if job[j].valid then
      q := q + 1;
    endif;
  endfor;
  clear_job(n_job);
  if l2.valid & l2.kind != SNOOP & l2.outcome = MISS & l2.victim_valid & l2.victim_dirty then
    n_job.valid := true;
    n_job.kind := VICTIM_READ;
    n_job.way := l2.way;
    n_job.entry := l2.entry;
    n_job.partial := false;
  endif;
  if l2.response_valid then
    response := l2.response;
    if l2.snoop_victim then
      attach := false;
      for b: Buffer do
        if !attach & buffer[b].busy & buffer[b].writeback & !buffer[b].snoop
           & buffer[b].entry = l2.snoop_victim_entry then
          attach := true;
          attach_buffer := b;
        endif;
      endfor;
      if attach | !old[l2.snoop_victim_entry].victim_read then
        response := RSP_DATA_I;
      else
        response := RSP_WB_PENDING;
      endif;
      if !attach & !old[l2.snoop_victim_entry].victim_read then
        n_job.valid := true;
        n_job.kind := SNOOP_READ;
        n_job.way := l2.way;
        n_job.line := l2.line;
        n_job.partial := false;
      endif;
      if attach then
        buffer[attach_buffer].snoop := true;
        buffer[attach_buffer].snoop_line := l2.line;
      endif;
    elsif l2.data then
      n_job.valid := true;
      n_job.kind := SNOOP_READ;
      n_job.way := l2.way;
      n_job.line := l2.line;
      n_job.partial := l2.partial;
    endif;
  endif;

  -- job queue, head read and capture
  if capture.valid then
    buffer[capture.buffer].have := true;
  endif;
  vread_done := capture.valid & capture.kind = VICTIM_READ;
  if vread_done then
    vread_entry := capture.entry;
  endif;
  undefine capture;
  capture.valid := false;
  if job_start then
    head_started := true;
    head_buffer := free_buffer;
    buffer[free_buffer].busy := true;
    buffer[free_buffer].have := false;
    buffer[free_buffer].writeback := job[0].kind = VICTIM_READ;
    if job[0].kind = VICTIM_READ then
      buffer[free_buffer].entry := job[0].entry;
    endif;
    buffer[free_buffer].snoop := job[0].kind = SNOOP_READ;
    if job[0].kind = SNOOP_READ then
      buffer[free_buffer].snoop_line := job[0].line;
    endif;
  endif;
  if job_read then
    d := slot[job[0].way];
    if job[0].partial & !mask[job[0].way] then
      d.bytes := false;
    endif;
    buffer[head_buffer].data := d;
    capture.valid := true;
    capture.buffer := head_buffer;
    capture.kind := job[0].kind;
    if job[0].kind = VICTIM_READ then
      capture.entry := job[0].entry;
    endif;
    for j: Job do
      if j < JOBS - 1 then
        job[j] := job[j + 1];
      else
        clear_job(job[j]);
      endif;
    endfor;
    q := q - 1;
    head_started := false;
    undefine head_buffer;
  endif;
  if n_job.valid then
    assert q < JOBS "read job queue overflow";
    job[q] := n_job;
  endif;

  -- data out
  if send then
    data_credit := false;
    if send_snoop then
      home_snoop_data(buffer[send_buffer].snoop_line, buffer[send_buffer].data);
      buffer[send_buffer].snoop := false;
      undefine buffer[send_buffer].snoop_line;
      if !buffer[send_buffer].writeback then
        clear_buffer(buffer[send_buffer]);
      endif;
    else
      home_writeback(buffer[send_buffer].entry, buffer[send_buffer].data);
      buffer[send_buffer].writeback := false;
      if !buffer[send_buffer].snoop then
        clear_buffer(buffer[send_buffer]);
      endif;
    endif;
  endif;

  -- response out
  if answer.valid then
    home_response(answer);
  elsif ack_sent then
    window[old[ack_entry].line] := false;
  endif;
  undefine answer;
  answer.valid := false;
  if l2.response_valid then
    answer.valid := true;
    answer.line := l2.line;
    answer.response := response;
  endif;

  -- write pipeline F2
  merge_done := false;
  fill_done := false;
  if f2.valid then
    e := f2.entry;
    l := old[e].line;
    v := old[e].way;
    d := f2.data;
    if f2.kind = FULL then
      d.line := l;
      d.bytes := true;
      empty(d.contents);
    else
      assert d.line = l "write over the bytes of another line";
    endif;
    if f2.merge then
      w := old[e].write;
      assert older_settled(w) "write merged before an older one was picked";
      if f2.kind != FULL then
        assert d.contents = truth[l] "merge into a stale copy";
      endif;
      d.contents[w] := true;
      truth[l] := d.contents;
      merged[w] := true;
    endif;
    slot[v] := d;
    if f2.kind != RMW then
      mask[v] := true;
    endif;
    if f2.kind = FILL then
      fill_done := true;
      fill_done_entry := e;
      fill_done_merged := f2.merge;
    elsif f2.last then
      merge_done := true;
      merge_done_entry := e;
    endif;
  endif;
  if clear_issue then
    mask[old[clear_pick].way] := false;
  endif;
  f2 := f1;
  f1 := n_f1;

  -- merge source and picked-merge queue
  if inject then
    clear_picked(source);
  endif;
  if take_context then
    source := context[0];
    context[0] := context[1];
    clear_picked(context[1]);
  endif;
  if m1.valid then
    if context[0].valid then
      context[1] := m1;
    else
      context[0] := m1;
    endif;
  endif;
  clear_picked(m1);
  if pick then
    assert view[old[pick_entry].line] = OWNER "merge picked for a line the home does not list as owned";
    m1.valid := true;
    m1.entry := pick_entry;
    m1.empty := old[pick_entry].merged;
    settled[old[pick_entry].write] := true;
  endif;
  if fill_valid & fill_merge then
    assert view[old[fill_in.entry].line] = OWNER "fill merged into a line the home does not list as owned";
    settled[old[fill_in.entry].write] := true;
  endif;

  -- TRACKER
  for i: Index do
    -- allocation
    if take_new & next_entry = i then
      clear_entry(entry[i]);
      entry[i].phase := LOOKUP;
      entry[i].line := l0_line;
      entry[i].write := next_write;
      entry[i].line_tail := true;
      entry[i].pred_done := !pred_found | (commit & commit_entry = pred_entry);
      entry[i].pred_issued := !pred_found | (commit & commit_entry = pred_entry)
                              | (pick & pick_entry = pred_entry) | merge_locked(old[pred_entry].phase);
    endif;
    if take_new & tail_found & tail_entry = i then
      entry[i].line_tail := false;
    endif;

    if take_replay & offer_entry = i then
      entry[i].phase := LOOKUP;
    endif;

    -- lookup result at L2
    if l2.valid & l2.kind != SNOOP & l2.entry = i then
      entry[i].held := false;
      if l2.outcome = BLOCKED | l2.outcome = SET_FULL then
        undefine entry[i].way;
        undefine entry[i].prior;
      else
        entry[i].way := l2.way;
        entry[i].prior := l2.prior;
      endif;
      switch l2.outcome
      case BLOCKED:
        if l2.block_victim_side then
          released := victim_now[l2.block_entry] | victim_released[0][l2.block_entry]
                      | victim_released[1][l2.block_entry] | !old[l2.block_entry].victim_live;
        else
          released := line_now[l2.block_entry] | line_released[0][l2.block_entry]
                      | line_released[1][l2.block_entry];
        endif;
        if released then
          entry[i].phase := REPLAY;
        else
          entry[i].phase := WAIT;
        endif;
        if !l2.block_victim_side & (line_now[l2.block_entry] & kept_now
                                    | line_released[0][l2.block_entry] & kept[0]
                                    | line_released[1][l2.block_entry] & kept[1]) then
          entry[i].held := true;
          entry[i].way := old[l2.block_entry].way;
        endif;
        entry[i].wait_entry := l2.block_entry;
        entry[i].wait_victim := l2.block_victim_side;
        entry[i].wait_any := false;
      case SET_FULL:
        if commit | any_released[0] | any_released[1] then
          entry[i].phase := REPLAY;
        else
          entry[i].phase := WAIT;
        endif;
        entry[i].wait_any := true;
      case OWNED:
        entry[i].phase := OWN;
        entry[i].owned := M;
      case NEED_OWN:
        entry[i].phase := NEED;
      case MISS:
        entry[i].phase := NEED;
        entry[i].victim_live := l2.victim_valid;
        entry[i].victim_dirty := l2.victim_dirty;
        if l2.victim_valid then
          entry[i].victim := l2.victim_line;
        endif;
        if l2.gate then
          released := victim_now[l2.block_entry] | victim_released[0][l2.block_entry]
                      | victim_released[1][l2.block_entry] | !old[l2.block_entry].victim_live;
          entry[i].gate := !released;
          entry[i].wait_entry := l2.block_entry;
        endif;
      endswitch;
    endif;

    -- snoop result at L2
    if l2.present & l2.kind = SNOOP & l2.snoop_match[i] & merge_locked(old[i].phase) then
      entry[i].snooped := true;
    endif;
    if l2.valid & l2.kind = SNOOP & l2.snoop_update & l2.snoop_entry = i then
      if l2.snoop_class = O then
        entry[i].prior := O;
      elsif l2.snoop_class = S then
        entry[i].prior := S;
      else
        entry[i].prior := I;
      endif;
      if old[i].phase = OWN then
        entry[i].phase := NEED;
        undefine entry[i].owned;
      endif;
    endif;

    -- waiting requests
    if old[i].gate & victim_done & old[i].wait_entry = victim_done_entry then
      entry[i].gate := false;
    endif;
    if old[i].phase = WAIT then
      if old[i].wait_any then
        released := commit;
      elsif old[i].wait_victim then
        released := victim_done & old[i].wait_entry = victim_done_entry;
      else
        released := commit & old[i].wait_entry = commit_entry;
      endif;
      if released then
        entry[i].phase := REPLAY;
      endif;
      if handoff_match[i] & kept_now & !handoff then
        entry[i].held := true;
        entry[i].way := old[commit_entry].way;
      endif;
    endif;
    if handoff & handoff_match[i] then
      entry[i].phase := OWN;
      entry[i].owned := M;
      entry[i].way := old[commit_entry].way;
    endif;
    if !(take_new & next_entry = i) & old[i].phase != FREE then
      if commit & old[commit_entry].write + 1 = old[i].write then
        entry[i].pred_done := true;
      endif;
      if pick & old[pick_entry].write + 1 = old[i].write then
        entry[i].pred_issued := true;
      endif;
    endif;

    -- request issue
    if issue & issue_entry = i then
      if issue_victim then
        entry[i].victim_requested := true;
        if old[i].victim_dirty then
          writeback_due[i] := true;
        else
          if view[old[i].victim] = SHARED then
            view[old[i].victim] := NONE;
          endif;
          writeback_done[i] := true;
        endif;
      else
        entry[i].phase := SENT;
        entry[i].opcode := issue_opcode;
        asked[i] := true;
      endif;
    endif;

    -- completions
    if reply_in.valid & reply_in.entry = i then
      if reply_in.kind = GNT_OWN & old[i].phase = SENT then
        entry[i].phase := OWN;
        if old[i].opcode = ITOM then
          entry[i].owned := P;
          entry[i].clear_mask := true;
        else
          assert old[i].prior = O "GNT_OWN after the line was lost";
          entry[i].owned := M;
          entry[i].acknowledge := true;
        endif;
#ifdef NO_MASK_CLEAR
        entry[i].clear_mask := false;
        entry[i].acknowledge := true;
#endif
      endif;
      if reply_in.kind = GNT_WB_DONE then
        assert old[i].victim_live & old[i].victim_requested "GNT_WB_DONE without a write-back";
        entry[i].victim_live := false;
      endif;
    endif;

    -- fill
    if fill_valid & fill_in.entry = i then
      assert old[i].phase = SENT "fill without a request";
      assert !(old[i].victim_live & old[i].victim_dirty & !old[i].victim_read) "fill over an unread victim";
      entry[i].fill_busy := true;
      entry[i].phase := OWN;
      entry[i].owned := E;
      entry[i].acknowledge := true;
    endif;
    if fill_done & fill_done_entry = i then
      entry[i].fill_busy := false;
      if fill_done_merged then
        entry[i].merged := true;
        if entry[i].phase = OWN then
          entry[i].phase := MERGED;
        endif;
      endif;
    endif;

    -- merges
    if pick & pick_entry = i then
      entry[i].phase := MERGING;
      if old[i].clear_mask then
        entry[i].clear_mask := false;
        entry[i].acknowledge_after := true;
      endif;
    endif;
    if merge_done & merge_done_entry = i then
      entry[i].phase := MERGED;
      if old[i].acknowledge_after then
        entry[i].acknowledge_after := false;
        entry[i].acknowledge := true;
      endif;
    endif;
    if clear_issue & clear_pick = i then
      entry[i].clear_mask := false;
      entry[i].acknowledge := true;
    endif;
    if ack_sent & ack_entry = i then
      entry[i].acknowledge := false;
    endif;
    if vread_done & vread_entry = i then
      entry[i].victim_read := true;
    endif;

    -- end of the entry, commit
    if old[i].phase = VICTIM & !old[i].victim_live & !old[i].acknowledge then
      clear_entry(entry[i]);
    endif;
    if commit & commit_entry = i then
      entry[i].line_tail := false;
      entry[i].phase := VICTIM;
      committed[old[i].write] := true;
      undefine entry[i].owned;
    endif;
  endfor;

  -- release history
  line_released[1] := line_released[0];
  victim_released[1] := victim_released[0];
  any_released[1] := any_released[0];
  line_released[0] := line_now;
  victim_released[0] := victim_now;
  any_released[0] := commit;
  kept[1] := kept[0];
  kept[0] := kept_now;

  -- replay offer, shared with the request issue
  if (!offer_valid | take_replay) & !issue then
    offer_valid := replay_found;
    if replay_found then
      offer_entry := replay_entry;
    else
      undefine offer_entry;
    endif;
  elsif take_replay then
    offer_valid := false;
    undefine offer_entry;
  endif;

  -- next free entry, chosen a cycle ahead
  free_next := false;
  for i: Index do
    if !free_next & old[i].phase = FREE & !(take_new & next_entry = i) then
      free_next := true;
      free_pick := i;
    endif;
  endfor;
  next_valid := free_next;
  if free_next then
    next_entry := free_pick;
  else
    undefine next_entry;
  endif;
  if take_new then
    next_write := next_write + 1;
  endif;
  payload_write := take_new;

  -- pipeline registers
  l2 := n2;
  l1 := n1;

  -- snoop queue
  if snoop_pop then
    for n: Pending do
      if n < SNOOPS - 1 then
        snoop_queue[n] := snoop_queue[n + 1];
      else
        clear_snoop(snoop_queue[n]);
      endif;
    endfor;
  endif;

  -- FABRIC INPUTS
  if fill_valid then
    undefine fill_in;
    fill_in.valid := false;
  endif;
  if reply_in.valid then
    undefine reply_in;
    reply_in.valid := false;
  endif;
  if snoop_in.valid then
    found := false;
    for n: Pending do
      if !found & !snoop_queue[n].valid then
        found := true;
        snoop_queue[n] := snoop_in;
      endif;
    endfor;
    assert found "snoop queue overflow";
    clear_snoop(snoop_in);
  endif;
endrule;

-- PROPERTIES

invariant "one way per line"
  forall u: Way do
    forall v: Way do
      u = v | ram[u].state = I | ram[v].state = I | ram[u].line != ram[v].line
    endforall
  endforall;

invariant "owned only when the home lists the agent as owner"
  forall i: Index do
    entry[i].phase != OWN | view[entry[i].line] = OWNER
  endforall;

invariant "held ways are pending"
  forall i: Index do
    !(holding(entry[i].phase) | entry[i].held) | pend[entry[i].way]
  endforall;

invariant "one entry holds a way"
  forall i: Index do
    forall j: Index do
      i = j | !(holding(entry[i].phase) | entry[i].held) | !(holding(entry[j].phase) | entry[j].held)
      | entry[i].way != entry[j].way
    endforall
  endforall;

invariant "no pending way without a request"
  exists i: Index do line_live(entry[i].phase) endexists
  | forall v: Way do !pend[v] endforall;

invariant "one entry holds a line"
  forall i: Index do
    forall j: Index do
      i = j | !holding(entry[i].phase) | !holding(entry[j].phase) | entry[i].line != entry[j].line
    endforall
  endforall;

#ifndef NO_LIVENESS
liveness "every write gets its B"
  forall w: Write do committed[w] endforall;
#endif
