-- Bank tag pipeline, cycle by cycle: one set, two tag rows, two trackers

const
  WAYS: 3;
  ROW_WAYS: 2;
  ROWS: (WAYS + ROW_WAYS - 1) / ROW_WAYS;
  LINES: 4;
  TRACKERS: 2;
  PRESENCE_LIMIT: 1;
  HORIZON: 7;

type
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  row_t: 0..ROWS-1;
  line_t: scalarset(LINES);
  tracker_t: scalarset(TRACKERS);
  slot_t: 0..HORIZON-1;

  entry_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;
  set_t: array [way_t] of entry_t;

  op_t: enum {NOP, READ, WRITE, SEARCH, FINISH, COMMIT};
  command_t: record
    op: op_t;
    line: line_t;
    full: boolean;
    tracker: tracker_t;
    way: way_t;
    touch: boolean;
    exclude: array [way_t] of boolean;
  end;

  -- T1 tag read, T2 compare and forward, T3 update
  stage_t: 1..3;

  phase_t: enum {IDLE, WANT_SEARCH, SEARCHING, QUERY, WANT_FINISH, FINISHING,
                 WAIT_DATA, WANT_COMMIT};
  tracker_rec_t: record
    phase: phase_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    victim_valid: boolean;
    touch: boolean;
    exclude: array [way_t] of boolean;
    presence: 0..PRESENCE_LIMIT;
    invalidate: boolean;
  end;

var
  tags: set_t;
  used: array [way_t] of boolean;
  reserved: array [way_t] of boolean;

  pipe: array [stage_t] of command_t;
  read_row: set_t;
  compare_row: set_t;

  busy: array [slot_t] of boolean;
  tracker: array [tracker_t] of tracker_rec_t;

-- Rows

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  end;
  return a.line = b.line & a.dirty = b.dirty;
end;

function same_set(a: set_t; b: set_t): boolean;
begin
  return forall w: way_t do same_entry(a[w], b[w]) end;
end;

function writes_tags(op: op_t): boolean;
begin
  return op = WRITE | op = FINISH | op = COMMIT;
end;

function hit_way(row: set_t; line: line_t): way_or_none_t;
begin
  for w: way_t do
    if row[w].valid & row[w].line = line then
      return w;
    end;
  end;
  return WAYS;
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

-- EPB is left out: with every EPB clear the search is the NRU choice.
function victim(row: set_t; exclude: array [way_t] of boolean): way_or_none_t;
begin
  for w: way_t do
    if !reserved[w] & !exclude[w] & !row[w].valid then
      return w;
    end;
  end;
  for w: way_t do
    if !reserved[w] & !exclude[w] & !used[w] then
      return w;
    end;
  end;
  for w: way_t do
    if !reserved[w] & !exclude[w] then
      return w;
    end;
  end;
  return WAYS;
end;

-- Control: dispatch rules

function holds(t: tracker_t; w: way_t): boolean;
begin
  switch tracker[t].phase
  case QUERY, WANT_FINISH, FINISHING, WAIT_DATA, WANT_COMMIT:
    return tracker[t].way = w;
  case WANT_SEARCH, SEARCHING:
    return tracker[t].touch & tracker[t].way = w;
  else
    return false;
  end;
end;

function line_busy(line: line_t): boolean;
begin
  return exists t: tracker_t do
    (tracker[t].phase != IDLE & tracker[t].line = line) |
    ((tracker[t].phase = QUERY | tracker[t].phase = WANT_FINISH) &
     tracker[t].victim_valid & tracker[t].victim = line)
  end;
end;

function first_slot(op: op_t; full: boolean): slot_t;
begin
  if op = FINISH then
    return 4;
  end;
  return 3;
end;

function last_slot(op: op_t; full: boolean): slot_t;
begin
  if op = WRITE & !full then
    return 6;
  elsif op = FINISH then
    return 5;
  end;
  return 4;
end;

function uses_data(op: op_t): boolean;
begin
  return op = READ | op = WRITE | op = FINISH | op = COMMIT;
end;

function data_free(op: op_t; full: boolean): boolean;
begin
  if !uses_data(op) then
    return true;
  end;
  return forall k: slot_t do
    (k < first_slot(op, full) | k > last_slot(op, full)) | !busy[k]
  end;
end;

-- The tag macro is single-ported, so nothing is dispatched two cycles after
-- a command that may write tags. Its T1 read would meet that T3 write.
function tag_slot_free(): boolean;
begin
  return !writes_tags(pipe[2].op);
end;

