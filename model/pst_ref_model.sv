package pst_ref_model;

  localparam int PIPES = 64;
  localparam int PARTITIONS = 8;
  localparam int PIPES_PER_PARTITION = 8;
  localparam int SETS_PER_PIPE = 1024;
  localparam int WAYS = 15;
  localparam int ROWS = 128;
  localparam int LINES_PER_PIPE = SETS_PER_PIPE * WAYS;
  localparam int LINES = PIPES * LINES_PER_PIPE;
  localparam int CORES = 32;
  localparam int CHANNELS = 8;

  // bounds of the specification, each under its heading in the plan or the interface
  // Walk command to first flush: the bank's walk register, the pipeline's first flush at the die pins and the bound
  localparam int BANK_WALK_DELAY = 3;
  localparam int FIRST_FLUSH_PIPELINE = 9;
  localparam int FIRST_FLUSH_BOUND = 11;
  localparam int WALK_END_BOUND = 15370;
  // Walk passes: the pass hold-off, the way-search queue's depth in pairs, and the line of a dirtying update
  // that starts a pass after the hold-off at the die pins, in cycles after the update's handshake there
  localparam int HOLDOFF = 64;
  localparam int QUEUE_DEPTH = 3;
  localparam int PASS_START_BOUND = 10;
  // Walker: stages from the read row register to the read data register
  localparam int READ_STAGES = 2;
  // Walk rest
  localparam int WALK_REST = 130;
  // Tag-pipe ports: flushes that a pipe may still offer after the walk command falls
  localparam int HELD_FLUSHES = 5;
  // Tag-pipe slices: one cycle of latency in each direction
  localparam int SLICE_LATENCY = 1;
  // Update pipeline: port register to write register, where the summary bit or the mark is set
  localparam int UPDATE_TO_SUMMARY = 1;
  // Sequencer: the sequence starts at most this many cycles after the warning rises at the pin
  localparam int SEQUENCE_START_BOUND = 4;
  // Limits, deadline and DONE: edges from the one at which ELAPSED reaches DEADLINE to the rise of pf_miss
  localparam int MISS_LATENCY = 2;
  // Initialization pass: rows written, and the rise of upd_ready after the rise of rst_n at the pin
  localparam int INIT_ROWS = 128;
  localparam int INIT_READY_BOUND = 140;
  // Resets: the core reset's path, a synchronised-assertion stage, the spine's repeater and two pipeline stages
  localparam int RESET_ASSERT_STAGE = 1;
  localparam int RESET_REPEATER = 1;
  localparam int RESET_PIPELINE = 2;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_CORE_MASK = 12'h00C;
  localparam bit [11:0] ADDR_CORE_LIMIT = 12'h010;
  localparam bit [11:0] ADDR_WALK_LIMIT = 12'h014;
  localparam bit [11:0] ADDR_DRAIN_LIMIT = 12'h018;
  localparam bit [11:0] ADDR_DEADLINE = 12'h01C;
  localparam bit [11:0] ADDR_ELAPSED = 12'h020;
  localparam bit [11:0] ADDR_CORE_MISS = 12'h024;
  localparam bit [11:0] ADDR_DRAIN_MISS = 12'h028;
  localparam bit [11:0] ADDR_FLUSH_LEFT = 12'h02C;
  localparam bit [11:0] ADDR_FLUSH_RIGHT = 12'h030;
  localparam bit [11:0] ADDR_DROPS = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h5053_5401;
  localparam bit [31:0] CORE_MASK_RESET = 32'hFFFF_FFFF;
  localparam bit [31:0] CORE_LIMIT_RESET = 32'h0000_4000;
  localparam bit [31:0] WALK_LIMIT_RESET = 32'h0010_0000;
  localparam bit [31:0] DRAIN_LIMIT_RESET = 32'h0000_4000;
  localparam bit [31:0] DEADLINE_RESET = 32'h0020_0000;

  // sequencer states as STATUS[2:0] shows them
  localparam bit [2:0] STATE_IDLE = 3'd0;
  localparam bit [2:0] STATE_CORE_FLUSH = 3'd1;
  localparam bit [2:0] STATE_LLC_WALK = 3'd2;
  localparam bit [2:0] STATE_DRAM_DRAIN = 3'd3;
  localparam bit [2:0] STATE_DONE = 3'd4;

  // STATUS fields
  localparam int STATUS_MISS = 3;
  localparam int STATUS_CORE_TIMEOUT = 4;
  localparam int STATUS_WALK_TIMEOUT = 5;
  localparam int STATUS_DRAIN_TIMEOUT = 6;
  localparam int STATUS_LEFT_DONE = 7;
  localparam int STATUS_RIGHT_DONE = 8;
  localparam int STATUS_FINAL_DRAIN = 9;

  // set and word fields
  function automatic bit [10:0] set_of(int pipe, int row, int macro, int field);
    bit [10:0] set;
    set[10:4] = row[6:0];
    set[3:2] = field[1:0];
    set[1] = macro[0];
    set[0] = pipe[0];
    return set;
  endfunction

  // sets of one pipe numbered 0 to 1023, in set order
  function automatic bit [10:0] set_by_index(int pipe, int index);
    return {index[9:0], pipe[0]};
  endfunction

  function automatic bit [15:0] update_word(bit [10:0] set, int way, bit dirty);
    return {dirty, way[3:0], set};
  endfunction

  function automatic bit [14:0] flush_word(bit [10:0] set, int way);
    return {way[3:0], set};
  endfunction

  function automatic bit line_is_valid(int pipe, bit [10:0] set, int way);
    return way != 15 && set[0] == pipe[0];
  endfunction

  function automatic int line_of(int pipe, bit [10:0] set, int way);
    return (pipe * SETS_PER_PIPE + int'(set[10:1])) * WAYS + way;
  endfunction

  function automatic string line_name(int line);
    int pipe = line / LINES_PER_PIPE;
    int set_index = (line % LINES_PER_PIPE) / WAYS;
    int way = line % WAYS;
    return $sformatf("pipe %0d set 0x%03h way %0d", pipe, set_by_index(pipe, set_index), way);
  endfunction

  class pst_tracker;

    // line state, in fixed arrays because the simulator indexes dynamic ones through a queue
    bit dirty[LINES];
    bit ever_dirty[LINES];
    bit owed[LINES];
    bit touched[LINES];
    int unsigned flushes[LINES];
    longint last_update[LINES];
    int touched_lines[$];

    // per pipe and partition counts
    int dirty_count[PIPES];
    int owed_count[PIPES];
    longint flush_count[PIPES];
    int unsigned drops[PARTITIONS];
    longint repeated_flushes;
    int owed_total;

    // a flush of a line cleaned longer ago than this is an error (0 disables)
    int stale_limit;

    function new();
      for (int line = 0; line < LINES; line++) begin
        dirty[line] = 0;
        ever_dirty[line] = 0;
        owed[line] = 0;
        touched[line] = 0;
        flushes[line] = 0;
        last_update[line] = 0;
      end
      stale_limit = 0;
      reset();
    endfunction

    // core reset clears the tracked state, drop counters included
    function void reset();
      foreach (touched_lines[i]) begin
        int line = touched_lines[i];
        dirty[line] = 0;
        ever_dirty[line] = 0;
        owed[line] = 0;
        touched[line] = 0;
        flushes[line] = 0;
        last_update[line] = 0;
      end
      touched_lines.delete();
      foreach (dirty_count[pipe]) begin
        dirty_count[pipe] = 0;
        owed_count[pipe] = 0;
        flush_count[pipe] = 0;
      end
      foreach (drops[k]) drops[k] = 0;
      repeated_flushes = 0;
      owed_total = 0;
    endfunction

    // flush counts restart at each measured walk
    function void begin_walk();
      foreach (touched_lines[i]) flushes[touched_lines[i]] = 0;
      foreach (flush_count[pipe]) flush_count[pipe] = 0;
      repeated_flushes = 0;
    endfunction

    // accepted update; returns 1 when the tracker must drop it
    function bit update(int pipe, bit [15:0] word, longint cycle);
      bit [10:0] set = word[10:0];
      int way = int'(word[14:11]);
      int line;
      if (!line_is_valid(pipe, set, way)) begin
        int k = pipe / PIPES_PER_PARTITION;
        if (drops[k] != 32'hFFFF) drops[k]++;
        return 1;
      end
      line = line_of(pipe, set, way);
      if (!touched[line]) begin
        touched[line] = 1;
        touched_lines.push_back(line);
      end
      if (word[15]) begin
        if (!dirty[line]) dirty_count[pipe]++;
        if (!owed[line]) begin
          owed_count[pipe]++;
          owed_total++;
        end
        dirty[line] = 1;
        ever_dirty[line] = 1;
        owed[line] = 1;
      end else begin
        if (dirty[line]) dirty_count[pipe]--;
        if (owed[line]) begin
          owed_count[pipe]--;
          owed_total--;
        end
        dirty[line] = 0;
        owed[line] = 0;
      end
      last_update[line] = cycle;
      return 0;
    endfunction

    // flush handshake; returns an error text, or "" when the flush is allowed
    function string flush(int pipe, bit [14:0] word, longint cycle);
      bit [10:0] set = word[10:0];
      int way = int'(word[14:11]);
      int line;
      flush_count[pipe]++;
      if (!line_is_valid(pipe, set, way))
        return $sformatf("pipe %0d flushed set 0x%03h way %0d, which is not a line of this pipe", pipe, set, way);
      line = line_of(pipe, set, way);
      if (!ever_dirty[line])
        return $sformatf("flush of %s, which was never dirty since reset", line_name(line));
      if (flushes[line] != 0) repeated_flushes++;
      flushes[line]++;
      if (owed[line]) begin
        owed[line] = 0;
        owed_count[pipe]--;
        owed_total--;
      end
      if (stale_limit > 0 && !dirty[line] && cycle - last_update[line] > stale_limit)
        return $sformatf("flush of %s, cleaned %0d cycles before", line_name(line), cycle - last_update[line]);
      return "";
    endfunction

    // lines whose dirtying update has no flush after it
    function void owed_lines(ref int lines[$], input int limit);
      lines.delete();
      foreach (touched_lines[i]) begin
        if (owed[touched_lines[i]] && lines.size() < limit) lines.push_back(touched_lines[i]);
      end
    endfunction

    // lines dirtied since reset that the current walk never flushed
    function int never_flushed(ref int lines[$], input int limit);
      int count = 0;
      lines.delete();
      foreach (touched_lines[i]) begin
        int line = touched_lines[i];
        if (ever_dirty[line] && flushes[line] == 0) begin
          count++;
          if (lines.size() < limit) lines.push_back(line);
        end
      end
      return count;
    endfunction

    function int dirty_lines();
      int total = 0;
      foreach (dirty_count[pipe]) total += dirty_count[pipe];
      return total;
    endfunction

  endclass

  class pst_registers;

    bit sw_walk;
    bit [31:0] core_mask;
    bit [31:0] core_limit;
    bit [31:0] walk_limit;
    bit [31:0] drain_limit;
    bit [31:0] deadline;

    function new();
      reset();
    endfunction

    // core reset only; the AXI reset keeps every register
    function void reset();
      sw_walk = 0;
      core_mask = CORE_MASK_RESET;
      core_limit = CORE_LIMIT_RESET;
      walk_limit = WALK_LIMIT_RESET;
      drain_limit = DRAIN_LIMIT_RESET;
      deadline = DEADLINE_RESET;
    endfunction

    function bit writable(bit [11:0] addr);
      return addr inside {ADDR_CTRL, ADDR_CORE_MASK, ADDR_CORE_LIMIT, ADDR_WALK_LIMIT, ADDR_DRAIN_LIMIT, ADDR_DEADLINE};
    endfunction

    // registers whose value the sequencer and partitions set
    function bit is_live(bit [11:0] addr);
      return addr inside {ADDR_STATUS, ADDR_ELAPSED, ADDR_CORE_MISS, ADDR_DRAIN_MISS, ADDR_FLUSH_LEFT, ADDR_FLUSH_RIGHT}
          || (addr >= ADDR_DROPS && addr < ADDR_DROPS + 4 * PARTITIONS && addr[1:0] == 2'b00);
    endfunction

    // writes to read-only and unmapped addresses are ignored, and so are byte lanes with a low strobe
    function void write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case (addr)
        ADDR_CTRL: if (strobe[0]) sw_walk = data[0];
        ADDR_CORE_MASK: core_mask = core_mask & ~mask | data & mask;
        ADDR_CORE_LIMIT: core_limit = core_limit & ~mask | data & mask;
        ADDR_WALK_LIMIT: walk_limit = walk_limit & ~mask | data & mask;
        ADDR_DRAIN_LIMIT: drain_limit = drain_limit & ~mask | data & mask;
        ADDR_DEADLINE: deadline = deadline & ~mask | data & mask;
        default: ;
      endcase
    endfunction

    // value of a register that is not live; unmapped addresses read as zero
    function bit [31:0] expected(bit [11:0] addr);
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return {31'b0, sw_walk};
        ADDR_CORE_MASK: return core_mask;
        ADDR_CORE_LIMIT: return core_limit;
        ADDR_WALK_LIMIT: return walk_limit;
        ADDR_DRAIN_LIMIT: return drain_limit;
        ADDR_DEADLINE: return deadline;
        default: return 32'b0;
      endcase
    endfunction

  endclass

  // The sequencer's walk command as the ports show it. Edges are those at which the sequencer's walk register
  // changes. A write to CTRL reaches the register a fixed number of edges after the write's address and data
  // have both been accepted, which the bench measures once (software_delay).
  class pst_walk_command;

    bit high;
    longint rise_edge;
    longint fall_edge;
    int software_delay;
    bit software;
    bit software_pending;
    bit software_next;
    longint software_edge;

    function new();
      software_delay = -1;
      reset();
    endfunction

    // a core reset clears the rest's timer and CTRL
    function void reset();
      high = 0;
      rise_edge = -1;
      fall_edge = -longint'(WALK_REST) - 1;
      software = 0;
      software_pending = 0;
    endfunction

    function void write_software(bit value, longint accept_edge);
      software_pending = 1;
      software_next = value;
      software_edge = accept_edge + software_delay;
    endfunction

    // the state after the edge; returns 1 when the command changes on it
    function bit step(longint at, bit in_core, bit in_walk, bit in_done);
      bit want;
      if (software_pending && at >= software_edge) begin
        software = software_next;
        software_pending = 0;
      end
      want = in_done ? 1'b0 : in_walk ? 1'b1 : (in_core && high) ? 1'b1 : software;
      if (want && !high && at < fall_edge + WALK_REST) want = 0;
      if (want == high) return 0;
      high = want;
      if (want) rise_edge = at;
      else fall_edge = at;
      return 1;
    endfunction

  endclass

  // STATUS at DONE; the column done bits follow the walk command, which is low in DONE
  function automatic bit [31:0] done_status(bit miss, bit core_timeout, bit walk_timeout, bit drain_timeout);
    bit [31:0] status = 0;
    status[2:0] = STATE_DONE;
    status[STATUS_MISS] = miss;
    status[STATUS_CORE_TIMEOUT] = core_timeout;
    status[STATUS_WALK_TIMEOUT] = walk_timeout;
    status[STATUS_DRAIN_TIMEOUT] = drain_timeout;
    status[STATUS_FINAL_DRAIN] = walk_timeout;
    return status;
  endfunction

endpackage
