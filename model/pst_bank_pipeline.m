-- one bank and its tag pipe's slices cycle by cycle: two pairs of two lines, one rule firing per clock edge

const
  WAYS: 2;
  PAIRS: 2;
  LINES: 4;
  QUEUE_DEPTH: 2;
  SKID_DEPTH: 2;
  SLICE_DEPTH: 2;
  -- scaled down: the hold-off to 3 cycles and the walk rest to the scrub of two pairs and the walk's two cycles
  -- to the banks. ROUND_TRIP is the tag pipe's longest time from a flush handshake to its clean update, both
  -- at the pins, which is the hold-off less the slice's cycle.
  HOLDOFF: 3;
  ROUND_TRIP: 2;
  WALK_REST: 4;
  FIRST_FLUSH_BOUND: 11;
  DIRTYING: 2;
  WALKS: 2;
  IDLE: 0;
  ANSWER: 2 * LINES + 1;

type
  line_t: 0..LINES-1;
  pair_t: 0..PAIRS-1;
  way_t: 0..WAYS-1;
  bits_t: array [way_t] of boolean;
  stage_t: record
    valid: boolean;
    row: pair_t;
    sticky: boolean;
    bits: bits_t;
  end;
  entry_t: record
    row: pair_t;
    bits: bits_t;
  end;
  -- answer marks the clean update that answers a flush
  update_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    answer: boolean;
  end;
  due_t: record
    line: line_t;
    age: 1..ROUND_TRIP;
  end;
  flag_t: array [pair_t] of boolean;
  line_flag_t: array [line_t] of boolean;

var
  -- walk command: sequencer, spine repeater, partition input, bank register
  walk_seq: boolean;
  walk_rep: boolean;
  walk_in: boolean;
  walk_q: boolean;
  walk_cycle: 0..FIRST_FLUSH_BOUND;
  rest_left: 0..WALK_REST-1;
  walks_left: 0..WALKS;

  -- update slice and update pipeline
  capture: update_t;
  port_reg: update_t;
  write_reg: update_t;
  dirtying_left: 0..DIRTYING;
  macro: line_flag_t;

  -- tables
  summary: flag_t;
  marked: flag_t;
  walk_marks: flag_t;
  pass_pending: flag_t;
  holdoff: 0..HOLDOFF;
  done_q: boolean;

  -- read pipeline
  row_reg: stage_t;
  macro_out: stage_t;
  data_reg: stage_t;

  -- way search and flush port
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  way_reg_valid: boolean;
  way_reg: line_t;
  skid: array [0..SKID_DEPTH-1] of line_t;
  skid_count: 0..SKID_DEPTH;
  skid_fire: boolean;

  -- flush slice
  slice: array [0..SLICE_DEPTH-1] of line_t;
  slice_count: 0..SLICE_DEPTH;
  flush_empty_q: boolean;

  -- tag pipe: the llc's lines and the flushes it still has to answer
  llc: line_flag_t;
  due: array [0..ROUND_TRIP-1] of due_t;
  due_count: 0..ROUND_TRIP;

  -- dirty at the pins with no flush taken there since
  unflushed: line_flag_t;

  -- first flush bound
  owed: line_flag_t;
  flush_seen: boolean;

function pair_of(line: line_t): pair_t;
begin
  return line / WAYS;
end;

function line_of(row: pair_t; way: way_t): line_t;
begin
  return row * WAYS + way;
end;

function any_bit(bits: bits_t): boolean;
begin
  return exists w: way_t do bits[w] end;
end;

-- dirtying update at its summary stage on this edge
function hits(row: pair_t): boolean;
begin
  return port_reg.valid & port_reg.dirty & pair_of(port_reg.line) = row;
end;

function in_flight(p: pair_t): boolean;
begin
  return (row_reg.valid & row_reg.row = p)
       | (macro_out.valid & macro_out.row = p)
       | (data_reg.valid & data_reg.row = p)
       | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].row = p end);
end;

function reads_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if row_reg.valid then n := n + 1; end;
  if macro_out.valid then n := n + 1; end;
  if data_reg.valid then n := n + 1; end;
  return n;
end;

function pipelines_empty(): boolean;
begin
  return !row_reg.valid & !macro_out.valid & !data_reg.valid & queue_count = 0;