procedure book(op: op_t; full: boolean);
begin
  if uses_data(op) then
    assert forall k: slot_t do k < first_slot(op, full) | !busy[k] end
      "data array used out of dispatch order";
    for k: slot_t do
      if k >= first_slot(op, full) & k <= last_slot(op, full) then
        busy[k] := true;
      end;
    end;
  end;
end;

procedure empty_stage(var c: command_t);
begin
  undefine c;
  c.op := NOP;
end;

procedure free_tracker(t: tracker_t);
begin
  undefine tracker[t];
  tracker[t].phase := IDLE;
end;

-- Bank: T3

function row_of(w: way_t): row_t;
begin
  return w / ROW_WAYS;
end;

-- A tag write rewrites the whole row of its way, because the macro has no
-- write mask.
procedure write_row(var next_tags: set_t; row: set_t; w: way_t);
begin
  for v: way_t do
    if row_of(v) = row_of(w) then
      next_tags[v] := row[v];
    end;
  end;
end;

procedure execute(var next_tags: set_t; var wrote: boolean; var wrote_row: row_t);
var c: command_t;
var row: set_t;
var w: way_or_none_t;
var t: tracker_t;
begin
  c := pipe[3];
  row := compare_row;
  wrote := false;
  next_tags := tags;
  if c.op = NOP then
    return;
  end;

  assert same_set(row, tags) "a command saw a stale tag row";

  switch c.op
  case READ:
    w := hit_way(row, c.line);
    if w != WAYS then
      touch(w);
    end;

  case WRITE:
    w := hit_way(row, c.line);
    if w != WAYS then
      cover pipe[2].op = FINISH "eviction one cycle after a write hit";
      row[w].dirty := true;
      write_row(next_tags, row, w);
      wrote := true;
      wrote_row := row_of(w);
      touch(w);
    end;

  case SEARCH:
    t := c.tracker;
    cover pipe[2].op = SEARCH & pipe[2].tracker != t "two searches one cycle apart";
    if c.touch then
      cover true "search after a present answer";
      reserved[c.way] := false;
      touch(c.way);
    end;
    if hit_way(row, c.line) != WAYS then
      cover true "fill of a line already present";
      free_tracker(t);
    else
      w := victim(row, c.exclude);
      assert w != WAYS "search found no way";
      assert forall u: tracker_t do u = t | !holds(u, w) end &
        (forall s: stage_t do pipe[s].op != COMMIT | pipe[s].way != w end)
        "two fills took one way";
      reserved[w] := true;
      tracker[t].way := w;
      tracker[t].touch := false;
      if !row[w].valid then
        tracker[t].victim_valid := false;
        tracker[t].phase := WANT_FINISH;
      else
        tracker[t].victim_valid := true;
        tracker[t].victim := row[w].line;
        tracker[t].invalidate := tracker[t].presence = PRESENCE_LIMIT;
        cover tracker[t].invalidate "victim taken without a presence query";
        if tracker[t].presence < PRESENCE_LIMIT then
          tracker[t].presence := tracker[t].presence + 1;
        end;
        tracker[t].phase := QUERY;
      end;
    end;

  case FINISH:
    t := c.tracker;
    assert reserved[c.way] "eviction of a way that is not reserved";
    if tracker[t].victim_valid then
      cover pipe[2].op = SEARCH "search one cycle after an eviction";
      assert row[c.way].valid & row[c.way].line = tracker[t].victim
        "eviction of a line other than the queried one";
    end;
    undefine row[c.way];
    row[c.way].valid := false;
    write_row(next_tags, row, c.way);
    wrote := true;
    wrote_row := row_of(c.way);
    tracker[t].phase := WAIT_DATA;
    undefine tracker[t].victim;
    undefine tracker[t].victim_valid;

  case COMMIT:
    assert reserved[c.way] & !row[c.way].valid "fill into a way that is not free";
    cover pipe[2].op = SEARCH & pipe[2].line = c.line "search for a line one cycle after its fill";
    row[c.way].valid := true;
    row[c.way].line := c.line;
    row[c.way].dirty := false;
    write_row(next_tags, row, c.way);
    wrote := true;
    wrote_row := row_of(c.way);
    touch(c.way);
    reserved[c.way] := false;
  end;
end;

-- One clock cycle of the bank, with the command that control dispatches in it

