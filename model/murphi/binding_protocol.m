-- Binding messages between the issue point, the pipes, the port allocator and the reverse map.

const
  WAYS: 2;
  KEYS: 2;                 -- both on one tunnel source, so on one public address
  LOOKUPS: 2;              -- upstream headers in flight
  DEPTH: 1;                -- responses outstanding per pipe
  SLOTS: 4;                -- moves in the move sequencer at once
  ENTRIES: 8;              -- keys kept at the issue point for second lookups and moves
  REPORTS: 2;              -- age-out reports per pipe in the top

type
  pipe_t: 0..1;            -- 0 stands for pipe 0 or 1, 1 for pipe 2 or 3 (the full-mode home)
  way_t: 0..WAYS-1;
  key_t: 1..KEYS;          -- key 1 is TCP, key 2 is UDP
  slot_t: scalarset(2);    -- ports of the public address
  tag_t: 0..LOOKUPS-1;
  depth_t: 0..DEPTH;
  count_t: 0..WAYS;
  ring_t: 0..SLOTS-1;
  entries_t: 0..ENTRIES;
  report_index_t: 0..REPORTS-1;

  mode_t: enum { FULL, DRAIN, HALF, FILL };
  owner_t: enum { UPSTREAM, MOVER, DOWNSTREAM, SWEEP };
  kind_t: enum { RESULT, READ_DATA, ACK, AGE_OUT };

  entry_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
    displaced: boolean;
  end;

  response_t: record
    kind: kind_t;
    owner: owner_t;
    tag: tag_t;            -- UPSTREAM
    hit: boolean;
    inserted: boolean;
    way: way_t;
    entry: entry_t;
  end;

  lookup_phase_t: enum { FREE, PROBE, RETRY_WAIT, LOOKUP, DONE };
  lookup_t: record
    phase: lookup_phase_t;
    key: key_t;
    held: boolean;         -- a port was taken from the pool at issue
    slot: slot_t;          -- the held port
    insert: boolean;       -- the reverse map still has to point at the new entry
    pipe: pipe_t;
    way: way_t;
  end;

  -- A move slot of the sequencer. Slots are kept in start order, the oldest first. A slot that
  -- is done stays in the ring until every older one is done. A slot whose MOVE_OUT is sent waits
  -- for its answer, and holds its port, but no longer its issue-point entry.
  move_phase_t: enum { EMPTY, FINISHED, SEND_IN, WAIT_IN, MAP, WAIT_READS, WAIT_OUT };
  move_t: record
    phase: move_phase_t;
    key: key_t;
    slot: slot_t;
    old_pipe: pipe_t;
    old_way: way_t;
    new_way: way_t;
    reads: boolean;        -- a downstream op read the map before the move wrote it
  end;

  down_phase_t: enum { D_IDLE, D_MAPPED, D_READ };
  -- The header is TCP, the protocol of key 1.
  down_t: record
    phase: down_phase_t;
    slot: slot_t;
    valid: boolean;        -- the map entry read
    pipe: pipe_t;
    way: way_t;
    live: boolean;         -- the entry held the flow at the map read and has not expired since
  end;

  pointer_t: record
    valid: boolean;
    pipe: pipe_t;
    way: way_t;
  end;

  report_t: record
    valid: boolean;
    slot: slot_t;
    way: way_t;
    dead: boolean;         -- another report has freed the port since this one was taken
  end;

