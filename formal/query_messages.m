-- Query protocol, message level

const
  TILES: 2;
  SLOTS: 2;
  ENTRIES: 2;
  IDS: 3;
  MAX_PAIRS: 2;

type
  tile_t: scalarset(TILES);
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(ENTRIES);
  id_t: scalarset(IDS);
  count_t: 0..MAX_PAIRS;
  outcome_t: enum { REJECT, MISS, HIT };

  pair_t: record
    id: id_t;
    last: boolean;
  end;

  -- pair after intake, with its query's ID as a ghost, stale once that
  -- query's verdict has been taken
  work_t: record
    tag: entry_t;
    id: id_t;
    stale: boolean;
  end;

  verdict_t: record
    id: id_t;
    hit: boolean;
    pairs: count_t;
    fulls: count_t;
  end;

  -- what the pairs of a query really gave (ghost)
  query_t: record
    live: boolean;
    pairs: count_t;
    fulls: count_t;
    hit: boolean;
    killed: boolean;
  end;

  entry_state_t: record
    used: boolean;
    id: id_t;
    ended: boolean;
    killed: boolean;
    kill_sent: boolean;
    reported: boolean;
    pairs: count_t;
    fulls: count_t;
    queued: 0..MAX_PAIRS;
    issued: 0..MAX_PAIRS;
  end;

  dispatch_kind_t: enum { D_FREE, D_LOADED, D_ISSUED };
  dispatch_slot_t: record
    kind: dispatch_kind_t;
    tag: entry_t;
  end;

  tile_kind_t: enum { T_IDLE, T_LOADED, T_TEST, T_DECIDED };
  tile_slot_t: record
    kind: tile_kind_t;
    tag: entry_t;
    id: id_t;
    stale: boolean;
    hit: boolean;
    full: boolean;
    canceled: boolean;
  end;

var
  -- broad phase and planner
  source_open: boolean;
  source_stopped: boolean;
  source_waiting: boolean;
  source_id: id_t;
  source_sent: count_t;
  queries: array [id_t] of query_t;
  pending: array [0..IDS-1] of id_t;
  pending_count: 0..IDS;

  -- pair port, one pair on the wire
  pair_full: boolean;
  pair: pair_t;

  -- intake
  intake_open: boolean;
  intake_id: id_t;
  intake_entry: entry_t;

  -- pair queue and dispatcher
  queue_full: boolean;
  queue: work_t;
  dispatch: array [tile_t] of array [slot_t] of dispatch_slot_t;

  -- tiles
  tiles: array [tile_t] of array [slot_t] of tile_slot_t;
  engine_order: array [tile_t] of array [0..SLOTS-1] of slot_t;
  engine_count: array [tile_t] of 0..SLOTS;
  cancel_pending: array [tile_t] of array [entry_t] of boolean;

  -- tracker
  entries: array [entry_t] of entry_state_t;
  age: array [0..ENTRIES-1] of entry_t;
  age_count: 0..ENTRIES;
  kill_queue: array [0..ENTRIES-1] of entry_t;
  kill_count: 0..ENTRIES;
  verdict_full: boolean;
  verdict: verdict_t;

function increment(value: count_t): count_t;
begin
  if value = MAX_PAIRS then
    return value;
  end;
  return value + 1;
end;

function entries_in_use(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entries[e].used then
      count := count + 1;
    end;
  end;
  return count;
end;

-- age position of the oldest entry whose verdict is not yet reported
function report_position(): 0..ENTRIES;
var
  position: 0..ENTRIES;
begin
  position := age_count;
  for i: 0..ENTRIES-1 do
    if i < age_count & position = age_count then
      if !entries[age[i]].reported then
        position := i;
      end;
    end;
  end;
  return position;
end;

-- a pair of this query is still queued or in a tile
function in_flight(id: id_t): boolean;
begin
  if queue_full then
    if queue.id = id & !queue.stale then
      return true;
    end;
  end;
  return exists t: tile_t do exists s: slot_t do
    tiles[t][s].kind != T_IDLE & tiles[t][s].id = id & !tiles[t][s].stale
  endexists endexists;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].used := false;
end;

procedure idle_tile_slot(t: tile_t; s: slot_t);
begin
  undefine tiles[t][s];
  tiles[t][s].kind := T_IDLE;
end;

procedure free_dispatch_slot(t: tile_t; s: slot_t);
begin
  undefine dispatch[t][s];
  dispatch[t][s].kind := D_FREE;
end;

procedure send_pair(id: id_t; last: boolean);
begin
  pair.id := id;
  pair.last := last;
  pair_full := true;
  queries[id].pairs := increment(queries[id].pairs);
  source_sent := source_sent + 1;
  source_open := !last;
  if last then
    undefine source_stopped;
  end;
end;

