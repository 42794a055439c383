-- ============================================================================
-- lookup_pipeline.m : texture probe and lookup pipeline, cycle by cycle
-- ============================================================================

-- One set of two ways stands for the sets of one tile column parity. The
-- left and right tiles of a list always fall into sets of opposite parity,
-- so each list needs one line here. Three tiles compete for the two ways.

const
  QUEUE : 3;
  WAYS  : 2;
  ROWS  : 2;

type
  tile_t  : scalarset(3);
  way_t   : 0..WAYS-1;
  entry_t : 0..QUEUE-1;
  count_t : 0..QUEUE;
  list_t  : 0..1;
  row_t   : 0..ROWS-1;
  use_t   : enum { LIST0, LIST1, BOTH };
  event_t : enum { QUIET, LAST_BEAT, ERROR_BEAT };

  entry_r : record
    use   : use_t;
    tile  : array [list_t] of tile_t;
    first : boolean;
    way   : array [list_t] of way_t;
  end;

  line_r : record
    valid   : boolean;
    pending : boolean;
    failed  : boolean;
    filled  : boolean;
    tile    : tile_t;
  end;

  slot_r : record
    valid : boolean;
    entry : entry_t;
    list  : list_t;
    row   : row_t;
    bi    : boolean;
    last  : boolean;
    tile  : tile_t;
    way   : way_t;
  end;

  current_r : record
    active : boolean;
    entry  : entry_t;
    use    : use_t;
    tile   : array [list_t] of tile_t;
    way    : array [list_t] of way_t;
    list   : list_t;
    row    : row_t;
  end;

var
  queue       : array [entry_t] of entry_r;
  head        : entry_t;
  count       : count_t;
  probed      : count_t;
  probe_list  : list_t;
  lines       : array [way_t] of line_r;
  lru         : way_t;
  staged      : boolean;
  prepared    : boolean;
  present     : boolean;
  current     : current_r;
  slot1       : slot_r;
  slot2       : slot_r;
  credits     : 0..1;
  region_out  : boolean;
  next_first  : boolean;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function at(offset : count_t) : entry_t;
begin
  return (head + offset) % QUEUE;
end;

function uses(u : use_t; l : list_t) : boolean;
begin
  return u = BOTH | (l = 0 & u = LIST0) | (l = 1 & u = LIST1);
end;

function first_list(u : use_t) : list_t;
begin
  if u = LIST1 then
    return 1;
  end;
  return 0;
end;

-- Lines named by probed lists: every fully probed entry, and list 0 of the
-- entry under probe once list 1 is reached.
function pinned(w : way_t) : boolean;
begin
  for o : count_t do
    if o < probed then
      for l : list_t do
        if uses(queue[at(o)].use, l) & queue[at(o)].way[l] = w then
          return true;
        end;
      end;
    end;
  end;
  if probed < count & probe_list = 1 & queue[at(probed)].use = BOTH then
    if queue[at(probed)].way[0] = w then
      return true;
    end;
  end;
  return false;
end;

function lines_present(e : entry_t) : boolean;
begin
  for l : list_t do
    if uses(queue[e].use, l) then
      if lines[queue[e].way[l]].pending then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_slot(var s : slot_r);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.list;
  undefine s.row;
  undefine s.bi;
  undefine s.last;
  undefine s.tile;
  undefine s.way;
end;

procedure clear_current();
begin
  current.active := false;
  undefine current.entry;
  undefine current.use;
  undefine current.tile;
  undefine current.way;
  undefine current.list;
  undefine current.row;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine queue;
  head := 0;
  count := 0;
  probed := 0;
  probe_list := 0;
  for w : way_t do
    lines[w].valid := false;
    lines[w].pending := false;
    lines[w].failed := false;
    lines[w].filled := false;
    undefine lines[w].tile;
  end;
  lru := 0;
  staged := false;
  prepared := false;
  present := false;
  clear_current();
  clear_slot(slot1);
  clear_slot(slot2);
  credits := 1;
  region_out := false;
  next_first := true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a sub-block request from the front end, one fill
-- event (the last beat of a fill, or its first error beat), and an output
-- credit. All registers then update together from the state at the start
-- of the cycle. A request of list 1 alone is handled exactly like one of
-- list 0 alone, so the front end here never sends one.