var
  mode: mode_t;
  table: array[pipe_t] of array[way_t] of entry_t;
  responses: array[pipe_t] of array[0..DEPTH-1] of response_t;
  pending: array[pipe_t] of depth_t;          -- responses outstanding (issued, not taken)
  lookups: array[tag_t] of lookup_t;           -- in header order, the oldest first
  -- Probe hits whose move waits at the issue point for a slot, counted by binding
  waiting: array[key_t] of array[slot_t] of array[pipe_t] of array[way_t] of entries_t;
  ring: array[ring_t] of move_t;
  down: down_t;
  reverse: array[slot_t] of pointer_t;
  bitmap: array[slot_t] of boolean;            -- port in use
  pool: array[slot_t] of boolean;
  freeing: array[slot_t] of boolean;           -- in a free FIFO, bitmap bit still set
  reports: array[pipe_t] of array[report_index_t] of report_t;   -- age FIFO, the head first
  window: array[pipe_t] of boolean;            -- a report has just entered an empty age FIFO
  valid_count: array[pipe_t] of count_t;
  displaced_count: array[pipe_t] of count_t;

-- MODES

function in_service(p: pipe_t): boolean;
begin
  return p = 0 | mode != HALF;
end;

-- Pipe of the first lookup of a key (in DRAIN and FILL, the probe of its old home)
function first_pipe(): pipe_t;
begin
  switch mode
  case FULL:  return 1;
  case HALF:  return 0;
  case DRAIN: return 1;
  case FILL:  return 0;
  end;
end;

function two_step(): boolean;
begin
  return mode = DRAIN | mode = FILL;
end;

-- PORT OWNERSHIP

function bound(s: slot_t): boolean;
begin
  return exists p: pipe_t do exists w: way_t do
    table[p][w].valid & table[p][w].slot = s
  end end;
end;

-- During a move the old and the new entry of one key hold the same port.
function one_flow(s: slot_t): boolean;
begin
  return forall p: pipe_t do forall w: way_t do forall q: pipe_t do forall v: way_t do
    (table[p][w].valid & table[q][v].valid & table[p][w].slot = s & table[q][v].slot = s)
      -> table[p][w].key = table[q][v].key
  end end end end;
end;

function held(s: slot_t): boolean;
begin
  return exists t: tag_t do
    lookups[t].phase != FREE & lookups[t].phase != DONE & lookups[t].held & lookups[t].slot = s
  end;
end;

function some_free_port(): boolean;
begin
  return exists s: slot_t do !bitmap[s] end;
end;

function pool_empty(): boolean;
begin
  return forall s: slot_t do !pool[s] end;
end;

-- Compare of valid, address, port and protocol (finding R13) for a TCP header to the port
function matches(e: entry_t): boolean;
begin
  if !e.valid then
    return false;
  end;
  return e.slot = down.slot & e.key = 1;
end;

-- MOVE STATE

-- The move still holds its issue-point entry.
function active(i: ring_t): boolean;
begin
  return ring[i].phase != EMPTY & ring[i].phase != FINISHED & ring[i].phase != WAIT_OUT;
end;

function waiting_count(): entries_t;
var n: 0..ENTRIES;
begin
  n := 0;
  for k: key_t do for s: slot_t do for p: pipe_t do for w: way_t do
    n := n + waiting[k][s][p][w];
  end end end end;
  return n;
end;

function waiting_on(s: slot_t): boolean;
begin
  return exists k: key_t do exists p: pipe_t do exists w: way_t do
    waiting[k][s][p][w] > 0
  end end end;
end;

-- Issue-point entries in use: probes and second lookups not yet issued, and moves until their
-- MOVE_OUT is sent or they are given up
function entries_used(): entries_t;
var n: 0..ENTRIES;
begin
  n := waiting_count();
  for t: tag_t do
    if lookups[t].phase = PROBE | lookups[t].phase = RETRY_WAIT then
      n := n + 1;
    end;
  end;
  for i: ring_t do
    if active(i) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ring_room(): boolean;
begin
  return ring[SLOTS - 1].phase = EMPTY;
end;

function any_move(): boolean;
begin
  return waiting_count() > 0 | ring[0].phase != EMPTY;
end;

-- Age-outs of a moving port wait from the probe hit until its MOVE_OUT has been answered.
function move_block(s: slot_t): boolean;
begin
  return waiting_on(s)
         | (exists i: ring_t do (active(i) | ring[i].phase = WAIT_OUT) & ring[i].slot = s end);
