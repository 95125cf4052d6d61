-- Query tracker pipeline, cycle by cycle

const
  TILES: 2;
  SLOTS: 2;
  ENTRIES: 2;
  IDS: 3;
  MAX_PAIRS: 2;
  QUEUE_DEPTH: 1;
  KILL_BOUND: 5;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  id_t: 0..IDS-1;
  count_t: 0..MAX_PAIRS;
  timer_t: 0..KILL_BOUND+1;

  -- engine outcome of one cycle on one tile
  decision_t: enum { IDLE, MISS, HIT };
  -- pair offered at the pair port in one cycle
  offer_t: enum { NO_PAIR, NEXT_PAIR, NEXT_LAST, FIRST_PAIR, FIRST_LAST };

  issue_t: record
    valid: boolean;
    slot: slot_t;
    tag: entry_t;
    id: id_t;
  end;

  cancel_t: record
    valid: boolean;
    tag: entry_t;
  end;

  result_t: record
    valid: boolean;
    slot: slot_t;
    tag: entry_t;
    hit: boolean;
    full: boolean;
    canceled: boolean;
    id: id_t;
  end;

  slot_kind_t: enum { S_IDLE, S_TEST, S_DECIDED };
  slot_state_t: record
    kind: slot_kind_t;
    tag: entry_t;
    id: id_t;
    hit: boolean;
    full: boolean;
    canceled: boolean;
  end;

  entry_state_t: record
    used: boolean;
    id: id_t;
    ended: boolean;
    killed: boolean;
    kill_sent: boolean;
    reported: boolean;
    fulls: count_t;
    queued: 0..QUEUE_DEPTH;
    issued: 0..MAX_PAIRS;
    -- cycles since the first hit showed at a tile's result port (ghost)
    timer: timer_t;
  end;

  kill_out_t: record
    valid: boolean;
    entry: entry_t;
  end;

  verdict_t: record
    valid: boolean;
    id: id_t;
    hit: boolean;
    fulls: count_t;
  end;

  query_t: record
    live: boolean;
    fulls: count_t;
    hit: boolean;
    killed: boolean;
  end;

var
  -- broad phase and planner (ghost)
  queries: array [id_t] of query_t;
  pending: array [0..IDS-1] of id_t;
  pending_count: 0..IDS;
  last_id: id_t;
  sent: count_t;
  stopped: boolean;
  waiting: boolean;

  -- intake and pair queue
  intake_open: boolean;
  intake_entry: entry_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_id: array [0..QUEUE_DEPTH-1] of id_t;
  queue_count: 0..QUEUE_DEPTH;

  -- dispatcher
  busy: array [tile_t] of array [slot_t] of boolean;
  issue_out: array [tile_t] of issue_t;
  cancel_out: cancel_t;

  -- tiles
  issue_in: array [tile_t] of issue_t;
  cancel_in: cancel_t;
  slots: array [tile_t] of array [slot_t] of slot_state_t;
  order: array [tile_t] of array [0..SLOTS-1] of slot_t;
  order_count: array [tile_t] of 0..SLOTS;
  result_out: array [tile_t] of result_t;

  -- tracker
  capture: array [tile_t] of result_t;
  entries: array [entry_t] of entry_state_t;
  age: array [0..ENTRIES-1] of entry_t;
  age_count: 0..ENTRIES;
  kill_queue: array [0..ENTRIES-1] of entry_t;
  kill_count: 0..ENTRIES;
  kill_out: kill_out_t;
  verdict_out: verdict_t;

function increment(value: count_t): count_t;
begin
  if value = MAX_PAIRS then
    return value;
  end;
  return value + 1;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !entries[e].used endexists;
end;

-- A new query needs an ID that is neither live nor the previous query's.
-- This model also waits until no entry holds the ID any more.
function id_usable(i: id_t): boolean;
begin
  return !queries[i].live
         & (isundefined(last_id) | last_id != i)
         & !exists x: entry_t do entries[x].used & entries[x].id = i endexists;
end;

function next_id_exists(): boolean;
begin
  return exists i: id_t do id_usable(i) endexists;
end;

-- Tile 0 has two slots and tile 1 one, the smallest set in which a tile
-- holds two queries and two tiles return results in one cycle.
function slot_usable(t: tile_t; s: slot_t): boolean;
begin
  return t = 0 | s = 0;
end;

function slot_free(t: tile_t): boolean;
begin
  return exists s: slot_t do !busy[t][s] & slot_usable(t, s) endexists;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_issue(var i: issue_t);
