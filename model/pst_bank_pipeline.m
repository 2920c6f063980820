-- one bank cycle by cycle: two pairs of two lines, one rule firing per clock edge

const
  WAYS: 2;
  PAIRS: 2;
  LINES: 4;
  QUEUE_DEPTH: 2;
  SKID_DEPTH: 2;
  HOLDOFF: 1;
  BANK_START: 3;
  FIRST_FLUSH_BOUND: 11;
  WINDOW_END: 12;
  DIRTYING: 2;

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
  update_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;
  flag_t: array [pair_t] of boolean;

var
  -- walk command from the sequencer
  walk_seq: boolean;
  walk_cycle: 0..WINDOW_END;

  -- update pipeline
  port_reg: update_t;
  write_reg: update_t;
  dirtying_left: 0..DIRTYING;
  macro: array [line_t] of boolean;

  -- tables
  summary: flag_t;
  marked: flag_t;
  walk_marks: flag_t;
  pass_pending: flag_t;
  since_flush: 0..HOLDOFF;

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

  -- first flush bound
  owed: array [line_t] of boolean;
  flush_seen: boolean;

function pair_of(line: line_t): pair_t;
begin
  return line / WAYS;
end;

function line_of(row: pair_t; way: way_t): line_t;
begin
  return row * WAYS + way;
end;

function bank_walk(): boolean;
begin
  return walk_seq & walk_cycle >= BANK_START;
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

-- dirty in the macro or in the update pipeline
function line_dirty(line: line_t): boolean;
begin
  if port_reg.valid & port_reg.line = line then
    return port_reg.dirty;
  elsif write_reg.valid & write_reg.line = line then
    return write_reg.dirty;
  else
    return macro[line];
  end;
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

function bank_done(): boolean;
begin
  return bank_walk()
       & (forall p: pair_t do !summary[p] end)
       & pipelines_empty() & !way_reg_valid & skid_count = 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

startstate "after init pass"
  walk_seq := false;
  undefine walk_cycle;
  undefine port_reg;
  port_reg.valid := false;
  undefine write_reg;
  write_reg.valid := false;
  dirtying_left := DIRTYING;
  for l: line_t do
    macro[l] := false;
  end;
  for p: pair_t do
    summary[p] := false;
    marked[p] := false;
  end;
  undefine walk_marks;
  undefine pass_pending;
  undefine since_flush;
  clear_stage(row_reg);
  clear_stage(macro_out);
  clear_stage(data_reg);
  undefine queue;
  queue_count := 0;
  way_reg_valid := false;
  undefine way_reg;
  undefine skid;
  skid_count := 0;
  undefine owed;
  undefine flush_seen;
end;

-- input 0 is idle, 1 to LINES a dirtying update, LINES+1 to 2*LINES a clean one
-- dirtying updates are limited a run, and clean updates come only for dirty lines, to bound the states
ruleset input: 0..2*LINES; ready: boolean; raise_walk: boolean do
rule "clock edge"
  (!raise_walk | !walk_seq)
  & (input = 0 | (input <= LINES & dirtying_left > 0) | (input > LINES & line_dirty(input - LINES - 1)))
==>
var
  handshake: boolean;
  walking: boolean;
  started: boolean;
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
begin
  walking := bank_walk();
  handshake := skid_count > 0 & ready;
  summary_next := summary;
  marked_next := marked;

  -- result of the read data register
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
      if summary[p] & !in_flight(p) then
        if !issue | (!preferred & marked[p]) then
          preferred := marked[p];
          issue := true;
          issue_row := p;
        end;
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

  -- way search, the register takes the lowest way of the head entry
  way_moves := way_reg_valid & skid_count < SKID_DEPTH;
  if new_entry then
    assert queue_count < QUEUE_DEPTH "way-search queue overflow";
    queue[queue_count] := entry;
    queue_count := queue_count + 1;
  end;
  if handshake then
    for i: 0..SKID_DEPTH-2 do
      if i + 1 < skid_count then
        skid[i] := skid[i+1];
      end;
    end;
    undefine skid[skid_count-1];
    skid_count := skid_count - 1;
  end;
  if way_moves then
    skid[skid_count] := way_reg;
    skid_count := skid_count + 1;
    way_reg_valid := false;
    undefine way_reg;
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

  -- update pipeline: macro write, then summary or mark, then port register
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
  undefine port_reg;
  port_reg.valid := false;
  if input > 0 then
    port_reg.valid := true;
    port_reg.line := (input - 1) % LINES;
    port_reg.dirty := input <= LINES;
    if port_reg.dirty then
      dirtying_left := dirtying_left - 1;
    end;
  end;
  if !write_reg.valid then
    undefine write_reg;
    write_reg.valid := false;
  end;
  summary := summary_next;
  marked := marked_next;

  -- walk command
  if raise_walk then
    walk_seq := true;
    walk_cycle := 0;
  elsif walk_seq & walk_cycle < WINDOW_END then
    walk_cycle := walk_cycle + 1;
  end;

  -- bank start freezes the marks and opens the first pass
  started := bank_walk() & !walking;
  if started then
    walk_marks := marked;
    pass_pending := summary;
    since_flush := HOLDOFF;
    for l: line_t do
      owed[l] := macro[l];
      if write_reg.valid & write_reg.line = l then
        owed[l] := write_reg.dirty;
      end;
    end;
    flush_seen := false;
  elsif walking then
    if handshake then
      since_flush := 0;
    elsif since_flush < HOLDOFF then
      since_flush := since_flush + 1;
    end;
    -- a pending pair whose bit was cleared by a read issued before bank start must not hold the pass open
    if (forall p: pair_t do !pass_pending[p] | !summary[p] end) & pipelines_empty() & since_flush = HOLDOFF then
      pass_pending := summary;
    end;
  end;

  -- first flush bound, counted from the sequencer's walk register
  if walk_seq & walk_cycle >= BANK_START & walk_cycle <= FIRST_FLUSH_BOUND then
    if port_reg.valid & !port_reg.dirty then
      owed[port_reg.line] := false;
    end;
    flush_seen := flush_seen | skid_count > 0;
    if walk_cycle = FIRST_FLUSH_BOUND then
      assert flush_seen | (forall l: line_t do !owed[l] end) "first flush later than cycle 11";
      undefine owed;
      undefine flush_seen;
    end;
  end;
end;
end;

invariant "summary covers dirty lines"
  forall l: line_t do
    (macro[l] | (write_reg.valid & write_reg.line = l & write_reg.dirty))
    -> summary[pair_of(l)]
  end;

liveness "bank can finish the walk"
  bank_done();