end;

-- An age-out report of the port waits in the top, dead or not.
function report_waits(s: slot_t): boolean;
begin
  return exists p: pipe_t do exists i: report_index_t do
    reports[p][i].valid & reports[p][i].slot = s
  end end;
end;

-- Once a report has freed a port, the other reports of that port still waiting are dead.
procedure kill_reports(s: slot_t);
begin
  for q: pipe_t do
    for i: report_index_t do
      if reports[q][i].valid then
        if reports[q][i].slot = s then
          reports[q][i].dead := true;
        end;
      end;
    end;
  end;
end;

-- A MOVE_IN that inserts kills the waiting reports of its port from the same pipe. Such a report
-- is of an entry that is gone, and the binding may now be back in that way.
procedure kill_pipe_reports(p: pipe_t; s: slot_t);
begin
  for i: report_index_t do
    if reports[p][i].valid then
      if reports[p][i].slot = s then
        reports[p][i].dead := true;
      end;
    end;
  end;
end;

-- Map writes go in start order, so a slot writes only when no older slot may still write.
function map_turn(i: ring_t): boolean;
begin
  return ring[i].phase = MAP
         & forall j: ring_t do
             j < i -> !(ring[j].phase = SEND_IN | ring[j].phase = WAIT_IN | ring[j].phase = MAP)
           end;
end;

function map_wanted(): boolean;
begin
  return exists i: ring_t do map_turn(i) end;
end;

function insert_wanted(): boolean;
begin
  return exists t: tag_t do lookups[t].phase = DONE & lookups[t].insert end;
end;

-- PIPE
-- The pipe carries out each request whole in the order of acceptance; its responses come back
-- in that order.

procedure respond(p: pipe_t; r: response_t);
begin
  assert pending[p] < DEPTH "response queue of a pipe overflows";
  responses[p][pending[p]] := r;
  pending[p] := pending[p] + 1;
  window[p] := false;
end;

function has_room(p: pipe_t): boolean;
begin
  return pending[p] < DEPTH;
end;

procedure pipe_lookup(p: pipe_t; owner: owner_t; tag: tag_t; k: key_t; insert: boolean;
                      s: slot_t; displaced: boolean);
var r: response_t; done: boolean;
begin
  assert in_service(p) "request to a pipe out of service";
  undefine r;
  r.kind := RESULT;
  r.owner := owner;
  if owner = UPSTREAM then r.tag := tag; end;
  r.hit := false;
  r.inserted := false;
  done := false;
  for w: way_t do
    if !done & table[p][w].valid then
      if table[p][w].key = k then
        done := true;
        r.hit := true;
        r.way := w;
        r.entry := table[p][w];
      end;
    end;
  end;
  if !done & insert then
    for w: way_t do
      if !done & !table[p][w].valid then
        done := true;
        table[p][w].valid := true;
        table[p][w].key := k;
        table[p][w].slot := s;
        table[p][w].displaced := displaced;
        r.inserted := true;
        r.way := w;
        r.entry := table[p][w];
      end;
    end;
  end;
  respond(p, r);
end;

procedure pipe_read(p: pipe_t; w: way_t);
var r: response_t;
begin
  assert in_service(p) "request to a pipe out of service";
  undefine r;
  r.kind := READ_DATA;
  r.owner := DOWNSTREAM;
  r.hit := false;
  r.inserted := false;
  r.way := w;
  r.entry := table[p][w];
  respond(p, r);

  -- The header is translated with what the READ finds, so the checks are made here.
  if matches(table[p][w]) then
    assert table[p][w].key = 1 & one_flow(down.slot) & bitmap[down.slot]
      "downstream header translated with another flow's binding";
  end;
  assert down.live -> matches(table[p][w]) "live flow not translated (MOVE_OUT before its READ)";
end;