begin
  undefine i;
  i.valid := false;
end;

procedure clear_slot(var s: slot_state_t);
begin
  undefine s;
  s.kind := S_IDLE;
end;

procedure clear_entry(var e: entry_state_t);
begin
  undefine e;
  e.used := false;
end;

startstate "reset"
begin
  for i: id_t do
    undefine queries[i];
    queries[i].live := false;
  end;
  undefine pending;
  pending_count := 0;
  undefine last_id;
  sent := 0;
  undefine stopped;
  waiting := false;

  intake_open := false;
  undefine intake_entry;
  undefine queue;
  undefine queue_id;
  queue_count := 0;

  for t: tile_t do
    for s: slot_t do
      busy[t][s] := false;
      clear_slot(slots[t][s]);
    end;
    clear_issue(issue_out[t]);
    clear_issue(issue_in[t]);
    undefine order[t];
    order_count[t] := 0;
    clear_result(result_out[t]);
    clear_result(capture[t]);
  end;
  undefine cancel_out;
  cancel_out.valid := false;
  undefine cancel_in;
  cancel_in.valid := false;

  for e: entry_t do
    clear_entry(entries[e]);
  end;
  undefine age;
  age_count := 0;
  undefine kill_queue;
  kill_count := 0;
  undefine kill_out;
  kill_out.valid := false;
  undefine verdict_out;
  verdict_out.valid := false;
end;

-- One clock cycle. The rule's parameters are the inputs of the cycle: each
-- tile engine's decision, the pair offered at the pair port, the tile that
-- the dispatcher issues to (TILES for none) and verdict_ready.
ruleset decision0: decision_t; decision1: decision_t; offer: offer_t;
        target: 0..TILES; ready: boolean do
rule "clock"
  (decision0 = IDLE | order_count[0] > 0)
  & (decision1 = IDLE | order_count[1] > 0)
  & (ready -> verdict_out.valid)
  & (offer = NO_PAIR
     | ((offer = NEXT_PAIR | offer = NEXT_LAST)
        & intake_open & !stopped & sent < MAX_PAIRS & queue_count < QUEUE_DEPTH)
     | ((offer = FIRST_PAIR | offer = FIRST_LAST)
        & !waiting & next_id_exists() & free_entry_exists() & queue_count < QUEUE_DEPTH))
  & (target = TILES
     | (queue_count > 0 & entries[queue[0]].killed & target = 0)
     | (queue_count > 0 & !entries[queue[0]].killed & slot_free(target)))
==>
var
  was_entries: array [entry_t] of entry_state_t;
  was_slots: array [tile_t] of array [slot_t] of slot_state_t;
  was_result: array [tile_t] of result_t;
  was_capture: array [tile_t] of result_t;
  was_issue_out: array [tile_t] of issue_t;
  was_issue_in: array [tile_t] of issue_t;
  was_cancel_out: cancel_t;
  was_cancel_in: cancel_t;
  was_kill_out: kill_out_t;
  was_age: array [0..ENTRIES-1] of entry_t;
  was_age_count: 0..ENTRIES;
  was_intake_open: boolean;
  was_intake_entry: entry_t;
  decision: decision_t;
  head: slot_t;
  id: id_t;
  e: entry_t;
  s: slot_t;
  found: boolean;
  picked: boolean;
  first_hit: array [entry_t] of boolean;
  queue_delta: array [entry_t] of -1..1;
  issued_delta: array [entry_t] of -TILES..1;
  full_results: array [entry_t] of 0..TILES;
  report: boolean;
  report_entry: entry_t;
  retire: boolean;
  kept: 0..SLOTS;
  kept_order: array [0..SLOTS-1] of slot_t;