startstate "reset"
begin
  source_open := false;
  undefine source_stopped;
  source_waiting := false;
  undefine source_id;
  source_sent := 0;
  for i: id_t do
    undefine queries[i];
    queries[i].live := false;
  end;
  undefine pending;
  pending_count := 0;

  pair_full := false;
  undefine pair;

  intake_open := false;
  undefine intake_id;
  undefine intake_entry;

  queue_full := false;
  undefine queue;
  for t: tile_t do
    for s: slot_t do
      free_dispatch_slot(t, s);
      idle_tile_slot(t, s);
    end;
    undefine engine_order[t];
    engine_count[t] := 0;
    for e: entry_t do
      cancel_pending[t][e] := false;
    end;
  end;

  for e: entry_t do
    clear_entry(e);
  end;
  undefine age;
  age_count := 0;
  undefine kill_queue;
  kill_count := 0;
  verdict_full := false;
  undefine verdict;
end;

-- Broad phase

-- A new query never reuses the previous query's ID or a live one.
ruleset id: id_t; last: boolean do
  rule "source starts a query"
    !queries[id].live
    & (isundefined(source_id) | source_id != id)
    & !pair_full
    & !source_waiting
  ==>
  begin
    queries[id].live := true;
    queries[id].pairs := 0;
    queries[id].fulls := 0;
    queries[id].hit := false;
    queries[id].killed := false;
    pending[pending_count] := id;
    pending_count := pending_count + 1;
    source_id := id;
    source_sent := 0;
    source_stopped := false;
    send_pair(id, last);
  end;
end;

ruleset last: boolean do
  rule "source continues a query"
    source_open
    & !source_stopped
    & source_sent < MAX_PAIRS
    & !pair_full
  ==>
  begin
    send_pair(source_id, last);
  end;
end;

-- Between batches the broad phase may wait for every verdict before it sends
-- anything else, also after a kill that left its query without a flag.
rule "source waits for its verdicts"
  !source_waiting
  & pending_count > 0
  & (!source_open | source_stopped)
==>
begin
  source_waiting := true;
end;

rule "planner takes a verdict"
  verdict_full
==>
var
  v: verdict_t;
begin
  v := verdict;
  undefine verdict;
  verdict_full := false;

  assert pending_count > 0 "verdict with no query outstanding";
  assert pending[0] = v.id "verdict out of arrival order";
  if queries[v.id].hit then
    assert v.hit "miss verdict for a query with a hitting pair";
    assert v.pairs = 0 & v.fulls = 0 "hit verdict with nonzero counts";
    assert queries[v.id].killed "hit verdict ahead of its kill";
  else
    assert !v.hit "hit verdict for a query with no hitting pair";
    assert !(source_open & source_id = v.id) "miss verdict before the query ended";
    assert !in_flight(v.id) "miss verdict with a pair still in flight";
    assert v.pairs = queries[v.id].pairs "wrong pair count";
    assert v.fulls = queries[v.id].fulls "wrong full-test count";
  end;

  -- Pairs of a killed query can outlive its verdict, and the ID can then be
  -- reused, so mark them as no longer the query's.
  if queue_full then
    if queue.id = v.id then
      queue.stale := true;
    end;
  end;
  for t: tile_t do
    for s: slot_t do
      if tiles[t][s].kind != T_IDLE then
        if tiles[t][s].id = v.id then
          tiles[t][s].stale := true;
        end;
      end;
    end;
  end;

  undefine queries[v.id];
  queries[v.id].live := false;
  for i: 0..IDS-2 do
    if i + 1 < pending_count then
      pending[i] := pending[i+1];
    end;
  end;
  undefine pending[pending_count-1];
  pending_count := pending_count - 1;
  if pending_count = 0 then
    source_waiting := false;
  end;
end;

-- Intake

-- A first pair waits on the wire (pair_ready low) while every entry is taken.
rule "intake takes a pair"
  pair_full
  & !queue_full
  & ((intake_open & pair.id = intake_id) | entries_in_use() < ENTRIES)
==>
var
  e: entry_t;
  found: boolean;