procedure pipe_move_out(p: pipe_t; w: way_t; k: key_t);
var r: response_t;
begin
  assert in_service(p) "request to a pipe out of service";
  undefine r;
  r.kind := ACK;
  r.owner := MOVER;
  r.hit := false;
  r.inserted := false;
  if table[p][w].valid then
    if table[p][w].key = k then
      assert !(reverse[table[p][w].slot].valid & reverse[table[p][w].slot].pipe = p
               & reverse[table[p][w].slot].way = w)
        "MOVE_OUT removes the entry that the reverse map points at";
      r.hit := true;
      r.way := w;
      r.entry := table[p][w];
      undefine table[p][w];
      table[p][w].valid := false;
    end;
  end;
  respond(p, r);
end;

-- COUNTS

procedure count_up(p: pipe_t; e: entry_t);
begin
  assert valid_count[p] < WAYS "valid count above the ways";
  valid_count[p] := valid_count[p] + 1;
  if e.displaced then
    displaced_count[p] := displaced_count[p] + 1;
  end;
end;

procedure count_down(p: pipe_t; e: entry_t);
begin
  assert valid_count[p] > 0 "valid count below zero";
  valid_count[p] := valid_count[p] - 1;
  if e.displaced then
    assert displaced_count[p] > 0 "displaced count below zero";
    displaced_count[p] := displaced_count[p] - 1;
  end;
end;

-- QUIESCENCE

function quiet(): boolean;
begin
  return (forall t: tag_t do lookups[t].phase = FREE end)
         & !any_move() & down.phase = D_IDLE
         & (forall p: pipe_t do pending[p] = 0 & !reports[p][0].valid end)
         & (forall s: slot_t do !freeing[s] end);
end;

startstate
begin
  mode := HALF;
  undefine table;
  undefine responses;
  undefine lookups;
  undefine ring;
  undefine down;
  undefine reverse;
  undefine reports;
  for p: pipe_t do
    for w: way_t do
      table[p][w].valid := false;
    end;
    pending[p] := 0;
    for i: report_index_t do
      reports[p][i].valid := false;
    end;
    window[p] := false;
    valid_count[p] := 0;
    displaced_count[p] := 0;
  end;
  for t: tag_t do
    lookups[t].phase := FREE;
  end;
  for k: key_t do for s: slot_t do for p: pipe_t do for w: way_t do
    waiting[k][s][p][w] := 0;
  end end end end;
  for i: ring_t do
    ring[i].phase := EMPTY;
  end;
  down.phase := D_IDLE;
  for s: slot_t do
    reverse[s].valid := false;
    bitmap[s] := false;
    pool[s] := false;
    freeing[s] := false;
  end;
end;

-- UPSTREAM

-- A header is accepted with the pool's port, or waits for a refill while the bitmap has a free
-- port, or goes without a port and may not insert. A probe also needs a free issue-point entry.
function header_taken(): boolean;
begin
  return lookups[LOOKUPS - 1].phase = FREE & (pool_empty() -> !some_free_port())
         & has_room(first_pipe()) & (two_step() -> entries_used() < ENTRIES);
end;

ruleset k: key_t do
  rule "upstream lookup issued"
    header_taken()
  ==>
  var t: tag_t; s: slot_t; found: boolean;
  begin
    t := 0;
    while lookups[t].phase != FREE do
      t := t + 1;
    end;
    undefine lookups[t];
    lookups[t].key := k;
    lookups[t].held := false;
    lookups[t].insert := false;
    found := false;
    for u: slot_t do
      if pool[u] & !found then
        found := true;
        s := u;
      end;
    end;
    if found then
      pool[s] := false;
      lookups[t].held := true;
      lookups[t].slot := s;
    end;
    if two_step() then
      lookups[t].phase := PROBE;
      pipe_lookup(first_pipe(), UPSTREAM, t, k, false, s, false);
    else
      lookups[t].phase := LOOKUP;
      pipe_lookup(first_pipe(), UPSTREAM, t, k, found, s, mode = HALF);
    end;
  end;
end;