procedure clock(command: command_t);
var next_tags: set_t;
var wrote: boolean;
var wrote_row: row_t;
var forwarded: set_t;
begin
  execute(next_tags, wrote, wrote_row);

  if wrote then
    assert pipe[1].op = NOP "tag read and write in one cycle";
  end;

  -- Forward the T3 write into the row that T2 read a cycle before it.
  if pipe[2].op != NOP then
    forwarded := read_row;
    if wrote then
      for v: way_t do
        if row_of(v) = wrote_row then
          forwarded[v] := next_tags[v];
        end;
      end;
    end;
    cover !same_set(forwarded, read_row) "forwarding changed a row";
    compare_row := forwarded;
  else
    undefine compare_row;
  end;
  if pipe[1].op != NOP then
    read_row := tags;
  else
    undefine read_row;
  end;
  tags := next_tags;

  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  pipe[1] := command;

  for k: slot_t do
    if k < HORIZON - 1 then
      busy[k] := busy[k + 1];
    else
      busy[k] := false;
    end;
  end;
end;

startstate
begin
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    used[w] := false;
    reserved[w] := false;
  end;
  for s: stage_t do
    empty_stage(pipe[s]);
  end;
  undefine read_row;
  undefine compare_row;
  for k: slot_t do
    busy[k] := false;
  end;
  for t: tracker_t do
    free_tracker(t);
  end;
end;

-- Cycles

rule "idle cycle"
  true
==>
var c: command_t;
begin
  empty_stage(c);
  clock(c);
end;

ruleset l: line_t do
  rule "send READ"
    tag_slot_free() & data_free(READ, true) & !line_busy(l)
  ==>
  var c: command_t;
  begin
    empty_stage(c);
    c.op := READ;
    c.line := l;
    book(READ, true);
    clock(c);
  end;
endruleset;

ruleset l: line_t; full: boolean do
  rule "send WRITE"
    tag_slot_free() & data_free(WRITE, full)
  ==>
  var c: command_t;
  begin
    empty_stage(c);
    c.op := WRITE;
    c.line := l;
    c.full := full;
    book(WRITE, full);
    clock(c);
  end;
endruleset;

ruleset t: tracker_t do

  rule "send SEARCH"
    tag_slot_free() & tracker[t].phase = WANT_SEARCH
  ==>
  var c: command_t;
  begin
    empty_stage(c);
    c.op := SEARCH;
    c.line := tracker[t].line;
    c.tracker := t;
    c.touch := tracker[t].touch;
    if c.touch then
      c.way := tracker[t].way;
    end;
    c.exclude := tracker[t].exclude;
    tracker[t].phase := SEARCHING;
    clock(c);
  end;

  rule "send FINISH"
    tag_slot_free() & data_free(FINISH, true) & tracker[t].phase = WANT_FINISH
  ==>
  var c: command_t;
  begin
    empty_stage(c);
    c.op := FINISH;
    c.tracker := t;
    c.way := tracker[t].way;
    tracker[t].phase := FINISHING;
    book(FINISH, true);
    clock(c);
  end;

  rule "send COMMIT"
    tag_slot_free() & data_free(COMMIT, true) & tracker[t].phase = WANT_COMMIT
  ==>
  var c: command_t;
  begin
    empty_stage(c);
    c.op := COMMIT;
    c.tracker := t;
    c.line := tracker[t].line;
    c.way := tracker[t].way;
    book(COMMIT, true);
    free_tracker(t);
    clock(c);
  end;

endruleset;

-- Outside the bank: fills, query answers, fill data

ruleset t: tracker_t; l: line_t do
  rule "FILL accepted"
    tracker[t].phase = IDLE &
    (forall u: tracker_t do tracker[u].phase = IDLE | tracker[u].line != l end)
  ==>
  begin
    tracker[t].phase := WANT_SEARCH;
    tracker[t].line := l;
    tracker[t].touch := false;
    for w: way_t do
      tracker[t].exclude[w] := false;
    end;
    tracker[t].presence := 0;
  end;
endruleset;

ruleset t: tracker_t do

  rule "query answered present"
    tracker[t].phase = QUERY & !tracker[t].invalidate
  ==>
  begin
    tracker[t].touch := true;
    tracker[t].exclude[tracker[t].way] := true;
    undefine tracker[t].victim;
    undefine tracker[t].victim_valid;
    undefine tracker[t].invalidate;
    tracker[t].phase := WANT_SEARCH;
  end;

  rule "query answered absent or acknowledged"
    tracker[t].phase = QUERY
  ==>
  begin
    undefine tracker[t].invalidate;
    tracker[t].phase := WANT_FINISH;
  end;

  rule "FILL_DATA arrives"
    tracker[t].phase = WAIT_DATA
  ==>
  begin
    tracker[t].phase := WANT_COMMIT;
  end;

endruleset;

-- Properties

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  end end;

invariant "a reserved way is held by exactly one fill"
  forall w: way_t do
    reserved[w] ->
      (exists t: tracker_t do holds(t, w) end) |
      (exists s: stage_t do pipe[s].op = COMMIT & pipe[s].way = w end)
  end;