end;

function flush_held(): boolean;
begin
  return way_reg_valid | skid_count > 0 | slice_count > 0;
end;

-- the tag pipe must answer its oldest flush on this edge
function answer_forced(): boolean;
begin
  return due_count > 0 & due[0].age = ROUND_TRIP;
end;

-- a dirtying update not yet at its summary stage
function dirtying_ahead(line: line_t): boolean;
begin
  return (capture.valid & capture.dirty & capture.line = line)
       | (port_reg.valid & port_reg.dirty & port_reg.line = line);
end;

function answer_ahead(): boolean;
begin
  return (capture.valid & capture.answer) | (port_reg.valid & port_reg.answer);
end;

function input_allowed(input: 0..ANSWER): boolean;
begin
  if input = ANSWER then
    return due_count > 0;
  elsif answer_forced() then
    return false;
  elsif input = IDLE then
    return true;
  elsif input <= LINES then
    return dirtying_left > 0;
  else
    return llc[input - LINES - 1];
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

startstate "after init pass"
  walk_seq := false;
  walk_rep := false;
  walk_in := false;
  walk_q := false;
  undefine walk_cycle;
  rest_left := 0;
  walks_left := WALKS;
  clear_update(capture);
  clear_update(port_reg);
  clear_update(write_reg);
  dirtying_left := DIRTYING;
  for l: line_t do
    macro[l] := false;
    llc[l] := false;
    unflushed[l] := false;
  end;
  for p: pair_t do
    summary[p] := false;
    marked[p] := false;
  end;
  undefine walk_marks;
  undefine pass_pending;
  holdoff := 0;
  done_q := false;
  clear_stage(row_reg);
  clear_stage(macro_out);
  clear_stage(data_reg);
  undefine queue;
  queue_count := 0;
  way_reg_valid := false;
  undefine way_reg;
  undefine skid;
  skid_count := 0;
  skid_fire := false;
  undefine slice;
  slice_count := 0;
  flush_empty_q := true;
  undefine due;
  due_count := 0;
  undefine owed;
  undefine flush_seen;
end;

-- input at the update pins: IDLE, 1 to LINES a dirtying update, LINES+1 to 2*LINES an eviction, ANSWER the
-- clean update for the oldest flush taken. ready is tp_flush_ready. walk_move 1 raises the sequencer's walk
-- command and 2 drops it. To bound the states, dirtying updates are limited a run, evictions come only for
-- dirty lines, and the walk command rises at most twice and falls only between the two walks.
ruleset input: 0..ANSWER; ready: boolean; walk_move: 0..2 do
rule "clock edge"
  input_allowed(input)
  & (walk_move != 1 | (!walk_seq & rest_left = 0 & walks_left > 0))
  & (walk_move != 2 | (walk_seq & walks_left > 0))
==>
var
  walking: boolean;
  started: boolean;
  stopped: boolean;
  handshake: boolean;
  pin_take: boolean;
  taken_line: line_t;
  done_next: boolean;
  row_next: stage_t;
  macro_next: stage_t;
  data_next: stage_t;
  summary_next: flag_t;
  marked_next: flag_t;
  new_entry: boolean;
  entry: entry_t;
  issue: boolean;
  issue_row: pair_t;
  preferred: boolean;
  way_moves: boolean;
  head: entry_t;
  taken: boolean;
  line_taken: line_t;
  sticky: boolean;
  pin_update: update_t;
