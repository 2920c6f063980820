-- messages between one tag pipe, its slices, its bank and the sequencer
-- one bank of two pairs with two lines each, one core, one DRAM channel, one column

const
  WAYS: 2;
  PAIRS: 2;
  LINES: 4;
  UPDATE_DEPTH: 2;
  WRITES: 2;

type
  line_t: 0..LINES-1;
  pair_t: 0..PAIRS-1;
  phase_t: enum { IDLE, CORE_FLUSH, LLC_WALK, DRAM_DRAIN, DONE };
  update_t: record
    line: line_t;
    dirty: boolean;
  end;

var
  -- sequencer
  phase: phase_t;
  core_req: boolean;
  walk_cmd: boolean;
  drain_req: boolean;
  token_fell: boolean;
  sw_walk: boolean;
  resting: boolean;

  -- core
  core_ack: boolean;
  writes_left: 0..WRITES;

  -- llc slice
  llc_dirty: array [line_t] of boolean;

  -- dram channel
  drain_ack: boolean;
  write_queued: array [line_t] of boolean;
  write_covered: array [line_t] of boolean;

  -- tag pipe to the update pins
  update_queue: array [0..UPDATE_DEPTH-1] of update_t;
  update_count: 0..UPDATE_DEPTH;

  -- update taken at the pins, in the update slice or the port register, not yet in the summary
  port_valid: boolean;
  port: update_t;

  -- flush slice, seen by the bank through the partition's flush_empty register
  in_slice: array [line_t] of boolean;
  flush_empty_q: boolean;
  slice_fired: boolean;

  -- bank, with the way search standing for the queue, the pick register and the skid buffer
  tracked: array [line_t] of boolean;
  summary: array [pair_t] of boolean;
  way_search: array [line_t] of boolean;
  walk_q: boolean;
  token_q: boolean;

function pair_of(line: line_t): pair_t;
begin
  return line / WAYS;
end;

-- not done in the cycle after a flush handshake into the slice, which flush_empty_q does not show yet
function bank_done(): boolean;
begin
  return walk_q
       & (forall p: pair_t do !summary[p] end)
       & (forall l: line_t do !way_search[l] end)
       & flush_empty_q & !slice_fired;
end;

function slice_empty(): boolean;
begin
  return forall l: line_t do !in_slice[l] end;
end;

function pair_in_flight(p: pair_t): boolean;
begin
  return exists l: line_t do pair_of(l) = p & way_search[l] end;
end;

function pair_dirty(p: pair_t): boolean;
begin
  return exists l: line_t do pair_of(l) = p & tracked[l] end;
end;

function dirty_update_waiting(): boolean;
begin
  return exists i: 0..UPDATE_DEPTH-1 do i < update_count & update_queue[i].dirty end;
end;

procedure push_update(line: line_t; dirty: boolean);
begin
  assert update_count < UPDATE_DEPTH "update queue overflow";
  update_queue[update_count].line := line;
  update_queue[update_count].dirty := dirty;
  update_count := update_count + 1;
end;

procedure pop_update();
begin
  for i: 0..UPDATE_DEPTH-2 do
    if i + 1 < update_count then
      update_queue[i] := update_queue[i+1];
    end;
  end;
  undefine update_queue[update_count-1];
  update_count := update_count - 1;
end;

-- the sequencer sees the token every cycle, so a fall between two of its steps is kept
procedure hop_token(token: boolean);
begin
  if token_q & !token then
    switch phase
    case DRAM_DRAIN:
      token_fell := true;
    case LLC_WALK, DONE, IDLE, CORE_FLUSH:
    else
      error "token fall in unexpected phase";
    end;
  end;
  token_q := token;
end;

startstate "after init pass"
  phase := IDLE;
  core_req := false;
  walk_cmd := false;
  drain_req := false;
  token_fell := false;
  sw_walk := false;
  resting := false;
  core_ack := false;
  writes_left := WRITES;
  drain_ack := false;
  for l: line_t do
    llc_dirty[l] := false;
    write_queued[l] := false;
    write_covered[l] := false;
    tracked[l] := false;
    way_search[l] := false;
    in_slice[l] := false;
  end;
  for p: pair_t do
    summary[p] := false;
  end;
  undefine update_queue;
  update_count := 0;
  port_valid := false;
  undefine port;
  flush_empty_q := true;
  slice_fired := false;
  walk_q := false;
  token_q := false;
end;

-- core write-backs, a few a sequence to bound the states
ruleset l: line_t do
  rule "core writes back"
    writes_left > 0 & update_count < UPDATE_DEPTH
    & (phase = IDLE | (phase = CORE_FLUSH & !core_ack))
  ==>
    writes_left := writes_left - 1;
    llc_dirty[l] := true;
    push_update(l, true);
  end;
end;

-- the ack waits until every write-back of the core has completed its update handshake
rule "core acks"
  core_req & !core_ack
  & !dirty_update_waiting()
==>
  core_ack := true;
end;

rule "core drops ack"
  !core_req & core_ack
==>
  core_ack := false;
end;

-- llc slice and tag pipe
ruleset l: line_t do
  rule "llc evicts"
    llc_dirty[l] & update_count < UPDATE_DEPTH
  ==>
    llc_dirty[l] := false;
    write_queued[l] := true;
    push_update(l, false);
  end;
end;

