-- Message protocol of one slice: two inner caches, a home agent, a snoop network

const
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  TRACKERS: 1;
  QUEUE_DEPTH: 3;
  RSP_DEPTH: 3;
  READS: 4;
  STORES: 2;
  PARITY_ERRORS: 1;

  -- Scaled from two in sixteen ways, so that a search always finds a way
  -- (WAYS >= TRACKERS - 1 + PRESENCE_LIMIT + 1, as in the slice).
  PRESENCE_LIMIT: 1;

type
  core_t: scalarset(CORES);
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  tracker_t: 0..TRACKERS-1;
  tracker_or_none_t: 0..TRACKERS;

  req_op_t: enum {READ, WRITE, FILL, FILL_DATA};
  request_t: record
    op: req_op_t;
    line: line_t;
    src: core_t;
    fresh: boolean;
  end;

  rsp_kind_t: enum {DATA, READ_MISS, WRITE_ACK, WRITE_MISS, FILL_READY, RETRY};
  response_t: record
    kind: rsp_kind_t;
    line: line_t;
    dst: core_t;
    fresh: boolean;
    wb: boolean;
    wb_line: line_t;
    wb_fresh: boolean;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    epb: boolean;
    fresh: boolean;
  end;

  phase_t: enum {IDLE, SEARCH, QUERY, VICTIM, READY};
  query_kind_t: enum {PRESENCE, INVALIDATE, INVALIDATE_REPEAT};
  tracker_rec_t: record
    phase: phase_t;
    line: line_t;
    src: core_t;
    epb: boolean;
    way: way_t;
    touch: boolean;
    exclude: array [way_t] of boolean;
    presence: 0..PRESENCE_LIMIT;
    kind: query_kind_t;
    drop: boolean;
  end;

  snoop_phase_t: enum {S_IDLE, S_ASK, S_ANSWER};
  snoop_rec_t: record
    phase: snoop_phase_t;
    kind: query_kind_t;
    line: line_t;
    ask: array [core_t] of boolean;
    present: boolean;
    inner_dirty: boolean;
  end;

  copy_state_t: enum {I, V, M};
  read_state_t: enum {NONE, SENT, MISSED, AGAIN};
  copy_rec_t: record
    state: copy_state_t;
    fresh: boolean;
    read: read_state_t;
    write: boolean;
  end;

  home_phase_t: enum {H_NONE, H_WANT, H_SENT, H_READY};

var
  -- slice
  request_queue: array [0..QUEUE_DEPTH-1] of request_t;
  request_count: 0..QUEUE_DEPTH;
  response_queue: array [0..RSP_DEPTH-1] of response_t;
  response_count: 0..RSP_DEPTH;
  way: array [way_t] of entry_t;
  used: array [way_t] of boolean;
  reserved: array [way_t] of boolean;
  tracker: array [tracker_t] of tracker_rec_t;
  err_parity: boolean;

  -- outside the slice
  snoop: array [tracker_t] of snoop_rec_t;
  copy: array [core_t] of array [line_t] of copy_rec_t;
  home: array [line_t] of home_phase_t;
  memory_fresh: array [line_t] of boolean;

  -- run budget
  reads_left: 0..READS;
  stores_left: 0..STORES;
  errors_left: 0..PARITY_ERRORS;

-- Queues

procedure push_request(op: req_op_t; line: line_t; src: core_t);
begin
  assert request_count < QUEUE_DEPTH "request without a credit";
  request_queue[request_count].op := op;
  request_queue[request_count].line := line;
  request_queue[request_count].src := src;
  request_count := request_count + 1;
end;

procedure push_data(op: req_op_t; line: line_t; fresh: boolean);
begin
  assert request_count < QUEUE_DEPTH "request without a credit";
  request_queue[request_count].op := op;
  request_queue[request_count].line := line;
  request_queue[request_count].fresh := fresh;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];
end;

procedure push_response(kind: rsp_kind_t; line: line_t; dst: core_t);
begin
  assert response_count < RSP_DEPTH "response slot not booked";
  response_queue[response_count].kind := kind;
  response_queue[response_count].line := line;
  response_queue[response_count].dst := dst;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: 0..RSP_DEPTH-2 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_queue[response_count];
end;

-- Slice lookups