begin
  walking := walk_q;
  started := walk_in & !walk_q;
  stopped := !walk_in & walk_q;

  -- done register, from the partition's view of the slice
  done_next := walk_in & walk_q
             & (forall p: pair_t do !summary[p] end)
             & pipelines_empty() & !way_reg_valid & skid_count = 0
             & !(port_reg.valid & port_reg.dirty)
             & flush_empty_q & !skid_fire;

  -- flush handshakes at the partition and at the pins
  handshake := skid_count > 0 & slice_count < SLICE_DEPTH;
  pin_take := slice_count > 0 & ready;
  undefine taken_line;
  if pin_take then
    taken_line := slice[0];
  end;

  -- hold-off reloads after the bank's own handshake and while the slice is seen holding a flush
  if skid_fire | !flush_empty_q then
    holdoff := HOLDOFF;
  elsif holdoff > 0 then
    holdoff := holdoff - 1;
  end;
  flush_empty_q := slice_count = 0;
  skid_fire := handshake;

  summary_next := summary;
  marked_next := marked;

  -- result of the read data register, judged by the mode at this edge
  new_entry := false;
  undefine entry;
  if data_reg.valid then
    sticky := data_reg.sticky | hits(data_reg.row);
    if !any_bit(data_reg.bits) then
      if !sticky then
        summary_next[data_reg.row] := false;
      end;
    elsif walking then
      new_entry := true;
      entry.row := data_reg.row;
      entry.bits := data_reg.bits;
    end;
  end;

  -- read pipeline advances, the macro returns old data on a same-edge write
  clear_stage(data_next);
  if macro_out.valid then
    data_next := macro_out;
    data_next.sticky := macro_out.sticky | hits(macro_out.row);
  end;
  clear_stage(macro_next);
  if row_reg.valid then
    macro_next.valid := true;
    macro_next.row := row_reg.row;
    macro_next.sticky := row_reg.sticky | hits(row_reg.row);
    for w: way_t do
      macro_next.bits[w] := macro[line_of(row_reg.row, w)];
    end;
  end;

  -- summary search
  issue := false;
  undefine issue_row;
  if walking then
    if queue_count + reads_in_flight() < QUEUE_DEPTH then
      for p: pair_t do
        if summary[p] & pass_pending[p] & !in_flight(p) then
          if !issue | (preferred & !walk_marks[p]) then
            preferred := walk_marks[p];
            issue := true;
            issue_row := p;
          end;
        end;
      end;
    end;
  else
    for p: pair_t do
      if !issue & marked[p] & !in_flight(p) then
        issue := true;
        issue_row := p;
      end;
    end;
  end;
  clear_stage(row_next);
  if issue then
    row_next.valid := true;
    row_next.row := issue_row;
    row_next.sticky := hits(issue_row);
    marked_next[issue_row] := false;
    if walking then
      pass_pending[issue_row] := false;
    end;
  end;
  row_reg := row_next;
  macro_out := macro_next;
  data_reg := data_next;

  way_moves := way_reg_valid & skid_count < SKID_DEPTH;

  -- flush slice: the pins take the head, the partition's handshake fills behind it
  if pin_take then
    for i: 0..SLICE_DEPTH-2 do
      if i + 1 < slice_count then
        slice[i] := slice[i+1];
      end;
    end;
    undefine slice[slice_count-1];
    slice_count := slice_count - 1;
  end;
  if handshake then
    slice[slice_count] := skid[0];
    slice_count := slice_count + 1;
    for i: 0..SKID_DEPTH-2 do
      if i + 1 < skid_count then
        skid[i] := skid[i+1];
      end;
    end;
    undefine skid[skid_count-1];
    skid_count := skid_count - 1;
  end;

  -- way search, the register takes the lowest way of the head entry
  if way_moves then
    skid[skid_count] := way_reg;
    skid_count := skid_count + 1;
    way_reg_valid := false;
    undefine way_reg;
  end;
  if walking then
    if new_entry then
      assert queue_count < QUEUE_DEPTH "way-search queue overflow";
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
    end;
    if !way_reg_valid & queue_count > 0 then
      head := queue[0];
      taken := false;
      for w: way_t do
        if !taken & head.bits[w] then
          taken := true;
          line_taken := line_of(head.row, w);
          head.bits[w] := false;
        end;
      end;
      way_reg_valid := true;
      way_reg := line_taken;
      if any_bit(head.bits) then
        queue[0] := head;
      else
        for i: 0..QUEUE_DEPTH-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i+1];
          end;
        end;
        undefine queue[queue_count-1];
        queue_count := queue_count - 1;
      end;
    end;
  else
    -- the queue empties once the walk has fallen, and only the held flushes stay
    undefine queue;
    queue_count := 0;
  end;

  -- tag pipe: answers go in order, and the flush taken now waits for its answer
  if input = ANSWER then
    undefine pin_update;
    pin_update.valid := true;
    pin_update.line := due[0].line;
    pin_update.dirty := false;
    pin_update.answer := true;
    for i: 0..ROUND_TRIP-2 do
      if i + 1 < due_count then
        due[i] := due[i+1];
      end;
    end;
    undefine due[due_count-1];
    due_count := due_count - 1;
  elsif input > IDLE then
    pin_update.valid := true;
    pin_update.line := (input - 1) % LINES;
    pin_update.dirty := input <= LINES;
    pin_update.answer := false;
  else
    clear_update(pin_update);
  end;
  for i: 0..ROUND_TRIP-1 do
    if i < due_count then
      due[i].age := due[i].age + 1;
    end;
  end;
  if pin_take then
    due[due_count].line := taken_line;
    due[due_count].age := 1;
    due_count := due_count + 1;
    unflushed[taken_line] := false;
  end;

  -- llc state follows the updates at the pins, a flush taken on the same edge counting as the earlier
  if pin_update.valid then
    llc[pin_update.line] := pin_update.dirty;
    unflushed[pin_update.line] := pin_update.dirty;
    if pin_update.dirty then
      dirtying_left := dirtying_left - 1;
    end;
  end;

  -- update pipeline: macro write, then summary or mark, then port register, then slice
  if write_reg.valid then
    macro[write_reg.line] := write_reg.dirty;
  end;
  if port_reg.valid then
    if port_reg.dirty then
      summary_next[pair_of(port_reg.line)] := true;
    else
      marked_next[pair_of(port_reg.line)] := true;
    end;
  end;
  write_reg := port_reg;
  if write_reg.valid then
    undefine write_reg.answer;
  else
    clear_update(write_reg);
  end;
  port_reg := capture;
  capture := pin_update;
  summary := summary_next;
  marked := marked_next;

  -- walk command
  walk_q := walk_in;
  walk_in := walk_rep;
  walk_rep := walk_seq;
  if rest_left > 0 then
    rest_left := rest_left - 1;
  end;
  if walk_move = 1 then
    walk_seq := true;
    walks_left := walks_left - 1;
    walk_cycle := 0;
  elsif walk_move = 2 then
    walk_seq := false;
    rest_left := WALK_REST - 1;
    undefine walk_cycle;
    undefine owed;
    undefine flush_seen;
  elsif walk_seq & !isundefined(walk_cycle) then
    walk_cycle := walk_cycle + 1;
  end;

  -- bank start freezes the marks and opens the first pass
  if started then
    walk_marks := marked;
    pass_pending := summary;
  elsif stopped then
    undefine walk_marks;
    undefine pass_pending;
  elsif walking then
    -- A pending pair whose bit was cleared by a read issued before bank start must not hold the pass open.
    -- Every flush taken at the pins must have its clean update in the macro by the pass's first read.
    if (forall p: pair_t do !pass_pending[p] | !summary[p] end) & pipelines_empty()
       & !way_reg_valid & skid_count = 0 & !skid_fire & flush_empty_q & holdoff = 0 then
      assert slice_count = 0 & due_count = 0 & !answer_ahead() "pass restarted before every flush was answered";
      pass_pending := summary;
    end;
  end;

  done_q := done_next;

  -- first flush bound at the pins for the lines dirty there when the sequencer's walk register rises
  if !isundefined(walk_cycle) then
    if walk_cycle = 0 then
      owed := llc;
      flush_seen := false;
    elsif pin_update.valid & !pin_update.dirty then
      owed[pin_update.line] := false;
    end;
    flush_seen := flush_seen | slice_count > 0;
    if flush_seen | (forall l: line_t do !owed[l] end) then
      undefine walk_cycle;
      undefine owed;
      undefine flush_seen;
    else
      assert walk_cycle < FIRST_FLUSH_BOUND "first flush at the pins later than cycle 11";
    end;
  end;
end;
end;

invariant "summary covers dirty lines"
  forall l: line_t do
    (macro[l] | (write_reg.valid & write_reg.line = l & write_reg.dirty))
    -> summary[pair_of(l)]
  end;

invariant "done with a flush held"
  done_q -> !flush_held();

invariant "done with a dirty line not flushed"
  done_q -> forall l: line_t do unflushed[l] -> dirtying_ahead(l) end;

liveness "bank can finish the walk"
  done_q;