ruleset arrive : boolean; use : use_t; t0 : tile_t; t1 : tile_t;
        event : event_t; w : way_t; credit : boolean do
rule "cycle"
  (arrive -> count < QUEUE)
  & use != LIST1
  & (!arrive -> (use = LIST0 & t0 = t1))
  & (use != BOTH -> t0 = t1)
  & (event = QUIET -> w = 0)
  & (event = LAST_BEAT -> (lines[w].pending & !slot2.valid))
  & (event = ERROR_BEAT -> (lines[w].pending & lines[w].valid & !slot2.valid))
  & (credit -> region_out)
==>
var
  probe_entry : entry_t;
  probe_way   : way_t;
  probe_hit   : boolean;
  probe_go    : boolean;
  probe_done  : boolean;
  free        : array [way_t] of boolean;
  any_free    : boolean;
  victim      : way_t;
  start       : boolean;
  retire      : boolean;
  new_slot    : slot_r;
  load_n      : boolean;
  load_p      : boolean;
  n_present   : boolean;
  ahead       : count_t;
  prepped     : count_t;
  tail        : entry_t;
  e           : entry_t;
begin

  -- Probe of one list against the tags, pins and pending bits
  probe_go := false;
  probe_done := false;
  if probed < count then
    probe_entry := at(probed);
    probe_hit := false;
    for x : way_t do
      if lines[x].valid & lines[x].tile = queue[probe_entry].tile[probe_list] then
        assert !probe_hit "tile in two ways";
        probe_hit := true;
        probe_way := x;
      end;
    end;
    if probe_hit then
      probe_go := true;
    else
      any_free := false;
      for x : way_t do
        free[x] := !pinned(x) & !lines[x].pending;
        any_free := any_free | free[x];
      end;
      if any_free then
        victim := lru;
        if !free[victim] then
          victim := 1 - lru;
        end;
        for x : way_t do
          if free[x] & !lines[x].valid & (lines[victim].valid | !free[victim]) then
            victim := x;
          end;
        end;
        probe_way := victim;
        probe_go := true;
      end;
    end;
    if probe_go then
      probe_done := probe_list = 1 | queue[probe_entry].use != BOTH;
    end;
  end;

  -- Read slot of the next cycle
  -- The request that issued its last slot leaves the queue one cycle later,
  -- when that slot drives the banks, so its lines stay pinned until read.
  retire := slot1.valid & slot1.last;
  ahead := (retire ? 1 : 0) + (current.active ? 1 : 0);
  start := false;
  clear_slot(new_slot);
  if current.active then
    new_slot.valid := true;
    new_slot.entry := current.entry;
    new_slot.list := current.list;
    new_slot.row := current.row;
    new_slot.bi := current.use = BOTH;
    new_slot.last := current.row = ROWS - 1 & (current.list = 1 | current.use != BOTH);
    new_slot.tile := current.tile[current.list];
    new_slot.way := current.way[current.list];
  elsif prepared & present & (!queue[at(ahead)].first | credits > 0) then
    start := true;
    e := at(ahead);
    new_slot.valid := true;
    new_slot.entry := e;
    new_slot.list := first_list(queue[e].use);
    new_slot.row := 0;
    new_slot.bi := queue[e].use = BOTH;
    new_slot.last := false;
    new_slot.tile := queue[e].tile[new_slot.list];
    new_slot.way := queue[e].way[new_slot.list];
  end;

  -- Preparation stages ahead of the read slots
  prepped := ahead + (prepared ? 1 : 0) + (staged ? 1 : 0);
  load_n := (!prepared | start) & staged;
  load_p := (!staged | load_n) & prepped < probed;
  if load_n then
    n_present := lines_present(at(ahead + (prepared ? 1 : 0)));
  else
    n_present := present | (prepared & lines_present(at(ahead)));
  end;

  -- Fill event
  if event = LAST_BEAT then
    lines[w].pending := false;
    lines[w].filled := !lines[w].failed;
  elsif event = ERROR_BEAT then
    lines[w].valid := false;
    lines[w].failed := true;
  end;

  -- Tag update of the probe
  if probe_go then
    if !probe_hit then
      assert !pinned(probe_way) & !lines[probe_way].pending "pinned or pending line evicted";
      lines[probe_way].valid := true;
      lines[probe_way].pending := true;
      lines[probe_way].failed := false;
      lines[probe_way].filled := false;
      lines[probe_way].tile := queue[probe_entry].tile[probe_list];
    end;
    lru := 1 - probe_way;
    queue[probe_entry].way[probe_list] := probe_way;
  end;

  -- Read slot and active request
  slot2 := slot1;
  slot1 := new_slot;
  if start then
    e := at(ahead);
    current.active := true;
    current.entry := e;
    current.use := queue[e].use;
    current.tile := queue[e].tile;
    current.way := queue[e].way;
    if queue[e].use = BOTH then
      current.list := 1;
      current.row := 0;
    else
      current.list := first_list(queue[e].use);
      current.row := 1;
    end;
    if queue[e].first then
      credits := 0;
    end;
    prepared := false;
  elsif current.active then
    if new_slot.last then
      clear_current();
    elsif current.use = BOTH & current.list = 0 then
      current.list := 1;
    else
      current.list := first_list(current.use);
      current.row := current.row + 1;
    end;
  end;
  if retire & !queue[head].first then
    region_out := true;
  end;

  if credit then
    credits := 1;
    region_out := false;
  end;

  -- Preparation registers
  present := n_present;
  if load_n then
    prepared := true;
  end;
  if load_n & !load_p then
    staged := false;
  elsif load_p then
    staged := true;
  end;
  if !prepared then
    present := false;
  end;

  -- Queue pointers
  tail := at(count);
  if probe_done then
    probed := probed + 1;
    probe_list := 0;
  elsif probe_go then
    probe_list := 1;
  end;
  if probe_done & probed < count then
    probe_list := first_list(queue[at(probed)].use);
  end;
  if retire then
    undefine queue[head];
    head := (head + 1) % QUEUE;
    count := count - 1;
    probed := probed - 1;
  end;
  if arrive then
    queue[tail].use := use;
    queue[tail].tile[0] := t0;
    queue[tail].tile[1] := t1;
    if use = LIST0 then
      undefine queue[tail].tile[1];
    elsif use = LIST1 then
      undefine queue[tail].tile[0];
    end;
    undefine queue[tail].way;
    queue[tail].first := next_first;
    next_first := !next_first;
    count := count + 1;
  end;
  if probed < count & probe_list = 0 then
    probe_list := first_list(queue[at(probed)].use);
  end;

  -- Lines that nothing names any more forget their tile
  for x : way_t do
    if !lines[x].valid & !lines[x].pending & !pinned(x) & !(slot2.valid & slot2.way = x) then
      lines[x].failed := false;
      lines[x].filled := false;
      undefine lines[x].tile;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no tile in two ways"
  forall x : way_t do
    forall y : way_t do
      (x < y & lines[x].valid & lines[y].valid) -> lines[x].tile != lines[y].tile
    end
  end;