-- the order of a pipe's flushes is free, and two flushes of one line in the slice are taken as one
ruleset l: line_t do
  rule "tag pipe takes flush"
    in_slice[l] & update_count < UPDATE_DEPTH
  ==>
    if llc_dirty[l] then
      llc_dirty[l] := false;
      write_queued[l] := true;
    end;
    push_update(l, false);
    in_slice[l] := false;
  end;
end;

-- the channel writes only while draining, the latest that it may
ruleset l: line_t do
  rule "dram writes"
    write_queued[l] & drain_req
  ==>
    write_queued[l] := false;
    write_covered[l] := false;
  end;
end;

rule "dram acks drain"
  drain_req & !drain_ack
  & (forall l: line_t do !write_covered[l] end)
==>
  assert phase = DRAM_DRAIN "drain request outside the drain";
  drain_ack := true;
end;

rule "dram drops ack"
  !drain_req & drain_ack
==>
  drain_ack := false;
end;

-- bank
rule "update pins accept"
  update_count > 0 & !port_valid
==>
  port := update_queue[0];
  port_valid := true;
  pop_update();
end;

rule "update reaches summary"
  port_valid
==>
  tracked[port.line] := port.dirty;
  if port.dirty then
    summary[pair_of(port.line)] := true;
  end;
  port_valid := false;
  undefine port;
end;

ruleset p: pair_t do
  rule "walker reads pair"
    summary[p] & !pair_in_flight(p) & (walk_q | !pair_dirty(p))
  ==>
    if pair_dirty(p) then
      for l: line_t do
        if pair_of(l) = p then
          way_search[l] := tracked[l];
        end;
      end;
    else
      summary[p] := false;
    end;
  end;
end;

-- Once the walk has fallen, a line of the way search was either in the queue, which drops it, or picked,
-- which keeps it offered. The model lets it go either way.
ruleset l: line_t do
  rule "slice takes flush"
    way_search[l]
  ==>
    in_slice[l] := true;
    slice_fired := true;
    way_search[l] := false;
  end;

  rule "way search drops pair"
    way_search[l] & !walk_q
  ==>
    way_search[l] := false;
  end;
end;

rule "partition registers flush_empty"
  flush_empty_q != slice_empty() | slice_fired
==>
  flush_empty_q := slice_empty();
  slice_fired := false;
end;

rule "bank samples walk"
  walk_q != walk_cmd
==>
  walk_q := walk_cmd;
end;

rule "hop carries token"
  token_q != bank_done()
==>
  hop_token(bank_done());
end;

-- sequencer
rule "warning"
  phase = IDLE
==>
  assert !core_ack & !drain_ack "handshake not at rest";
  phase := CORE_FLUSH;
  core_req := true;
end;

rule "core flush ends"
  phase = CORE_FLUSH & core_ack
==>
  core_req := false;
  walk_cmd := walk_cmd | !resting;
  phase := LLC_WALK;
end;

rule "walk command rises after the rest"
  phase = LLC_WALK & !walk_cmd & !resting
==>
  walk_cmd := true;
end;

-- software walk, which a warning keeps running to DONE
ruleset request: boolean do
  rule "software writes sw_walk"
    phase = IDLE & sw_walk != request
  ==>
    sw_walk := request;
  end;
end;

rule "walk command follows sw_walk"
  (phase = IDLE | phase = CORE_FLUSH) & sw_walk & !walk_cmd & !resting
==>
  walk_cmd := true;
end;

rule "software walk ends"
  phase = IDLE & !sw_walk & walk_cmd
==>
  walk_cmd := false;
  resting := true;
end;

rule "walk rest ends"
  resting
==>
  resting := false;
end;

-- the token hold spans the hop chain, the update slice and the update pipeline, so the column is taken as done
-- only when all have settled
rule "column done"
  phase = LLC_WALK & token_q & token_q = bank_done() & walk_q = walk_cmd & !port_valid
==>
  assert !drain_ack "drain ack before request";
  for l: line_t do
    write_covered[l] := write_queued[l];
  end;
  token_fell := false;
  drain_req := true;
  phase := DRAM_DRAIN;
end;

rule "token fell in drain"
  phase = DRAM_DRAIN & drain_req & token_fell
==>
  drain_req := false;
end;

rule "drain retried"
  phase = DRAM_DRAIN & !drain_req & !drain_ack
==>
  token_fell := false;
  phase := LLC_WALK;
end;

rule "drain complete"
  phase = DRAM_DRAIN & drain_req & drain_ack & !token_fell
==>
  for l: line_t do
    assert !llc_dirty[l] "dirty line left at done";
    assert !write_queued[l] "write-back not in dram at done";
  end;
  drain_req := false;
  walk_cmd := false;
  resting := true;
  phase := DONE;
end;

rule "warning ends"
  phase = DONE & !drain_ack & !core_ack
==>
  writes_left := WRITES;
  phase := IDLE;
end;

-- tracking follows the llc once no update for the line is queued
invariant "tracked bit matches llc"
  forall l: line_t do
    (!port_valid | port.line != l)
    & (forall i: 0..UPDATE_DEPTH-1 do i >= update_count | update_queue[i].line != l end)
    -> tracked[l] = llc_dirty[l]
  end;

invariant "summary covers tracked lines"
  forall l: line_t do tracked[l] -> summary[pair_of(l)] end;

invariant "done with a flush held"
  bank_done() -> forall l: line_t do !way_search[l] & !in_slice[l] end;

invariant "drain ack only in drain"
  drain_ack -> (phase = DRAM_DRAIN | phase = DONE);

liveness "sequence can finish"
  phase = DONE;

