-- ============================================================================
-- fill_messages.m : fill bursts between the three requesters and the AXI master
-- ============================================================================

-- Burst lengths are cut from 8, 8 and 4 beats to 2, 3 and 2, and every
-- requester has two lines, so two bursts of one ID can be outstanding.
-- Set POP_ON_ERROR to true to replay the rule that closed a fill at its
-- first error beat.

const
  IDS          : 3;
  LINES        : 2;
  MAX_BEATS    : 3;
  POP_ON_ERROR : false;

type
  id_t    : 0..IDS-1;
  line_t  : 0..LINES-1;
  row_t   : 0..MAX_BEATS-1;
  next_t  : 0..MAX_BEATS;
  count_t : 0..LINES;
  state_t : enum { INVALID, FILLING, PRESENT, FAILED };

  line_r : record
    state  : state_t;
    next   : next_t;
    failed : boolean;
  end;

  request_r : record
    valid : boolean;
    line  : line_t;
  end;

  beat_r : record
    valid : boolean;
    id    : id_t;
    line  : line_t;
    row   : row_t;
    last  : boolean;
    failure : boolean;
  end;

var
  lines       : array [id_t] of array [line_t] of line_r;
  request     : array [id_t] of request_r;
  tag_fifo    : array [id_t] of array [line_t] of line_t;
  tag_count   : array [id_t] of count_t;
  beat_index  : array [id_t] of next_t;
  burst_fifo  : array [id_t] of array [line_t] of line_t;
  burst_count : array [id_t] of count_t;
  burst_row   : array [id_t] of row_t;
  r           : beat_r;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function beats(id : id_t) : next_t;
begin
  if id = 1 then
    return 3;
  end;
  return 2;
end;

procedure pop_tag(id : id_t);
begin
  for i : line_t do
    if i < tag_count[id] - 1 then
      tag_fifo[id][i] := tag_fifo[id][i + 1];
    end;
  end;
  tag_count[id] := tag_count[id] - 1;
  undefine tag_fifo[id][tag_count[id]];
  beat_index[id] := 0;
end;

procedure pop_burst(id : id_t);
begin
  for i : line_t do
    if i < burst_count[id] - 1 then
      burst_fifo[id][i] := burst_fifo[id][i + 1];
    end;
  end;
  burst_count[id] := burst_count[id] - 1;
  undefine burst_fifo[id][burst_count[id]];
  burst_row[id] := 0;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for id : id_t do
    for l : line_t do
      lines[id][l].state := INVALID;
      lines[id][l].next := 0;
      lines[id][l].failed := false;
    end;
    request[id].valid := false;
    undefine request[id].line;
    undefine tag_fifo[id];
    tag_count[id] := 0;
    beat_index[id] := 0;
    undefine burst_fifo[id];
    burst_count[id] := 0;
    burst_row[id] := 0;
  end;
  r.valid := false;
  undefine r.id;
  undefine r.line;
  undefine r.row;
  undefine r.last;
  undefine r.failure;
end;

-- ----------------------------------------------------------------------------
-- Requesters
-- ----------------------------------------------------------------------------

ruleset id : id_t; l : line_t do

  rule "allocate line"
    !request[id].valid
    & (lines[id][l].state = INVALID | lines[id][l].state = PRESENT)
  ==>
  begin
    lines[id][l].state := FILLING;
    lines[id][l].next := 0;
    lines[id][l].failed := false;
    request[id].valid := true;
    request[id].line := l;
  end;

  rule "waiters use failed line"
    lines[id][l].state = FAILED
  ==>
  begin
    lines[id][l].state := INVALID;
    lines[id][l].next := 0;
    lines[id][l].failed := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- AXI master: request port and R channel routing
-- ----------------------------------------------------------------------------

ruleset id : id_t do

  rule "issue burst"
    request[id].valid & tag_count[id] < LINES
  ==>
  begin
    tag_fifo[id][tag_count[id]] := request[id].line;
    tag_count[id] := tag_count[id] + 1;
    burst_fifo[id][burst_count[id]] := request[id].line;
    burst_count[id] := burst_count[id] + 1;
    request[id].valid := false;
    undefine request[id].line;
  end;

end;

ruleset id : id_t; bad : boolean do

  rule "memory returns beat"
    !r.valid & burst_count[id] > 0
  ==>
  begin
    r.valid := true;
    r.id := id;
    r.line := burst_fifo[id][0];
    r.row := burst_row[id];
    r.last := burst_row[id] = beats(id) - 1;
    r.failure := bad;
    if burst_row[id] = beats(id) - 1 then
      pop_burst(id);
    else
      burst_row[id] := burst_row[id] + 1;
    end;
  end;

end;

rule "requester takes beat"
  r.valid
==>
var
  id   : id_t;
  tag  : line_t;
  ends : boolean;
begin
  id := r.id;
  if tag_count[id] = 0 then
    error "beat for an ID with no outstanding burst";
  end;
  tag := tag_fifo[id][0];
  if lines[id][tag].state != FILLING then
    error "beat for a line that is not filling";
  end;
  assert r.line = tag "beat reached another line";
  assert beat_index[id] = lines[id][tag].next "beat index out of step with its line";
  assert r.row = lines[id][tag].next "beats out of order";

  if r.failure then
    lines[id][tag].failed := true;
  end;
  lines[id][tag].next := lines[id][tag].next + 1;
  beat_index[id] := beat_index[id] + 1;

  ends := r.last | (POP_ON_ERROR & r.failure);
  if ends then
    assert lines[id][tag].next = beats(id) "fill ended before its last beat";
    if lines[id][tag].failed then
      lines[id][tag].state := FAILED;
    else
      lines[id][tag].state := PRESENT;
    end;
    lines[id][tag].next := 0;
    pop_tag(id);
  end;

  r.valid := false;
  undefine r.id;
  undefine r.line;
  undefine r.row;
  undefine r.last;
  undefine r.failure;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a fill ends only at its last beat"
  forall id : id_t do
    forall l : line_t do
      lines[id][l].state != FILLING -> lines[id][l].next = 0
    end
  end;

invariant "one burst per filling line"
  forall id : id_t do
    tag_count[id] + (request[id].valid ? 1 : 0)
      = (exists l : line_t do lines[id][l].state = FILLING end
         ? (forall l : line_t do lines[id][l].state = FILLING end ? 2 : 1) : 0)
  end;

liveness "every fill ends"
  forall id : id_t do
    forall l : line_t do
      lines[id][l].state != FILLING
    end
  end;