ruleset t: tag_t do
  rule "upstream retry in the new home"
    lookups[t].phase = RETRY_WAIT & has_room(1 - first_pipe())
  ==>
  begin
    lookups[t].phase := LOOKUP;
    pipe_lookup(1 - first_pipe(), UPSTREAM, t, lookups[t].key, lookups[t].held, lookups[t].slot,
                mode = DRAIN);
  end;

  -- Map ops: moves first, then new bindings, then age-outs, one at a time
  rule "new binding written into the reverse map"
    lookups[t].phase = DONE & lookups[t].insert & !map_wanted()
  ==>
  begin
    reverse[lookups[t].slot].valid := true;
    reverse[lookups[t].slot].pipe := lookups[t].pipe;
    reverse[lookups[t].slot].way := lookups[t].way;
    lookups[t].insert := false;
  end;
end;

-- Tags of the later header follow it to the head of the buffer.
rule "upstream result retired"
  lookups[0].phase = DONE & !lookups[0].insert
==>
begin
  for t: tag_t do
    if t < LOOKUPS - 1 then
      lookups[t] := lookups[t + 1];
    end;
  end;
  undefine lookups[LOOKUPS - 1];
  lookups[LOOKUPS - 1].phase := FREE;
  for p: pipe_t do
    for i: 0..DEPTH-1 do
      if i < pending[p] then
        if responses[p][i].owner = UPSTREAM then
          responses[p][i].tag := responses[p][i].tag - 1;
        end;
      end;
    end;
  end;
end;

procedure give_back(t: tag_t);
begin
  if lookups[t].held then
    assert bitmap[lookups[t].slot] "given-back port is free in the bitmap";
    pool[lookups[t].slot] := true;
  end;
end;

-- MOVE SLOTS

procedure start_move(k: key_t; s: slot_t; p: pipe_t; w: way_t);
var i: ring_t;
begin
  assert ring_room() "move started with every slot taken";
  i := 0;
  while ring[i].phase != EMPTY do
    i := i + 1;
  end;
  undefine ring[i];
  ring[i].phase := SEND_IN;
  ring[i].key := k;
  ring[i].slot := s;
  ring[i].old_pipe := p;
  ring[i].old_way := w;
  ring[i].reads := false;
end;

-- Slots leave the ring from the head once they are done.
procedure finish_move(i: ring_t);
begin
  undefine ring[i];
  ring[i].phase := FINISHED;
  while ring[0].phase = FINISHED do
    for j: ring_t do
      if j < SLOTS - 1 then
        ring[j] := ring[j + 1];
      end;
    end;
    undefine ring[SLOTS - 1];
    ring[SLOTS - 1].phase := EMPTY;
  end;
end;

procedure upstream_result(p: pipe_t; r: response_t);
var t: tag_t;
begin
  t := r.tag;
  assert r.kind = RESULT "upstream lookup answered with another kind";
  assert lookups[t].phase = PROBE | lookups[t].phase = LOOKUP "result for a lookup that waits for none";
  if lookups[t].phase = PROBE then
    if r.hit then
      lookups[t].phase := DONE;
      give_back(t);
      -- Every probe hit moves its binding, unless an age-out report of its port waits.
      if !report_waits(r.entry.slot) then
        if ring_room() & waiting_count() = 0 then
          start_move(r.entry.key, r.entry.slot, p, r.way);
        else
          waiting[r.entry.key][r.entry.slot][p][r.way] := waiting[r.entry.key][r.entry.slot][p][r.way] + 1;
        end;
      end;
    else
      lookups[t].phase := RETRY_WAIT;
    end;
  else
    lookups[t].phase := DONE;
    if r.hit then
      give_back(t);
    elsif r.inserted then
      lookups[t].insert := true;
      lookups[t].pipe := p;
      lookups[t].way := r.way;
      count_up(p, r.entry);
    else
      give_back(t);
    end;
  end;
end;