begin
  -- take the state at the start of the cycle
  was_entries := entries;
  was_slots := slots;
  was_result := result_out;
  was_capture := capture;
  was_issue_out := issue_out;
  was_issue_in := issue_in;
  was_cancel_out := cancel_out;
  was_cancel_in := cancel_in;
  was_kill_out := kill_out;
  was_age := age;
  was_age_count := age_count;
  was_intake_open := intake_open;
  if intake_open then
    was_intake_entry := intake_entry;
  end;
  for x: entry_t do
    first_hit[x] := false;
    queue_delta[x] := 0;
    issued_delta[x] := 0;
    full_results[x] := 0;
  end;

  -- Verdict port

  if verdict_out.valid & ready then
    id := verdict_out.id;
    assert pending_count > 0 "verdict with no query outstanding";
    assert pending[0] = id "verdict out of arrival order";
    if queries[id].hit then
      assert verdict_out.hit "miss verdict for a query with a hitting pair";
      assert verdict_out.fulls = 0 "hit verdict with nonzero counts";
      assert queries[id].killed "hit verdict ahead of its kill";
    else
      assert !verdict_out.hit "hit verdict for a query with no hitting pair";
      assert verdict_out.fulls = queries[id].fulls "wrong full-test count";
    end;
    undefine queries[id];
    queries[id].live := false;
    for i: 0..IDS-2 do
      if i + 1 < pending_count then
        pending[i] := pending[i+1];
      end;
    end;
    undefine pending[pending_count-1];
    pending_count := pending_count - 1;
    if pending_count = 0 then
      waiting := false;
    end;
    undefine verdict_out;
    verdict_out.valid := false;
    undefine id;
  end;

  -- Kill port

  if was_kill_out.valid then
    e := was_kill_out.entry;
    id := was_entries[e].id;
    assert queries[id].live "kill for a query without a verdict outstanding";
    assert queries[id].hit "kill for a query none of whose pairs hit";
    assert !queries[id].killed "second kill for one query";
    assert !isundefined(was_entries[e].timer) "kill with no hit at a tile port";
    assert was_entries[e].timer <= KILL_BOUND "kill later than the bound";
    queries[id].killed := true;
    undefine entries[e].timer;
    -- The broad phase stops sending pairs of a killed query.
    if was_intake_open & was_intake_entry = e then
      stopped := true;
    end;
    undefine id;
    undefine e;
  end;

  -- Tiles

  for t: tile_t do
    -- decide the oldest slot in test
    if t = 0 then
      decision := decision0;
    else
      decision := decision1;
    end;
    if decision != IDLE then
      head := order[t][0];
      id := slots[t][head].id;
      slots[t][head].kind := S_DECIDED;
      slots[t][head].hit := decision = HIT;
      slots[t][head].full := true;
      slots[t][head].canceled := false;
      -- a pair of a killed query can be decided after its verdict was taken
      if queries[id].live then
        queries[id].fulls := increment(queries[id].fulls);
        if decision = HIT then
          queries[id].hit := true;
        end;
      end;
      undefine id;
      undefine head;
    end;

    -- A decision in the cycle of the cancel stands, and an issue in that cycle is canceled.
    if was_cancel_in.valid then
      for x: slot_t do
        if slots[t][x].kind = S_TEST then
          if slots[t][x].tag = was_cancel_in.tag then
            slots[t][x].kind := S_DECIDED;
            slots[t][x].hit := false;
            slots[t][x].full := false;
            slots[t][x].canceled := true;
          end;
        end;
      end;
    end;

    -- rebuild the issue order from slots still in test
    kept := 0;
    undefine kept_order;
    for i: 0..SLOTS-1 do
      if i < order_count[t] then
        if slots[t][order[t][i]].kind = S_TEST then
          kept_order[kept] := order[t][i];
          kept := kept + 1;
        end;
      end;
    end;

    if was_issue_in[t].valid then
      s := was_issue_in[t].slot;
      assert was_slots[t][s].kind = S_IDLE "slot issued while in use";
      slots[t][s].kind := S_TEST;
      slots[t][s].tag := was_issue_in[t].tag;
      slots[t][s].id := was_issue_in[t].id;
      if was_cancel_in.valid & was_cancel_in.tag = was_issue_in[t].tag then
        slots[t][s].kind := S_DECIDED;
        slots[t][s].hit := false;
        slots[t][s].full := false;
        slots[t][s].canceled := true;
      else
        kept_order[kept] := s;
        kept := kept + 1;
      end;
      undefine s;
    end;
    undefine order[t];
    for i: 0..SLOTS-1 do
      if i < kept then
        order[t][i] := kept_order[i];
      end;
    end;
    order_count[t] := kept;

    -- send a hit first, then the lowest decided slot
    clear_result(result_out[t]);
    picked := false;
    for x: slot_t do
      if !picked & slots[t][x].kind = S_DECIDED then
        if slots[t][x].hit then
          s := x;
          picked := true;
        end;
      end;
    end;
    for x: slot_t do
      if !picked & slots[t][x].kind = S_DECIDED then
        s := x;
        picked := true;
      end;
    end;
    if picked then
      result_out[t].valid := true;
      result_out[t].slot := s;
      result_out[t].tag := slots[t][s].tag;
      result_out[t].hit := slots[t][s].hit;
      result_out[t].full := slots[t][s].full;
      result_out[t].canceled := slots[t][s].canceled;
      result_out[t].id := slots[t][s].id;
      clear_slot(slots[t][s]);
      undefine s;
    end;
    for x: slot_t do
      assert !(slots[t][x].kind = S_DECIDED & slots[t][x].hit) "decided hit held back from the result port";
    end;

    -- tile edge registers
    issue_in[t] := was_issue_out[t];
  end;
  cancel_in := was_cancel_out;

  -- Result capture

  for t: tile_t do
    capture[t] := was_result[t];
  end;

  -- Update the tracker from the capture registers

  for t: tile_t do
    if was_capture[t].valid then
      e := was_capture[t].tag;
      assert was_entries[e].used "result for a free tracker entry";
      assert was_entries[e].id = was_capture[t].id "result mapped to the wrong query";
      assert busy[t][was_capture[t].slot] "result from a free slot";
      busy[t][was_capture[t].slot] := false;
      issued_delta[e] := issued_delta[e] - 1;
      if was_capture[t].canceled then
        assert was_entries[e].killed "canceled result for a live query";
      elsif was_capture[t].hit then
        if !was_entries[e].killed then
          first_hit[e] := true;
        end;
      elsif was_capture[t].full then
        full_results[e] := full_results[e] + 1;
      end;
      undefine e;
    end;
  end;

  -- Queue kills, earlier ones first, then this cycle's oldest first

  for i: 0..ENTRIES-1 do
    if i < was_age_count then
      if first_hit[was_age[i]] then
        kill_queue[kill_count] := was_age[i];
        kill_count := kill_count + 1;
      end;
    end;
  end;
  undefine kill_out;
  kill_out.valid := false;
  undefine cancel_out;
  cancel_out.valid := false;
  if kill_count > 0 then
    e := kill_queue[0];
    kill_out.valid := true;
    kill_out.entry := e;
    cancel_out.valid := true;
    cancel_out.tag := e;
    entries[e].kill_sent := true;
    for i: 0..ENTRIES-2 do
      if i + 1 < kill_count then
        kill_queue[i] := kill_queue[i+1];
      end;
    end;
    undefine kill_queue[kill_count-1];
    kill_count := kill_count - 1;
    undefine e;
  end;

  -- Drop or issue the head pair

  for t: tile_t do
    clear_issue(issue_out[t]);
  end;
  if target != TILES then
    e := queue[0];
    if was_entries[e].killed then
      queue_delta[e] := queue_delta[e] - 1;
    else
      found := false;
      for x: slot_t do
        if !found & !busy[target][x] & slot_usable(target, x)
           & !(was_capture[target].valid & was_capture[target].slot = x) then
          s := x;
          found := true;
        end;
      end;
      assert found "no free slot";
      busy[target][s] := true;
      issue_out[target].valid := true;
      issue_out[target].slot := s;
      issue_out[target].tag := e;
      issue_out[target].id := queue_id[0];
      queue_delta[e] := queue_delta[e] - 1;
      issued_delta[e] := issued_delta[e] + 1;
      undefine s;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
        queue_id[i] := queue_id[i+1];
      end;
    end;
    undefine queue[queue_count-1];
    undefine queue_id[queue_count-1];
    queue_count := queue_count - 1;
    undefine e;
  end;

  -- Report the oldest unreported verdict, from the table at the start of the cycle

  report := false;
  undefine report_entry;
  if !verdict_out.valid then
    found := false;
    for i: 0..ENTRIES-1 do
      if !found & i < was_age_count then
        if !was_entries[was_age[i]].reported then
          e := was_age[i];
          found := true;
        end;
      end;
    end;
    if found then
      if was_entries[e].killed then
        report := was_entries[e].kill_sent;
      else
        report := was_entries[e].ended
                  & was_entries[e].queued = 0
                  & was_entries[e].issued = 0;
      end;
      if report then
        report_entry := e;
      end;
    end;
    undefine e;
  end;

  -- Free the oldest entry once its verdict is reported and its query is over

  retire := false;
  if was_age_count > 0 then
    e := was_age[0];
    retire := was_entries[e].ended
              & was_entries[e].queued = 0
              & was_entries[e].issued = 0
              & (was_entries[e].reported | (report & report_entry = e));
    undefine e;
  end;

  -- Apply this cycle's table writes

  for x: entry_t do
    if was_entries[x].used then
      entries[x].queued := entries[x].queued + queue_delta[x];
      entries[x].issued := entries[x].issued + issued_delta[x];
      if first_hit[x] then
        entries[x].killed := true;
      end;
      if !entries[x].killed then
        for i: 1..TILES do
          if i <= full_results[x] then
            entries[x].fulls := increment(entries[x].fulls);
          end;
        end;
      end;
    end;
  end;

  if report then
    e := report_entry;
    verdict_out.valid := true;
    verdict_out.id := entries[e].id;
    verdict_out.hit := entries[e].killed;
    if entries[e].killed then
      verdict_out.fulls := 0;
    else
      verdict_out.fulls := entries[e].fulls;
    end;
    entries[e].reported := true;
    undefine e;
  end;

  if retire then
    e := was_age[0];
    clear_entry(entries[e]);
    for i: 0..ENTRIES-2 do
      if i + 1 < age_count then
        age[i] := age[i+1];
      end;
    end;
    undefine age[age_count-1];
    age_count := age_count - 1;
    undefine e;
  end;

  -- Take a pair, with the killed flags and free entries of the cycle start

  if offer = FIRST_PAIR | offer = FIRST_LAST then
    found := false;
    for i: id_t do
      if !found & id_usable(i) then
        id := i;
        found := true;
      end;
    end;
    queries[id].live := true;
    queries[id].fulls := 0;
    queries[id].hit := false;
    queries[id].killed := false;
    pending[pending_count] := id;
    pending_count := pending_count + 1;
    last_id := id;
    sent := 0;
    stopped := false;

    if was_intake_open then
      entries[was_intake_entry].ended := true;
    end;
    found := false;
    for x: entry_t do
      if !found & !was_entries[x].used then
        e := x;
        found := true;
      end;
    end;
    for x: entry_t do
      if entries[x].used then
        assert entries[x].id != id "ID reused while its query is live";
      end;
    end;
    entries[e].used := true;
    entries[e].id := id;
    entries[e].ended := false;
    entries[e].killed := false;
    entries[e].kill_sent := false;
    entries[e].reported := false;
    entries[e].fulls := 0;
    entries[e].queued := 0;
    entries[e].issued := 0;
    age[age_count] := e;
    age_count := age_count + 1;
    intake_open := true;
    intake_entry := e;
    undefine e;
    undefine id;
  end;

  if offer != NO_PAIR then
    e := intake_entry;
    id := entries[e].id;
    sent := sent + 1;
    if offer = FIRST_PAIR | offer = FIRST_LAST | !was_entries[e].killed then
      entries[e].queued := entries[e].queued + 1;
      queue[queue_count] := e;
      queue_id[queue_count] := id;
      queue_count := queue_count + 1;
    end;
    if offer = NEXT_LAST | offer = FIRST_LAST then
      entries[e].ended := true;
      intake_open := false;
      undefine intake_entry;
      undefine stopped;
    end;
    undefine e;
    undefine id;
  end;

  -- Count cycles since each first hit showed at a tile's result port

  for x: entry_t do
    if !isundefined(entries[x].timer) then
      entries[x].timer := entries[x].timer + 1;
    end;
  end;
  for t: tile_t do
    if was_result[t].valid & was_result[t].hit then
      e := was_result[t].tag;
      if entries[e].used then
        if !entries[e].kill_sent & isundefined(entries[e].timer) then
          entries[e].timer := 1;
        end;
      end;
      undefine e;
    end;
  end;
end;
end;

-- After a kill that leaves its query without a flag, the broad phase may wait
-- for every verdict before it sends another pair. This is a choice of the
-- source, not a clock cycle.
rule "broad phase waits for its verdicts"
  !waiting
  & pending_count > 0
  & intake_open & stopped
==>
begin
  waiting := true;
end;

-- Properties

invariant "a running kill timer stays within the bound"
  forall x: entry_t do
    (entries[x].used & !isundefined(entries[x].timer)) -> entries[x].timer <= KILL_BOUND
  endforall;

invariant "dispatcher and tile agree on every slot in use"
  forall t: tile_t do forall x: slot_t do
    slots[t][x].kind != S_IDLE -> busy[t][x]
  endforall endforall;

invariant "an issued slot belongs to a live entry"
  forall t: tile_t do forall x: slot_t do
    slots[t][x].kind != S_IDLE -> entries[slots[t][x].tag].used
  endforall endforall;

liveness "every query gets its verdict and every entry is freed"
  pending_count = 0 & age_count = 0;