invariant "a pending line is pinned"
  forall x : way_t do
    lines[x].pending -> pinned(x)
  end;

invariant "a probed request keeps its lines"
  forall o : count_t do
    o < probed ->
      forall l : list_t do
        uses(queue[at(o)].use, l) ->
          ((lines[queue[at(o)].way[l]].valid | lines[queue[at(o)].way[l]].failed)
           & lines[queue[at(o)].way[l]].tile = queue[at(o)].tile[l])
      end
  end;

invariant "a read finds its own tile"
  slot2.valid ->
    (!lines[slot2.way].pending
     & (lines[slot2.way].failed
        | (lines[slot2.way].filled & lines[slot2.way].tile = slot2.tile)));

invariant "list 1 follows its list 0 partner"
  (slot2.valid & slot2.bi & slot2.list = 0) ->
    (slot1.valid & slot1.list = 1 & slot1.row = slot2.row & slot1.entry = slot2.entry);

invariant "requests are read in queue order"
  slot1.valid & slot2.valid & slot1.entry != slot2.entry ->
    (slot2.row = ROWS - 1 & slot1.row = 0 & slot1.entry = (slot2.entry + 1) % QUEUE);

-- A read slot can only come from the head, and every request has a fixed
-- number of slots, so reaching a read slot from every state rules out a
-- livelock as well as a deadlock.
liveness "a read slot or an empty queue is always reachable"
  count = 0 | slot1.valid;