-- A waiting move starts whenever a slot is free; which one is left open.
ruleset k: key_t; s: slot_t; p: pipe_t; w: way_t do
  rule "move: slot taken"
    waiting[k][s][p][w] > 0 & ring_room()
  ==>
  begin
    waiting[k][s][p][w] := waiting[k][s][p][w] - 1;
    start_move(k, s, p, w);
  end;
end;

-- MOVE_INs go out in start order.
ruleset i: ring_t do
  rule "move: MOVE_IN issued"
    ring[i].phase = SEND_IN & has_room(1 - ring[i].old_pipe)
    & (forall j: ring_t do j < i -> ring[j].phase != SEND_IN end)
  ==>
  begin
    ring[i].phase := WAIT_IN;
    pipe_lookup(1 - ring[i].old_pipe, MOVER, 0, ring[i].key, true, ring[i].slot,
                1 - ring[i].old_pipe = 0);
  end;
end;

-- A new home answers its MOVE_INs in order, so a result belongs to the oldest move waiting on it.
procedure move_result(p: pipe_t; r: response_t);
var i: ring_t; found: boolean;
begin
  assert r.kind = RESULT "MOVE_IN answered with another kind";
  found := false;
  for j: ring_t do
    if !found & ring[j].phase = WAIT_IN then
      if 1 - ring[j].old_pipe = p then
        found := true;
        i := j;
      end;
    end;
  end;
  assert found "MOVE_IN result while no move waits for it";
  if r.inserted | (r.hit & r.entry.slot = ring[i].slot) then
    ring[i].phase := MAP;
    ring[i].new_way := r.way;
    if r.inserted then
      count_up(p, r.entry);
      kill_pipe_reports(p, ring[i].slot);
    end;
  else
    finish_move(i);
  end;
end;

ruleset i: ring_t do
  rule "move: reverse map points at the new entry"
    map_turn(i)
  ==>
  begin
    reverse[ring[i].slot].valid := true;
    reverse[ring[i].slot].pipe := 1 - ring[i].old_pipe;
    reverse[ring[i].slot].way := ring[i].new_way;
    -- Only a downstream header of the moving port can hold the old pointer.
    ring[i].reads := false;
    if down.phase != D_IDLE then
      ring[i].reads := down.slot = ring[i].slot;
    end;
    ring[i].phase := WAIT_READS;
  end;
end;

-- The oldest move that is ready sends its MOVE_OUT, and keeps its slot until the answer. Several
-- may be unanswered, one per pipe here, since each pipe has one response outstanding.
function out_ready(i: ring_t): boolean;
begin
  return ring[i].phase = WAIT_READS & !ring[i].reads;
end;

ruleset i: ring_t do
  rule "move: MOVE_OUT issued"
    out_ready(i) & in_service(ring[i].old_pipe) & has_room(ring[i].old_pipe)
    & (forall j: ring_t do j < i -> !(out_ready(j) & in_service(ring[j].old_pipe)) end)
  ==>
  begin
    pipe_move_out(ring[i].old_pipe, ring[i].old_way, ring[i].key);
    ring[i].phase := WAIT_OUT;
  end;

  rule "move: MOVE_OUT dropped, old home out of service"
    out_ready(i) & !in_service(ring[i].old_pipe)
  ==>
  begin
    finish_move(i);
  end;
end;

-- DOWNSTREAM

procedure reads_done();
begin
  for i: ring_t do
    if ring[i].phase = WAIT_READS then
      ring[i].reads := false;
    end;
  end;
end;

ruleset s: slot_t do
  rule "downstream map read"
    down.phase = D_IDLE
  ==>
  begin
    down.phase := D_MAPPED;
    down.slot := s;
    down.valid := reverse[s].valid;
    down.live := false;
    if reverse[s].valid then
      down.pipe := reverse[s].pipe;
      down.way := reverse[s].way;
      down.live := in_service(down.pipe) & matches(table[down.pipe][down.way]);
    end;
  end;
end;