function hit_way(line: line_t): way_or_none_t;
begin
  for w: way_t do
    if way[w].valid & way[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function fill_in_flight(line: line_t): boolean;
begin
  return exists t: tracker_t do
    tracker[t].phase != IDLE & tracker[t].line = line
  end;
end;

-- A victim candidate is held from the search that picks it until its eviction.
function under_eviction(line: line_t): boolean;
begin
  return exists t: tracker_t do
    (tracker[t].phase = QUERY | tracker[t].phase = VICTIM) &
    way[tracker[t].way].valid & way[tracker[t].way].line = line
  end;
end;

procedure touch(w: way_t);
begin
  used[w] := true;
  if forall v: way_t do used[v] end then
    for v: way_t do
      used[v] := (v = w);
    end;
  end;
end;

function available(t: tracker_t; w: way_t): boolean;
begin
  return !reserved[w] & !tracker[t].exclude[w];
end;

-- Victim search
function victim(t: tracker_t): way_or_none_t;
begin
  for w: way_t do
    if available(t, w) & !way[w].valid then
      return w;
    end;
  end;
  for w: way_t do
    if available(t, w) & way[w].epb then
      return w;
    end;
  end;
  for w: way_t do
    if available(t, w) & !used[w] then
      return w;
    end;
  end;
  for w: way_t do
    if available(t, w) then
      return w;
    end;
  end;
  return WAYS;
end;

procedure send_query(t: tracker_t; kind: query_kind_t);
begin
  tracker[t].kind := kind;
  snoop[t].phase := S_ASK;
  snoop[t].kind := kind;
  snoop[t].line := way[tracker[t].way].line;
  for c: core_t do
    snoop[t].ask[c] := true;
  end;
  snoop[t].present := false;
  snoop[t].inner_dirty := false;
end;

procedure free_tracker(t: tracker_t);
begin
  undefine tracker[t];
  tracker[t].phase := IDLE;
end;

procedure free_snoop(t: tracker_t);
begin
  undefine snoop[t];
  snoop[t].phase := S_IDLE;
end;

-- A store makes every other copy of the line old.
procedure store(c: core_t; line: line_t);
begin
  memory_fresh[line] := false;
  for w: way_t do
    if way[w].valid & way[w].line = line then
      way[w].fresh := false;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < request_count & request_queue[i].line = line &
       (request_queue[i].op = WRITE | request_queue[i].op = FILL_DATA) then
      request_queue[i].fresh := false;
    end;
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < response_count then
      if response_queue[i].kind = DATA & response_queue[i].line = line then
        response_queue[i].fresh := false;
      end;
      if response_queue[i].kind = FILL_READY & response_queue[i].wb then
        if response_queue[i].wb_line = line then
          response_queue[i].wb_fresh := false;
        end;
      end;
    end;
  end;
  copy[c][line].state := M;
  copy[c][line].fresh := true;
end;

function invalidation_pending(c: core_t; line: line_t): boolean;
begin
  return exists t: tracker_t do
    snoop[t].phase = S_ASK & snoop[t].kind = INVALIDATE &
    snoop[t].line = line & snoop[t].ask[c]
  end;
end;

-- The snoop network keeps the line exclusive to a writer and serves a read
-- only once an older owner's data has reached the slice.
function others_idle(c: core_t; line: line_t): boolean;
begin
  return forall d: core_t do
    d = c | (copy[d][line].state = I & copy[d][line].read = NONE & !copy[d][line].write)
  end;
end;

function no_other_writer(c: core_t; line: line_t): boolean;
begin
  return forall d: core_t do
    d = c | (copy[d][line].state != M & !copy[d][line].write)
  end;
end;

function fills_outstanding(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for y: line_t do
    if home[y] = H_SENT | home[y] = H_READY then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return request_count = 0 & response_count = 0 &
    (forall t: tracker_t do tracker[t].phase = IDLE & snoop[t].phase = S_IDLE end) &
    (forall x: line_t do home[x] = H_NONE end) &
    (forall c: core_t do forall x: line_t do
       copy[c][x].read = NONE & !copy[c][x].write
     end end);
end;

startstate
begin
  undefine request_queue;
  request_count := 0;
  undefine response_queue;
  response_count := 0;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
    used[w] := false;
    reserved[w] := false;
  end;
  for t: tracker_t do
    free_tracker(t);
    free_snoop(t);
  end;
  err_parity := false;
  for c: core_t do
    for x: line_t do
      undefine copy[c][x];
      copy[c][x].state := I;
      copy[c][x].read := NONE;
      copy[c][x].write := false;
    end;
  end;
  for x: line_t do
    home[x] := H_NONE;
    memory_fresh[x] := true;
  end;
  reads_left := READS;
  stores_left := STORES;
  errors_left := PARITY_ERRORS;
end;

-- Inner caches

ruleset c: core_t; x: line_t do

  rule "core reads"
    copy[c][x].state = I & copy[c][x].read = NONE & reads_left > 0 &
    request_count < QUEUE_DEPTH & no_other_writer(c, x) &
    !invalidation_pending(c, x)
  ==>
  begin
    push_request(READ, x, c);
    copy[c][x].read := SENT;
    reads_left := reads_left - 1;
  end;

  -- After a RETRY the core acknowledges a pending invalidation before it
  -- sends the READ again.
  rule "core reads again"
    copy[c][x].read = AGAIN & request_count < QUEUE_DEPTH &
    no_other_writer(c, x) & !invalidation_pending(c, x)
  ==>
  begin
    push_request(READ, x, c);
    copy[c][x].read := SENT;
  end;

  rule "core stores"
    copy[c][x].state != I & stores_left > 0 & others_idle(c, x)
  ==>
  begin
    store(c, x);
    stores_left := stores_left - 1;
  end;

  rule "core writes back and keeps the line"
    copy[c][x].state = M & !copy[c][x].write & request_count < QUEUE_DEPTH
  ==>
  begin
    push_data(WRITE, x, copy[c][x].fresh);
    request_queue[request_count - 1].src := c;
    copy[c][x].state := V;
    copy[c][x].write := true;
  end;

  rule "core writes back and drops the line"
    copy[c][x].state = M & !copy[c][x].write & request_count < QUEUE_DEPTH
  ==>
  begin
    push_data(WRITE, x, copy[c][x].fresh);
    request_queue[request_count - 1].src := c;
    copy[c][x].state := I;
    undefine copy[c][x].fresh;
    copy[c][x].write := true;
  end;

  rule "core drops a clean line"
    copy[c][x].state = V
  ==>
  begin
    copy[c][x].state := I;
    undefine copy[c][x].fresh;
  end;

endruleset;

-- Snoop network and the inner caches' answers

ruleset t: tracker_t; c: core_t do

  rule "core answers a presence query"
    snoop[t].phase = S_ASK & snoop[t].kind = PRESENCE & snoop[t].ask[c]
  ==>
  var x: line_t;
  begin
    x := snoop[t].line;
    if copy[c][x].state != I | copy[c][x].read = SENT |
       copy[c][x].read = MISSED | copy[c][x].write then
      snoop[t].present := true;
    end;
    snoop[t].ask[c] := false;
    if forall d: core_t do !snoop[t].ask[d] end then
      snoop[t].phase := S_ANSWER;
    end;
  end;

  -- A core applies an invalidation only after its fill or WRITE_ACK.
  rule "core acknowledges an invalidation"
    snoop[t].phase = S_ASK & snoop[t].kind = INVALIDATE & snoop[t].ask[c] &
    copy[c][snoop[t].line].read != SENT & copy[c][snoop[t].line].read != MISSED &
    !copy[c][snoop[t].line].write
  ==>
  var x: line_t;
  begin
    x := snoop[t].line;
    if copy[c][x].state = M then
      memory_fresh[x] := copy[c][x].fresh;
      snoop[t].inner_dirty := true;
    end;
    if copy[c][x].state != I then
      copy[c][x].state := I;
      undefine copy[c][x].fresh;
    end;
    snoop[t].ask[c] := false;
    if forall d: core_t do !snoop[t].ask[d] end then
      snoop[t].phase := S_ANSWER;
    end;
  end;

endruleset;

-- Slice: the request queue head

ruleset epb: boolean do

  rule "slice takes the queue head"
    request_count > 0 & response_count < RSP_DEPTH &
    (request_queue[0].op = FILL | !epb)
  ==>
  var r: request_t;
  var w: way_or_none_t;
  var found: boolean;
  begin
    r := request_queue[0];
    w := hit_way(r.line);
    switch r.op

    case READ:
      if fill_in_flight(r.line) | under_eviction(r.line) then
        cover fill_in_flight(r.line) "READ retried during its fill";
        cover under_eviction(r.line) "READ retried under eviction";
        push_response(RETRY, r.line, r.src);
      elsif w != WAYS then
        push_response(DATA, r.line, r.src);
        response_queue[response_count - 1].fresh := way[w].fresh;
        touch(w);
      else
        push_response(READ_MISS, r.line, r.src);
      end;

    case WRITE:
      if w != WAYS then
        cover under_eviction(r.line) "WRITE to a victim candidate";
        way[w].dirty := true;
        way[w].fresh := r.fresh;
        touch(w);
        push_response(WRITE_ACK, r.line, r.src);
      else
        push_response(WRITE_MISS, r.line, r.src);
      end;

    case FILL:
      if w != WAYS | fill_in_flight(r.line) then
        error "FILL of a line that is present or being filled";
      end;
      found := false;
      for t: tracker_t do
        if !found & tracker[t].phase = IDLE then
          found := true;
          tracker[t].phase := SEARCH;
          tracker[t].line := r.line;
          tracker[t].src := r.src;
          tracker[t].epb := epb;
          tracker[t].touch := false;
          for v: way_t do
            tracker[t].exclude[v] := false;
          end;
          tracker[t].presence := 0;
        end;
      end;
      assert found "FILL with no free tracker entry";

    case FILL_DATA:
      found := false;
      for t: tracker_t do
        if !found & tracker[t].phase = READY & tracker[t].line = r.line then
          found := true;
          way[tracker[t].way].valid := true;
          way[tracker[t].way].line := r.line;
          way[tracker[t].way].dirty := false;
          way[tracker[t].way].epb := tracker[t].epb;
          way[tracker[t].way].fresh := r.fresh;
          touch(tracker[t].way);
          reserved[tracker[t].way] := false;
          free_tracker(t);
        end;
      end;
      if !found then
        error "FILL_DATA with no FILL_READY outstanding";
      end;
    end;
    pop_request();
  end;

endruleset;

-- Slice: replacement tracker

ruleset t: tracker_t do

  rule "slice searches for a victim"
    tracker[t].phase = SEARCH
  ==>
  var w: way_or_none_t;
  begin
    if tracker[t].touch then
      reserved[tracker[t].way] := false;
      touch(tracker[t].way);
      tracker[t].touch := false;
      undefine tracker[t].way;
    end;
    w := victim(t);
    assert w != WAYS "search found no way";
    reserved[w] := true;
    tracker[t].way := w;
    if !way[w].valid then
      cover true "fill takes an invalid way";
      tracker[t].phase := VICTIM;
      tracker[t].drop := true;
    elsif tracker[t].presence < PRESENCE_LIMIT then
      tracker[t].presence := tracker[t].presence + 1;
      tracker[t].phase := QUERY;
      send_query(t, PRESENCE);
    else
      cover true "victim taken with an invalidation";
      tracker[t].phase := QUERY;
      send_query(t, INVALIDATE);
    end;
  end;

  rule "slice takes a query response"
    tracker[t].phase = QUERY & snoop[t].phase = S_ANSWER
  ==>
  begin
    if tracker[t].kind = PRESENCE then
      if snoop[t].present then
        cover true "presence answered present";
        tracker[t].touch := true;
        tracker[t].exclude[tracker[t].way] := true;
        tracker[t].phase := SEARCH;
      else
        tracker[t].phase := VICTIM;
        tracker[t].drop := false;
      end;
    else
      cover snoop[t].inner_dirty "invalidation of a modified inner copy";
      cover tracker[t].kind = INVALIDATE_REPEAT "repeated invalidation answered";
      tracker[t].phase := VICTIM;
      tracker[t].drop := snoop[t].inner_dirty;
    end;
    undefine tracker[t].kind;
    free_snoop(t);
  end;

  -- A presence answer with bad parity counts as present. An invalidation
  -- acknowledge with bad parity is repeated, and the snoop network answers
  -- the repeat with the inner_dirty that it stored.
  rule "slice takes a query response with bad parity"
    tracker[t].phase = QUERY & snoop[t].phase = S_ANSWER & errors_left > 0
  ==>
  begin
    errors_left := errors_left - 1;
    err_parity := true;
    if tracker[t].kind = PRESENCE then
      tracker[t].touch := true;
      tracker[t].exclude[tracker[t].way] := true;
      tracker[t].phase := SEARCH;
      undefine tracker[t].kind;
      free_snoop(t);
    else
      tracker[t].kind := INVALIDATE_REPEAT;
      snoop[t].kind := INVALIDATE_REPEAT;
    end;
  end;

  -- The dirty bit is read here, after any WRITE that crossed the queries.
  rule "slice evicts the victim"
    tracker[t].phase = VICTIM & response_count < RSP_DEPTH
  ==>
  var w: way_t;
  begin
    w := tracker[t].way;
    push_response(FILL_READY, tracker[t].line, tracker[t].src);
    response_queue[response_count - 1].wb := false;
    if way[w].valid then
      if way[w].dirty & !tracker[t].drop then
        cover true "dirty victim written back";
        response_queue[response_count - 1].wb := true;
        response_queue[response_count - 1].wb_line := way[w].line;
        response_queue[response_count - 1].wb_fresh := way[w].fresh;
      end;
      undefine way[w];
      way[w].valid := false;
    end;
    undefine tracker[t].drop;
    tracker[t].phase := READY;
  end;

endruleset;

-- Ring stop and home agent

rule "ring stop takes a response"
  response_count > 0
==>
var r: response_t;
begin
  r := response_queue[0];
  switch r.kind

  case DATA:
    assert copy[r.dst][r.line].read = SENT "DATA without a READ";
    assert r.fresh "a READ returned old data";
    copy[r.dst][r.line].state := V;
    copy[r.dst][r.line].fresh := r.fresh;
    copy[r.dst][r.line].read := NONE;

  case RETRY:
    assert copy[r.dst][r.line].read = SENT "RETRY without a READ";
    copy[r.dst][r.line].read := AGAIN;

  case READ_MISS:
    assert copy[r.dst][r.line].read = SENT "READ_MISS without a READ";
    copy[r.dst][r.line].read := MISSED;
    if home[r.line] = H_NONE then
      home[r.line] := H_WANT;
    end;
    assert home[r.line] != H_READY "READ_MISS after the FILL_READY of its line";

  case WRITE_ACK:
    assert copy[r.dst][r.line].write "WRITE_ACK without a WRITE";
    copy[r.dst][r.line].write := false;

  case WRITE_MISS:
    error "WRITE_MISS for a line that an inner cache wrote";

  case FILL_READY:
    assert home[r.line] = H_SENT "FILL_READY without a FILL";
    if r.wb then
      memory_fresh[r.wb_line] := r.wb_fresh;
    end;
    home[r.line] := H_READY;
  end;
  pop_response();
end;

ruleset x: line_t do

  rule "home agent sends a FILL"
    home[x] = H_WANT & request_count < QUEUE_DEPTH &
    fills_outstanding() < TRACKERS
  ==>
  var src: core_t;
  begin
    for c: core_t do
      if copy[c][x].read = MISSED then
        src := c;
      end;
    end;
    push_request(FILL, x, src);
    home[x] := H_SENT;
  end;

  rule "home agent sends FILL_DATA and the line"
    home[x] = H_READY & request_count < QUEUE_DEPTH
  ==>
  begin
    assert memory_fresh[x] "a fill read old data from memory";
    push_data(FILL_DATA, x, memory_fresh[x]);
    for c: core_t do
      if copy[c][x].read = MISSED then
        copy[c][x].state := V;
        copy[c][x].fresh := memory_fresh[x];
        copy[c][x].read := NONE;
      end;
    end;
    home[x] := H_NONE;
  end;

endruleset;

rule "nothing outstanding"
  quiescent()
==>
begin
end;

-- Properties

invariant "inclusion"
  forall c: core_t do forall x: line_t do
    copy[c][x].state != I ->
      (hit_way(x) != WAYS |
       exists t: tracker_t do tracker[t].phase = READY & tracker[t].line = x end)
  end end;

invariant "no lost write"
  forall x: line_t do
    memory_fresh[x] |
    (exists w: way_t do way[w].valid & way[w].line = x & way[w].fresh end) |
    (exists c: core_t do copy[c][x].state != I & copy[c][x].fresh end) |
    (exists i: 0..QUEUE_DEPTH-1 do
       i < request_count & request_queue[i].line = x &
       (request_queue[i].op = WRITE | request_queue[i].op = FILL_DATA) &
       request_queue[i].fresh
     end) |
    (exists i: 0..RSP_DEPTH-1 do
       i < response_count & response_queue[i].kind = FILL_READY &
       response_queue[i].wb & response_queue[i].wb_line = x & response_queue[i].wb_fresh
     end)
  end;

invariant "a clean line matches memory"
  forall w: way_t do
    (way[w].valid & !way[w].dirty & way[w].fresh) -> memory_fresh[way[w].line]
  end;

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

invariant "a reserved way belongs to one fill"
  forall w: way_t do
    reserved[w] =
      (exists t: tracker_t do
         (tracker[t].phase = QUERY | tracker[t].phase = VICTIM | tracker[t].phase = READY |
          (tracker[t].phase = SEARCH & tracker[t].touch)) &
         tracker[t].way = w
       end)
  end;

liveness "every transaction completes"
  quiescent();