begin
  -- start a query
  if !(intake_open & pair.id = intake_id) then
    for other: entry_t do
      if entries[other].used & !entries[other].reported then
        assert entries[other].id != pair.id "ID reused while its query is live";
      end;
    end;
    if intake_open then
      entries[intake_entry].ended := true;
    end;
    found := false;
    for f: entry_t do
      if !found & !entries[f].used then
        e := f;
        found := true;
      end;
    end;
    entries[e].used := true;
    entries[e].id := pair.id;
    entries[e].ended := false;
    entries[e].killed := false;
    entries[e].kill_sent := false;
    entries[e].reported := false;
    entries[e].pairs := 0;
    entries[e].fulls := 0;
    entries[e].queued := 0;
    entries[e].issued := 0;
    age[age_count] := e;
    age_count := age_count + 1;
    intake_open := true;
    intake_id := pair.id;
    intake_entry := e;
  end;
  e := intake_entry;

  -- queue or drop
  if !entries[e].killed then
    entries[e].pairs := increment(entries[e].pairs);
    entries[e].queued := entries[e].queued + 1;
    queue.tag := e;
    queue.id := pair.id;
    queue.stale := false;
    queue_full := true;
  end;

  if pair.last then
    entries[e].ended := true;
    intake_open := false;
    undefine intake_id;
    undefine intake_entry;
  end;
  undefine pair;
  pair_full := false;
end;

-- Dispatcher

rule "dispatcher drops a pair of a killed query"
  queue_full & entries[queue.tag].killed
==>
begin
  entries[queue.tag].queued := entries[queue.tag].queued - 1;
  undefine queue;
  queue_full := false;
end;

ruleset t: tile_t; s: slot_t do
  -- A load reaches the tile at once: the slot must not be in test.
  rule "dispatcher loads a free slot"
    queue_full
    & !entries[queue.tag].killed
    & dispatch[t][s].kind = D_FREE
  ==>
  begin
    assert tiles[t][s].kind = T_IDLE | tiles[t][s].kind = T_LOADED "slot loaded while in test";
    undefine tiles[t][s];
    tiles[t][s].kind := T_LOADED;
    tiles[t][s].id := queue.id;
    tiles[t][s].stale := queue.stale;
    dispatch[t][s].kind := D_LOADED;
    dispatch[t][s].tag := queue.tag;
    undefine queue;
    queue_full := false;
  end;

  rule "dispatcher issues a loaded slot"
    dispatch[t][s].kind = D_LOADED
    & !entries[dispatch[t][s].tag].killed
  ==>
  var
    e: entry_t;
  begin
    e := dispatch[t][s].tag;
    assert tiles[t][s].kind = T_LOADED "issue of a slot that is not loaded";
    tiles[t][s].kind := T_TEST;
    tiles[t][s].tag := e;
    engine_order[t][engine_count[t]] := s;
    engine_count[t] := engine_count[t] + 1;
    dispatch[t][s].kind := D_ISSUED;
    entries[e].queued := entries[e].queued - 1;
    entries[e].issued := entries[e].issued + 1;
  end;

  -- The tile keeps the stale load, which behaves as an idle slot.
  rule "dispatcher frees a slot loaded for a killed query"
    dispatch[t][s].kind = D_LOADED
    & entries[dispatch[t][s].tag].killed
  ==>
  var
    e: entry_t;
  begin
    e := dispatch[t][s].tag;
    entries[e].queued := entries[e].queued - 1;
    free_dispatch_slot(t, s);
    idle_tile_slot(t, s);
  end;
end;

-- Tiles

-- Choose the outcome as the engine decides, so that pairs in flight carry none.
ruleset t: tile_t; outcome: outcome_t do
  rule "engine decides the oldest slot"
    engine_count[t] > 0
  ==>
  var
    s: slot_t;
    id: id_t;
  begin
    s := engine_order[t][0];
    id := tiles[t][s].id;
    tiles[t][s].kind := T_DECIDED;
    tiles[t][s].hit := outcome = HIT;
    tiles[t][s].full := outcome != REJECT;
    tiles[t][s].canceled := false;
    if !tiles[t][s].stale then
      if outcome != REJECT then
        queries[id].fulls := increment(queries[id].fulls);
      end;
      if outcome = HIT then
        queries[id].hit := true;
      end;
    end;

    for i: 0..SLOTS-2 do
      if i + 1 < engine_count[t] then
        engine_order[t][i] := engine_order[t][i+1];
      end;
    end;
    undefine engine_order[t][engine_count[t]-1];
    engine_count[t] := engine_count[t] - 1;
  end;
end;

ruleset t: tile_t; e: entry_t do
  rule "tile takes a cancel"
    cancel_pending[t][e]
  ==>
  var
    order: array [0..SLOTS-1] of slot_t;
    kept: 0..SLOTS;
  begin
    for s: slot_t do
      if tiles[t][s].kind = T_TEST then
        if tiles[t][s].tag = e then
          tiles[t][s].kind := T_DECIDED;
          tiles[t][s].hit := false;
          tiles[t][s].full := false;
          tiles[t][s].canceled := true;
        end;
      end;
    end;

    -- keep undecided slots in issue order
    kept := 0;
    for i: 0..SLOTS-1 do
      if i < engine_count[t] then
        if tiles[t][engine_order[t][i]].kind = T_TEST then
          order[kept] := engine_order[t][i];
          kept := kept + 1;
        end;
      end;
    end;
    undefine engine_order[t];
    for i: 0..SLOTS-1 do
      if i < kept then
        engine_order[t][i] := order[i];
      end;
    end;
    engine_count[t] := kept;

    cancel_pending[t][e] := false;
  end;