rule "downstream READ issued or no binding"
  down.phase = D_MAPPED & (down.valid -> has_room(down.pipe))
==>
begin
  if down.valid & in_service(down.pipe) then
    down.phase := D_READ;
    pipe_read(down.pipe, down.way);
  else
    undefine down;
    down.phase := D_IDLE;
    reads_done();
  end;
end;

procedure down_answer(p: pipe_t; r: response_t);
begin
  assert r.kind = READ_DATA & down.phase = D_READ & down.pipe = p "READ data that no op waits for";
  undefine down;
  down.phase := D_IDLE;
  reads_done();
end;

-- AGE-OUT
-- Any valid entry may expire between two requests, since age_limit and the tick are free. The
-- queue holds the sweep with fillers while the age FIFO holds a report. The visit that the sweep
-- may make in the cycle in which a report reaches an empty FIFO is the second report.

ruleset p: pipe_t; w: way_t do
  rule "sweep expires an entry"
    in_service(p) & table[p][w].valid & has_room(p)
    & (forall i: 0..DEPTH-1 do i < pending[p] -> responses[p][i].kind != AGE_OUT end)
    & (reports[p][0].valid -> window[p])
  ==>
  var r: response_t;
  begin
    undefine r;
    r.kind := AGE_OUT;
    r.owner := SWEEP;
    r.hit := false;
    r.inserted := false;
    r.way := w;
    r.entry := table[p][w];
    undefine table[p][w];
    table[p][w].valid := false;
    respond(p, r);
    if down.phase != D_IDLE then
      if down.valid then
        if down.pipe = p & down.way = w then
          down.live := false;
        end;
      end;
    end;
  end;
end;

procedure take_report(p: pipe_t; r: response_t);
var i: report_index_t;
begin
  assert !reports[p][REPORTS - 1].valid "third age-out report of a pipe";
  count_down(p, r.entry);
  window[p] := !reports[p][0].valid;
  i := 0;
  while reports[p][i].valid do
    i := i + 1;
  end;
  reports[p][i].valid := true;
  reports[p][i].slot := r.entry.slot;
  reports[p][i].way := r.way;
  reports[p][i].dead := false;

  -- A move that has not started is given up when a report of its port waits.
  for k: key_t do for q: pipe_t do for v: way_t do
    waiting[k][r.entry.slot][q][v] := 0;
  end end end;
end;

-- The head report of each pipe is looked at. A report of a moving port waits, unless it is dead.
ruleset p: pipe_t do
  rule "age-out report checked against the reverse map"
    reports[p][0].valid & (reports[p][0].dead | !move_block(reports[p][0].slot))
    & !map_wanted() & !insert_wanted()
  ==>
  var r: report_t;
  begin
    r := reports[p][0];
    for i: report_index_t do
      if i < REPORTS - 1 then
        reports[p][i] := reports[p][i + 1];
      end;
    end;
    undefine reports[p][REPORTS - 1];
    reports[p][REPORTS - 1].valid := false;

    if !r.dead & reverse[r.slot].valid then
      if reverse[r.slot].pipe = p & reverse[r.slot].way = r.way then
        assert !bound(r.slot) "age-out report frees a port that a binding holds";
        assert bitmap[r.slot] & !freeing[r.slot] "age-out report frees a port twice";
        reverse[r.slot].valid := false;
        undefine reverse[r.slot].pipe;
        undefine reverse[r.slot].way;
        freeing[r.slot] := true;
        -- The other reports of the port still waiting can only be stale.
        kill_reports(r.slot);
      end;
    end;
  end;
end;

-- RESPONSES
-- A response has no ready, so the top must take it whatever its state.

ruleset p: pipe_t do
  rule "pipe response taken"
    pending[p] > 0
  ==>
  var r: response_t; found: boolean; j: ring_t;
  begin
    r := responses[p][0];
    for i: 0..DEPTH-1 do
      if i < DEPTH - 1 then
        responses[p][i] := responses[p][i + 1];
      end;
    end;
    undefine responses[p][DEPTH - 1];
    pending[p] := pending[p] - 1;
    switch r.owner
    case UPSTREAM:
      upstream_result(p, r);
    case MOVER:
      if r.kind = ACK then
        found := false;
        j := 0;
        for i: ring_t do
          if !found & ring[i].phase = WAIT_OUT & ring[i].old_pipe = p then
            found := true;
            j := i;
          end;
        end;
        assert found "MOVE_OUT answer while no move waits for it";
        if r.hit then
          count_down(p, r.entry);
        end;
        finish_move(j);
      else
        move_result(p, r);
      end;
    case DOWNSTREAM:
      down_answer(p, r);
    case SWEEP:
      if in_service(p) then
        take_report(p, r);
      end;
    end;
  end;
end;

-- PORT ALLOCATOR

ruleset s: slot_t do
  rule "pool refilled from the bitmap"
    !bitmap[s]
  ==>
  begin
    bitmap[s] := true;
    pool[s] := true;
  end;

  rule "port freed in the bitmap"
    freeing[s]
  ==>
  begin
    freeing[s] := false;
    bitmap[s] := false;
  end;
end;

-- CAPACITY MODE
-- A configuration word waits until every earlier upstream header has left, and a mode step is
-- refused while a move is in progress.

function mode_step_taken(): boolean;
begin
  return (forall t: tag_t do lookups[t].phase = FREE end)
         & !any_move()
         & (mode = DRAIN -> valid_count[1] = 0)
         & (mode = FILL -> displaced_count[0] = 0);
end;

rule "mode step"
  mode_step_taken()
==>
begin
  switch mode
  case FULL:  mode := DRAIN;
  case DRAIN: mode := HALF;
  case HALF:  mode := FILL;
  case FILL:  mode := FULL;
  end;
  if mode = HALF then
    assert forall w: way_t do !table[1][w].valid end "bindings left in a pipe that goes out of service";
  end;
  if mode = FULL then
    assert forall w: way_t do !(table[0][w].valid & table[0][w].displaced) end
      "displaced bindings left after FILL";
  end;
end;

-- PROPERTIES

invariant "no two flows share a port"
  forall s: slot_t do one_flow(s) end;

invariant "a port free in the bitmap is held by nothing"
  forall s: slot_t do
    !bitmap[s] -> (!pool[s] & !bound(s) & !held(s) & !freeing[s] & !reverse[s].valid
                   & !move_block(s))
  end;

invariant "a pooled port is held by nothing else"
  forall s: slot_t do
    pool[s] -> (!bound(s) & !held(s) & !freeing[s])
  end;

invariant "a moving port is neither pooled nor being freed"
  forall s: slot_t do
    move_block(s) -> (bitmap[s] & !pool[s] & !freeing[s])
  end;

function moving_key(s: slot_t; k: key_t): boolean;
begin
  return (exists i: ring_t do active(i) & ring[i].slot = s & ring[i].key = k end)
         | (exists p: pipe_t do exists w: way_t do waiting[k][s][p][w] > 0 end end);
end;

invariant "moves of one port are of one flow"
  forall s: slot_t do !(moving_key(s, 1) & moving_key(s, 2)) end;

invariant "no port leaks"
  quiet() ->
    forall s: slot_t do
      (bitmap[s] -> (pool[s] | bound(s)))
      & (bound(s) -> (reverse[s].valid & table[reverse[s].pipe][reverse[s].way].valid
                      & table[reverse[s].pipe][reverse[s].way].slot = s))
    end;

function entries_valid(p: pipe_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: way_t do
    if table[p][w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "counts equal the tables"
  quiet() -> forall p: pipe_t do valid_count[p] = entries_valid(p) end;

liveness "every message is consumed"
  quiet();

liveness "an upstream header is accepted again"
  header_taken();

liveness "the next mode step is taken"
  mode_step_taken();