end;

-- Tracker

-- A decided hit takes the result port ahead of misses and canceled results.
ruleset t: tile_t; s: slot_t do
  rule "tracker takes a result"
    tiles[t][s].kind = T_DECIDED
    & (tiles[t][s].hit
       | !exists other: slot_t do
            tiles[t][other].kind = T_DECIDED & tiles[t][other].hit
          endexists)
  ==>
  var
    r: tile_slot_t;
    e: entry_t;
  begin
    r := tiles[t][s];
    e := r.tag;
    idle_tile_slot(t, s);
    assert entries[e].used "result for a free tracker entry";
    assert entries[e].id = r.id "result mapped to the wrong query";
    assert entries[e].issued > 0 "result for an entry with no slot in test";
    assert dispatch[t][s].kind = D_ISSUED & dispatch[t][s].tag = e "result from a slot not issued";

    free_dispatch_slot(t, s);
    entries[e].issued := entries[e].issued - 1;

    if r.canceled then
      assert entries[e].killed "canceled result for a live query";
    elsif r.hit then
      if !entries[e].killed then
        entries[e].killed := true;
        kill_queue[kill_count] := e;
        kill_count := kill_count + 1;
      end;
    elsif !entries[e].killed & r.full then
      entries[e].fulls := increment(entries[e].fulls);
    end;
  end;
end;

-- Send the kill and the cancel together, and keep the entry until both have left.
rule "tracker sends a kill and a cancel"
  kill_count > 0
==>
var
  e: entry_t;
  id: id_t;
begin
  e := kill_queue[0];
  for i: 0..ENTRIES-2 do
    if i + 1 < kill_count then
      kill_queue[i] := kill_queue[i+1];
    end;
  end;
  undefine kill_queue[kill_count-1];
  kill_count := kill_count - 1;

  -- check the kill at the port
  id := entries[e].id;
  assert queries[id].live "kill for a query without a verdict outstanding";
  assert queries[id].hit "kill for a query none of whose pairs hit";
  assert !queries[id].killed "second kill for one query";
  queries[id].killed := true;

  -- The broad phase takes a kill every cycle and then stops sending pairs of
  -- that query, so that only the next query's first pair ends it.
  if source_open & source_id = id then
    source_stopped := true;
  end;

  for t: tile_t do
    cancel_pending[t][e] := true;
  end;
  entries[e].kill_sent := true;
end;

-- A hit verdict goes once its kill has left, whether or not its query has
-- ended or its canceled results have returned. A miss waits for all of it.
rule "tracker reports the oldest verdict"
  report_position() < age_count
  & !verdict_full
  & (entries[age[report_position()]].killed
     -> entries[age[report_position()]].kill_sent)
  & (!entries[age[report_position()]].killed
     -> (entries[age[report_position()]].ended
         & entries[age[report_position()]].queued = 0
         & entries[age[report_position()]].issued = 0))
==>
var
  e: entry_t;
begin
  e := age[report_position()];
  verdict.id := entries[e].id;
  verdict.hit := entries[e].killed;
  if entries[e].killed then
    verdict.pairs := 0;
    verdict.fulls := 0;
  else
    verdict.pairs := entries[e].pairs;
    verdict.fulls := entries[e].fulls;
  end;
  verdict_full := true;
  entries[e].reported := true;
end;

-- The tag stays taken until no result or cancel can still name it.
rule "tracker frees the oldest entry"
  age_count > 0
  & entries[age[0]].reported
  & entries[age[0]].ended
  & entries[age[0]].queued = 0
  & entries[age[0]].issued = 0
  & !exists t: tile_t do cancel_pending[t][age[0]] endexists
==>
var
  e: entry_t;
begin
  e := age[0];
  clear_entry(e);
  for i: 0..ENTRIES-2 do
    if i + 1 < age_count then
      age[i] := age[i+1];
    end;
  end;
  undefine age[age_count-1];
  age_count := age_count - 1;
end;

-- Properties

invariant "entries in use match the age list"
  age_count = entries_in_use();

invariant "a dispatcher slot in use belongs to a live entry"
  forall t: tile_t do forall s: slot_t do
    dispatch[t][s].kind != D_FREE -> entries[dispatch[t][s].tag].used
  endforall endforall;

invariant "a killed entry had a hitting pair"
  forall e: entry_t do
    (entries[e].used & entries[e].killed & !entries[e].reported) -> queries[entries[e].id].hit
  endforall;

liveness "every query gets its verdict and every entry is freed"
  pending_count = 0 & age_count = 0;
