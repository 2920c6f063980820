`timescale 1ns/1ps

module kaikoura_pst_tb;

  import pst_tb_pkg::*;
  import pst_ref_model::*;

  // design ports
  logic          clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic          pwr_fail_warn;
  logic [63:0]   tp_upd_valid;
  logic [63:0]   tp_upd_ready;
  logic [1023:0] tp_upd_data;
  logic [63:0]   tp_flush_valid;
  logic [63:0]   tp_flush_ready;
  logic [959:0]  tp_flush_data;
  logic [31:0]   core_flush_req;
  logic [31:0]   core_flush_ack;
  logic [7:0]    dram_drain_req;
  logic [7:0]    dram_drain_ack;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          axi_clk_out;
  logic          pf_active;
  logic          pf_done;
  logic          pf_miss;
  logic          scan_en;
  logic [1:0]    scan_in;
  logic [1:0]    scan_out;

  kaikoura_pst dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .pwr_fail_warn  (pwr_fail_warn),
    .tp_upd_valid   (tp_upd_valid),
    .tp_upd_ready   (tp_upd_ready),
    .tp_upd_data    (tp_upd_data),
    .tp_flush_valid (tp_flush_valid),
    .tp_flush_ready (tp_flush_ready),
    .tp_flush_data  (tp_flush_data),
    .core_flush_req (core_flush_req),
    .core_flush_ack (core_flush_ack),
    .dram_drain_req (dram_drain_req),
    .dram_drain_ack (dram_drain_ack),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .axi_clk_out    (axi_clk_out),
    .pf_active      (pf_active),
    .pf_done        (pf_done),
    .pf_miss        (pf_miss),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  pst_tb_tag_pipes tag_pipes (
    .clk         (clk),
    .upd_ready   (tp_upd_ready),
    .upd_valid   (tp_upd_valid),
    .upd_data    (tp_upd_data),
    .flush_valid (tp_flush_valid),
    .flush_ready (tp_flush_ready),
    .flush_data  (tp_flush_data)
  );

  pst_tb_handshake #(.LINES(CORES), .STREAM(STREAM_CORES), .ACK_MIN(2), .ACK_MAX(12)) cores (
    .clk     (clk),
    .req     (core_flush_req),
    .ack     (core_flush_ack),
    .flushed ('0)
  );

  // a channel's ack waits for the write-backs of the flushes already taken
  pst_tb_handshake #(.LINES(CHANNELS), .STREAM(STREAM_DRAM), .ACK_MIN(4), .ACK_MAX(16)) dram (
    .clk     (clk),
    .req     (dram_drain_req),
    .ack     (dram_drain_ack),
    .flushed (tp_flush_valid & tp_flush_ready)
  );

  pst_tb_axi_master axi (
    .axi_clk (axi_clk_out),
    .reset_n (rst_n && axi_rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  pst_tb_port_checker port_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .upd_valid   (tp_upd_valid),
    .upd_ready   (tp_upd_ready),
    .flush_valid (tp_flush_valid),
    .flush_ready (tp_flush_ready),
    .flush_data  (tp_flush_data),
    .core_req    (core_flush_req),
    .core_ack    (core_flush_ack),
    .drain_req   (dram_drain_req),
    .drain_ack   (dram_drain_ack),
    .axi_clk     (axi_clk_out),
    .awvalid     (s_axi_awvalid),
    .awready     (s_axi_awready),
    .wvalid      (s_axi_wvalid),
    .wready      (s_axi_wready),
    .bvalid      (s_axi_bvalid),
    .bready      (s_axi_bready),
    .bresp       (s_axi_bresp),
    .arvalid     (s_axi_arvalid),
    .arready     (s_axi_arready),
    .rvalid      (s_axi_rvalid),
    .rready      (s_axi_rready),
    .rdata       (s_axi_rdata),
    .rresp       (s_axi_rresp),
    .pf_active   (pf_active),
    .pf_done     (pf_done),
    .pf_miss     (pf_miss)
  );

  pst_tracker tracker;
  pst_registers registers;
  pst_walk_command walk_command;

  string test_name;
  longint watchdog_cycles;
  int trace_pipe;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    drive_delay_ns = period_ns / 5.0;
    cycle = 0;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // sequence as the ports show it
  //
  // Edges are numbered by cycle. The monitor samples before each edge, so a register that changes on edge e
  // is first seen in the sample of edge e + 1. The sequencer's state, pf_active, pf_done and the request
  // registers change on the same edge, and walk_edge is the first sample with the core requests low after
  // CORE_FLUSH. The walk command itself is modelled from these and from the writes to CTRL (walk_command),
  // because the walk rest can hold its rise back. walk_rise_sample is the sample after its rise, so a flush
  // first sampled at s left the slice's head register at s - 1 and its latency from the walk command is
  // s - walk_rise_sample.
  bit seq_running;
  bit walk_seen;
  longint seq_count;
  longint done_count;
  longint seq_start_edge;
  longint walk_edge;
  longint walk_rise_sample;
  longint drain_edge;
  longint last_drain_edge;
  longint drain_fall_edge;
  longint acks_fall_sample;
  longint done_edge;
  longint miss_edge;
  longint warn_edge;
  bit warn_raised;
  int drain_attempts;
  longint flushes_left;
  longint flushes_right;
  bit [31:0] core_req_seen;
  bit [63:0] first_flush_due;
  bit [63:0] late_flush;
  bit [63:0] missed_first_flush;
  int first_flush_worst;
  bit first_flush_check;
  int first_flush_bound;
  bit expect_complete;
  longint first_flush_edge;
  longint last_flush_edge;
  longint pipe_last_flush[64];
  bit gap_check;

  // held flushes: offers counted per pipe from the sample after the bank's walk register fell
  longint held_from;
  longint held_until;
  int held_offers[64];
  int held_most;

  // bank activity seen at the pins, for the clock-gate check
  longint last_update[64];
  longint last_clean[64];
  longint last_offer[64];
  bit [63:0] ready_seen;
  bit [63:0] bank_idle;

  // pass record: flush handshakes of each line and dirtying updates of each pair, from start_pass_record on
  bit pass_record;
  longint line_first_flush[int];
  longint line_last_flush[int];
  bit pair_dirtied[int];
  realtime first_flush_time;
  realtime last_flush_time;
  longint reset_release_edge;
  bit in_core_reset;
  int ctrl_writes_seen;

  logic [31:0] last_core_req;
  logic last_pf_active;
  logic last_pf_done;
  logic last_pf_miss;
  logic [7:0] last_drain_req;
  logic [7:0] last_drain_ack;
  logic [63:0] last_flush_valid;
  logic [63:0] last_flushed;

  initial begin
    seq_running = 0;
    walk_seen = 0;
    foreach (pipe_last_flush[p]) pipe_last_flush[p] = -1;
    gap_check = 0;
    pass_record = 0;
    seq_count = 0;
    done_count = 0;
    seq_start_edge = 0;
    walk_edge = 0;
    walk_rise_sample = 0;
    drain_edge = 0;
    last_drain_edge = 0;
    drain_fall_edge = 0;
    acks_fall_sample = 0;
    done_edge = 0;
    miss_edge = 0;
    warn_edge = 0;
    warn_raised = 0;
    drain_attempts = 0;
    flushes_left = 0;
    flushes_right = 0;
    core_req_seen = 0;
    first_flush_due = 0;
    late_flush = 0;
    missed_first_flush = 0;
    first_flush_worst = 0;
    first_flush_check = 1;
    first_flush_bound = FIRST_FLUSH_BOUND;
    expect_complete = 1;
    first_flush_edge = -1;
    last_flush_edge = -1;
    held_from = -1;
    held_until = -1;
    held_most = 0;
    foreach (held_offers[p]) held_offers[p] = 0;
    foreach (last_update[p]) last_update[p] = 0;
    foreach (last_clean[p]) last_clean[p] = 0;
    foreach (last_offer[p]) last_offer[p] = 0;
    ready_seen = 0;
    bank_idle = 0;
    first_flush_time = 0;
    last_flush_time = 0;
    reset_release_edge = 0;
    in_core_reset = 1;
    ctrl_writes_seen = 0;
    last_core_req = 0;
    last_pf_active = 0;
    last_pf_done = 0;
    last_pf_miss = 0;
    last_drain_req = 0;
    last_drain_ack = 0;
    last_flush_valid = 0;
    last_flushed = 0;
  end

  // Within a pass a pair is read once unless a dirtying update reaches it, and the next pass waits out the
  // hold-off after the bank's last flush handshake at the die pins, so a line of a pair that no dirtying update
  // reached is not flushed twice within the hold-off.
  function automatic void record_flush(int pipe, bit [14:0] word);
    int line;
    int pair = pipe * ROWS + int'(word[10:4]);
    if (!line_is_valid(pipe, word[10:0], int'(word[14:11]))) return;
    line = line_of(pipe, word[10:0], int'(word[14:11]));
    if (line_last_flush.exists(line) && cycle - line_last_flush[line] < HOLDOFF && !pair_dirtied.exists(pair))
      fail($sformatf("%s flushed again %0d cycles after its previous flush, and no dirtying update reached its pair",
                     line_name(line), cycle - line_last_flush[line]));
    if (!line_first_flush.exists(line)) line_first_flush[line] = cycle;
    line_last_flush[line] = cycle;
  endfunction

  function automatic void start_pass_record();
    line_first_flush.delete();
    line_last_flush.delete();
    pair_dirtied.delete();
    pass_record = 1;
  endfunction

  function automatic longint first_flush_of(int pipe, int row, int macro, int field, int way);
    int line = line_of(pipe, set_of(pipe, row, macro, field), way);
    return line_first_flush.exists(line) ? line_first_flush[line] : -1;
  endfunction

  always @(posedge clk) begin : monitor
    bit [63:0] accepted;
    bit [63:0] flushed;
    bit [63:0] offered;
    bit dropped;
    accepted = tp_upd_valid & tp_upd_ready;
    flushed = tp_flush_valid & tp_flush_ready;
    offered = tp_flush_valid & (~last_flush_valid | last_flushed);

    // the tracker forgets everything in a core reset
    if (!rst_n) begin
      in_core_reset = 1;
      seq_running = 0;
      walk_seen = 0;
      first_flush_due = 0;
      ready_seen = 0;
      held_from = -1;
      if (walk_command != null) walk_command.reset();
    end else if (in_core_reset) begin
      in_core_reset = 0;
      reset_release_edge = cycle;
      if (tracker != null) tracker.reset();
    end

    if (rst_n && tracker != null) begin
      // sequence start
      if (pf_active === 1'b1 && last_pf_active !== 1'b1) begin
        seq_running = 1;
        walk_seen = 0;
        seq_count++;
        seq_start_edge = cycle;
        if (warn_raised && cycle - warn_edge > SEQUENCE_START_BOUND + 1)
          fail($sformatf("sequence started %0d cycles after the warning rose", cycle - warn_edge - 1));
        warn_raised = 0;
        drain_attempts = 0;
        core_req_seen = 0;
      end
      if (pf_active === 1'b1 && !walk_seen) core_req_seen |= core_flush_req;
      if ((core_flush_req & ~registers.core_mask) != 0)
        fail($sformatf("core_flush_req 0x%08h outside CORE_MASK 0x%08h", core_flush_req, registers.core_mask));

      // end of CORE_FLUSH
      if (pf_active === 1'b1 && !walk_seen && last_core_req != 0 && core_flush_req == 0) begin
        walk_seen = 1;
        walk_edge = cycle;
        if (core_req_seen != registers.core_mask)
          fail($sformatf("core requests 0x%08h in CORE_FLUSH, CORE_MASK 0x%08h", core_req_seen, registers.core_mask));
      end

      // walk command, and the writes to CTRL that the AXI master has had accepted
      if (axi.writes_accepted != ctrl_writes_seen) begin
        ctrl_writes_seen = axi.writes_accepted;
        if (axi.accepted_addr == ADDR_CTRL && axi.accepted_strobe[0] && walk_command.software_delay >= 0)
          walk_command.write_software(axi.accepted_data[0], axi.write_accept_edge);
      end
      if (!in_core_reset
          && walk_command.step(cycle - 1, pf_active === 1'b1 && !walk_seen, pf_active === 1'b1 && walk_seen, pf_done === 1'b1)) begin
        if (walk_command.high) begin
          walk_rise_sample = cycle;
          flushes_left = 0;
          flushes_right = 0;
          held_until = walk_command.rise_edge + BANK_WALK_DELAY + 3;
          if (first_flush_check) for (int p = 0; p < 64; p++) first_flush_due[p] = tracker.dirty_count[p] > 0;
        end else begin
          held_from = walk_command.fall_edge + BANK_WALK_DELAY + 1;
          held_until = -1;
          foreach (held_offers[p]) held_offers[p] = 0;
          first_flush_due = 0;
        end
      end

      // drain and done
      if (dram_drain_req == 8'hFF && last_drain_req != 8'hFF) begin
        drain_attempts++;
        if (drain_attempts == 1) drain_edge = cycle;
        last_drain_edge = cycle;
      end
      if (dram_drain_req == 8'h00 && last_drain_req == 8'hFF) drain_fall_edge = cycle - 1;
      if (dram_drain_ack == 8'h00 && last_drain_ack != 8'h00) acks_fall_sample = cycle;
      if (pf_miss === 1'b1 && last_pf_miss !== 1'b1) begin
        miss_edge = cycle;
        if (!seq_running && cycle > done_edge + MISS_LATENCY)
          fail($sformatf("pf_miss rose %0d cycles after DONE", cycle - done_edge));
      end
      if (pf_miss === 1'b0 && last_pf_miss === 1'b1 && !(pf_active === 1'b1 && last_pf_active !== 1'b1))
        fail("pf_miss fell before the next sequence started");
      if (pf_done === 1'b1 && last_pf_done !== 1'b1) begin
        seq_running = 0;
        done_count++;
        done_edge = cycle;
        if (expect_complete && tp_flush_valid !== '0)
          fail($sformatf("DONE reached while pipes 0x%016h hold a flush", tp_flush_valid));
        if (expect_complete && tracker.owed_total != 0) begin
          int lines[$];
          tracker.owed_lines(lines, 4);
          fail($sformatf("DONE with %0d dirty lines never flushed after their last dirtying update", tracker.owed_total));
          foreach (lines[i]) $display("  not flushed: %s", line_name(lines[i]));
        end
      end
    end

    // +trace_pipe=N lists one pipe's handshakes and the sequencer's outputs
    if (trace_pipe >= 0) begin
      if (accepted[trace_pipe]) $display("trace %0d update 0x%04h", cycle, tp_upd_data[16*trace_pipe +: 16]);
      if (flushed[trace_pipe]) $display("trace %0d flush 0x%04h", cycle, tp_flush_data[15*trace_pipe +: 15]);
      if ({pf_active, pf_done, dram_drain_req[0], core_flush_req != 0} !== {last_pf_active, last_pf_done, last_drain_req[0], last_core_req != 0})
        $display("trace %0d active %b done %b core requests %b drain request %b", cycle, pf_active, pf_done,
                 core_flush_req != 0, dram_drain_req[0]);
      if (walk_command != null && walk_command.rise_edge == cycle - 1) $display("trace %0d walk command rose", cycle);
      if (walk_command != null && walk_command.fall_edge == cycle - 1) $display("trace %0d walk command fell", cycle);
    end

    // updates count before the flushes of the same edge; handshakes in reset are lost with the state
    if (tracker != null && rst_n && !in_core_reset) begin
      if (accepted != 0)
        for (int p = 0; p < 64; p++)
          if (accepted[p]) begin
            dropped = tracker.update(p, tp_upd_data[16*p +: 16], cycle);
            last_update[p] = cycle;
            if (!dropped && !tp_upd_data[16*p + 15]) last_clean[p] = cycle;
            if (pass_record && !dropped && tp_upd_data[16*p + 15]) pair_dirtied[p * ROWS + int'(tp_upd_data[16*p + 4 +: 7])] = 1;
          end
      if (flushed != 0) for (int p = 0; p < 64; p++) begin
        if (flushed[p]) begin
          string message;
          message = tracker.flush(p, tp_flush_data[15*p +: 15], cycle);
          if (message != "") fail(message);
          if (pass_record) record_flush(p, tp_flush_data[15*p +: 15]);
          if (p < 32) flushes_left++;
          else flushes_right++;
          if (first_flush_edge < 0) begin
            first_flush_edge = cycle;
            first_flush_time = $realtime;
          end
          last_flush_edge = cycle;

          // A walk whose lines were all dirty at its start and whose answers come inside the hold-off
          // flushes them in its first pass, so no port waits out a hold-off between two of its flushes.
          if (gap_check && walk_seen && pipe_last_flush[p] >= walk_edge && cycle - pipe_last_flush[p] >= HOLDOFF)
            fail($sformatf("pipe %0d: flush %0d cycles after the previous one, in a later pass of the walk", p,
                           cycle - pipe_last_flush[p]));
          pipe_last_flush[p] = cycle;
          last_flush_time = $realtime;
        end
      end
      for (int p = 0; p < 64; p++) if (tp_flush_valid[p]) last_offer[p] = cycle;
      ready_seen |= tp_upd_ready;
    end

    // First flush bound. A clean update taken at the pins by the sample after the rise reaches the bank's
    // first read, so a port whose lines are all clean by then has none when the walk reads.
    if (first_flush_due != 0 && cycle == walk_rise_sample && tracker != null)
      for (int p = 0; p < 64; p++) if (tracker.dirty_count[p] == 0) first_flush_due[p] = 0;
    if (late_flush != 0) begin
      for (int p = 0; p < 64; p++) begin
        if (late_flush[p] && tp_flush_valid[p] === 1'b1) begin
          $display("  pipe %0d: first flush at cycle %0d of the walk", p, cycle - walk_rise_sample);
          if (cycle - walk_rise_sample > first_flush_worst) first_flush_worst = int'(cycle - walk_rise_sample);
          late_flush[p] = 0;
        end
      end
    end
    if (first_flush_due != 0) begin
      for (int p = 0; p < 64; p++) begin
        if (first_flush_due[p] && tp_flush_valid[p] === 1'b1) begin
          first_flush_due[p] = 0;
          if (cycle - walk_rise_sample > first_flush_worst) first_flush_worst = int'(cycle - walk_rise_sample);
        end
      end
      if (cycle - walk_rise_sample >= first_flush_bound && first_flush_due != 0) begin
        fail($sformatf("no flush by cycle %0d of the walk on pipes 0x%016h, which hold dirty lines",
                       first_flush_bound, first_flush_due));
        late_flush = first_flush_due;
        missed_first_flush |= first_flush_due;
        first_flush_due = 0;
      end
    end

    // Once the bank's walk register has fallen, a pipe offers only the flushes that it held, at most five,
    // until a flush picked in the next walk can reach the pins: the bank's walk register rises at cycle 3, and
    // the pick register, the partition's flush register and the slice's head register follow.
    if (rst_n && !in_core_reset && held_from >= 0 && cycle >= held_from && (held_until < 0 || cycle <= held_until)
        && offered != 0) begin
      for (int p = 0; p < 64; p++) begin
        if (tp_flush_valid[p] && (offered[p] || cycle == held_from)) begin
          held_offers[p]++;
          if (held_offers[p] > held_most) held_most = held_offers[p];
          if (held_offers[p] > HELD_FLUSHES)
            fail($sformatf("pipe %0d offers flush %0d after the walk command fell at edge %0d", p, held_offers[p],
                           walk_command.fall_edge));
        end
      end
    end

    last_core_req = core_flush_req;
    last_pf_active = pf_active;
    last_pf_done = pf_done;
    last_pf_miss = pf_miss;
    last_drain_req = dram_drain_req;
    last_drain_ack = dram_drain_ack;
    last_flush_valid = tp_flush_valid;
    last_flushed = flushed;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (error_count >= error_limit) finish_run();
  end

  // Banks that must have no gated clock edge at the coming edge, from the pins and the specification: no reset
  // or initialization pass, the walk command low long enough for the scrub of every pair and its reads, no
  // update in the slice or the bank's port and write registers, no mark from a clean update left to scrub,
  // and no flush in the slice or within the hold-off after the slice last held one.
  localparam int WALK_QUIET = BANK_WALK_DELAY + ROWS + READ_STAGES + 1;
  localparam int UPDATE_QUIET = SLICE_LATENCY + UPDATE_TO_SUMMARY + 1;
  localparam int CLEAN_QUIET = SLICE_LATENCY + UPDATE_TO_SUMMARY + ROWS + READ_STAGES + 1;
  localparam int FLUSH_QUIET = SLICE_LATENCY + HOLDOFF;

  always @(negedge clk) begin : gate_idle
    longint next_edge;
    bit quiet;
    next_edge = cycle + 1;
    quiet = rst_n === 1'b1 && !in_core_reset && scan_en === 1'b0 && walk_command != null
            && walk_command.software_delay >= 0 && !walk_command.high
            && next_edge > walk_command.fall_edge + WALK_QUIET;
    for (int p = 0; p < 64; p++)
      bank_idle[p] = quiet && ready_seen[p] && tp_flush_valid[p] === 1'b0 && next_edge > last_update[p] + UPDATE_QUIET
                     && next_edge > last_clean[p] + CLEAN_QUIET && next_edge > last_offer[p] + FLUSH_QUIET;
  end

  // test steps run at mid-cycle
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 2.0);
  endtask

  typedef enum {UNTIL_ACTIVE, UNTIL_DONE, UNTIL_IDLE, UNTIL_WALK, UNTIL_DRAIN, UNTIL_NO_DRAIN, UNTIL_OPEN,
                UNTIL_TRAFFIC_SENT, UNTIL_SETTLED, UNTIL_CORE_REQUESTS, UNTIL_WALK_COMMAND,
                UNTIL_WALK_LOW} condition_t;

  function automatic bit holds(condition_t condition);
    case (condition)
      UNTIL_ACTIVE: return pf_active === 1'b1;
      UNTIL_DONE: return pf_done === 1'b1;
      UNTIL_IDLE: return pf_active === 1'b0 && pf_done === 1'b0;
      UNTIL_WALK: return walk_seen;
      UNTIL_WALK_COMMAND: return walk_command.high;
      UNTIL_WALK_LOW: return !walk_command.high;
      UNTIL_DRAIN: return dram_drain_req === 8'hFF;
      UNTIL_NO_DRAIN: return dram_drain_req === 8'h00;
      UNTIL_OPEN: return tp_upd_ready === '1;
      UNTIL_TRAFFIC_SENT: return tag_pipes.traffic_idle();
      UNTIL_SETTLED: return tag_pipes.idle() && tp_flush_valid === '0;
      UNTIL_CORE_REQUESTS: return core_flush_req === registers.core_mask;
      default: return 0;
    endcase
  endfunction

  task automatic wait_until(condition_t condition, int limit, string step);
    int waited = 0;
    while (!holds(condition)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %s not reached in %0d cycles", step, condition.name(), limit));
        return;
      end
    end
    tick();
  endtask

  task automatic finish_run();
    $display("%s finished at cycle %0d", test_name, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // resets
  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    tick(16);
    rst_n = 1;
    axi_rst_n = 1;
    wait_until(UNTIL_OPEN, 300, "power-up init pass");
    check_reset_values("register reset values after power-up");
    calibrate_software_walk();
  endtask

  // No clean update has reached a bank since the reset, so no pair is marked, and a software walk's first
  // flush leaves the slice FIRST_FLUSH_PIPELINE cycles after the walk command rises. That places the rise, and
  // so the delay from an accepted write of CTRL to the walk command. Any walk rest is waited out first, and
  // the lines are cleaned again.
  task automatic calibrate_software_walk();
    longint first[64];
    longint earliest;
    longint latest;
    int waited;
    for (int p = 0; p < 64; p++) begin
      first[p] = -1;
      dirty_line(p, ROWS - 1, 1, 3, 14);
    end
    settle(100, "software walk calibration");
    tick(WALK_REST);
    walk_command.software_delay = -1;
    set_sw_walk(1);
    waited = 0;
    while (waited < 40) begin
      for (int p = 0; p < 64; p++) if (first[p] < 0 && tp_flush_valid[p] === 1'b1) first[p] = cycle + 1;
      tick();
      waited++;
    end
    earliest = first.min()[0];
    latest = first.max()[0];
    if (earliest < 0) begin
      fail("software walk calibration: no flush");
      return;
    end
    if (latest != earliest) begin
      bit [63:0] late = 0;
      for (int p = 0; p < 64; p++) late[p] = first[p] != earliest;
      fail($sformatf("no flush by cycle %0d of the walk on pipes 0x%016h, which hold unmarked dirty pairs (calibration)",
                     FIRST_FLUSH_PIPELINE, late));
      return;
    end
    walk_command.software_delay = int'(earliest - 1 - FIRST_FLUSH_PIPELINE - axi.write_accept_edge);
    walk_command.high = 1;
    walk_command.software = 1;
    walk_command.rise_edge = earliest - 1 - FIRST_FLUSH_PIPELINE;
    $display("calibration: the walk command follows CTRL %0d edges after the write is accepted",
             walk_command.software_delay);
    for (int p = 0; p < 64; p++) clean_line(p, ROWS - 1, 1, 3, 14);
    settle(100, "software walk calibration");
    set_sw_walk(0);
    tick(WALK_REST);
  endtask

  // asserts at the current time, for a length in clk cycles
  task automatic pulse_reset(bit core, bit bus, real cycles);
    if (core) begin
      rst_n = 0;
      registers.reset();
      tag_pipes.clear_answers();
    end
    if (bus) axi_rst_n = 0;
    #(period_ns * cycles);
    rst_n = 1;
    axi_rst_n = 1;
  endtask

  // registers
  task automatic write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit done;
    bit ctrl = addr == ADDR_CTRL && strobe[0];
    if (ctrl && data[0]) registers.write(addr, data, strobe);
    axi.write(addr, data, done, strobe);
    if (!done) fail($sformatf("AXI write to 0x%03h did not complete", addr));
    registers.write(addr, data, strobe);
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    bit done;
    axi.read(addr, data, done);
    if (!done) fail($sformatf("AXI read of 0x%03h did not complete", addr));
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string step);
    bit [31:0] data;
    read_register(addr, data);
    if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", step, addr, data, expected));
  endtask

  task automatic check_static_registers(string step);
    bit [11:0] map[] = '{ADDR_ID, ADDR_CTRL, ADDR_CORE_MASK, ADDR_CORE_LIMIT, ADDR_WALK_LIMIT, ADDR_DRAIN_LIMIT,
                         ADDR_DEADLINE, 12'h034, 12'h03C, 12'h060, 12'h7F0, 12'hFFC};
    foreach (map[i]) expect_register(map[i], registers.expected(map[i]), step);
  endtask

  // every register of the map after a core reset and before any walk
  task automatic check_reset_values(string step);
    bit [11:0] map[] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CORE_MASK, ADDR_CORE_LIMIT, ADDR_WALK_LIMIT,
                         ADDR_DRAIN_LIMIT, ADDR_DEADLINE, ADDR_ELAPSED, ADDR_CORE_MISS, ADDR_DRAIN_MISS,
                         ADDR_FLUSH_LEFT, ADDR_FLUSH_RIGHT};
    bit [31:0] reset_value[] = '{ID_VALUE, 0, 0, CORE_MASK_RESET, CORE_LIMIT_RESET, WALK_LIMIT_RESET,
                                 DRAIN_LIMIT_RESET, DEADLINE_RESET, 0, 0, 0, 0, 0};
    foreach (map[i]) expect_register(map[i], reset_value[i], step);
    check_drops(step);
  endtask

  task automatic check_drops(string step);
    for (int k = 0; k < PARTITIONS; k++)
      expect_register(ADDR_DROPS + 12'(4 * k), tracker.drops[k], step);
  endtask

  // sequences
  task automatic raise_warning();
    pwr_fail_warn = 1;
    warn_edge = cycle;
    warn_raised = pf_active !== 1'b1 && pf_done !== 1'b1;
  endtask

  typedef struct {
    bit miss;
    bit core_timeout;
    bit walk_timeout;
    bit drain_timeout;
    bit [31:0] core_miss;
    bit [9:0] drain_miss;
    bit counts;
  } outcome_t;

  function automatic outcome_t normal_outcome();
    outcome_t outcome;
    outcome.miss = 0;
    outcome.core_timeout = 0;
    outcome.walk_timeout = 0;
    outcome.drain_timeout = 0;
    outcome.core_miss = 0;
    outcome.drain_miss = 0;
    outcome.counts = 1;
    return outcome;
  endfunction

  // Read while the sequencer holds DONE. The miss follows from ELAPSED and DEADLINE alone, so the caller's
  // outcome must agree with them; DEADLINE is taken as it stood through the sequence.
  task automatic check_done(outcome_t outcome, string step);
    bit [31:0] elapsed;
    bit reached;
    if (pf_done !== 1'b1) fail($sformatf("%s: not in DONE when its registers are read", step));
    read_register(ADDR_ELAPSED, elapsed);
    if (longint'(elapsed) != done_edge - seq_start_edge)
      fail($sformatf("%s: ELAPSED %0d, but DONE came %0d cycles after the sequence started", step, elapsed,
                     done_edge - seq_start_edge));
    reached = elapsed >= registers.deadline;
    if (outcome.miss != reached)
      fail($sformatf("%s: ELAPSED %0d and DEADLINE %0d, but the test expects %s", step, elapsed, registers.deadline,
                     outcome.miss ? "a miss" : "none"));
    expect_register(ADDR_STATUS, done_status(reached, outcome.core_timeout, outcome.walk_timeout, outcome.drain_timeout),
                    step);
    expect_register(ADDR_CORE_MISS, outcome.core_miss, step);
    expect_register(ADDR_DRAIN_MISS, {22'b0, outcome.drain_miss}, step);
    if (outcome.counts) begin
      check_flush_count(ADDR_FLUSH_LEFT, flushes_left, tp_flush_valid[31:0], step);
      check_flush_count(ADDR_FLUSH_RIGHT, flushes_right, tp_flush_valid[63:32], step);
    end
    expect_register(ADDR_ELAPSED, elapsed, $sformatf("%s, ELAPSED held in DONE", step));
    if (pf_miss !== reached)
      fail($sformatf("%s: pf_miss %b in DONE with ELAPSED %0d and DEADLINE %0d", step, pf_miss, elapsed,
                     registers.deadline));
  endtask

  // The count is of the partitions' flush handshakes, so it also holds the flushes that wait in a slice, one
  // or two on each pipe that still offers one at its pins.
  task automatic check_flush_count(bit [11:0] addr, longint handshakes, bit [31:0] offering, string step);
    bit [31:0] data;
    longint held = $countones(offering);
    read_register(addr, data);
    if (longint'(data) < handshakes + held || longint'(data) > handshakes + 2 * held)
      fail($sformatf("%s: register 0x%03h reads %0d, with %0d flush handshakes at the pins and %0d pipes holding a flush",
                     step, addr, data, handshakes, held));
  endtask

  // column done bits are live, so they are read while the drain runs
  task automatic check_drain_status(bit left_done, bit right_done, bit final_drain, string step);
    bit [31:0] status;
    read_register(ADDR_STATUS, status);
    if (dram_drain_req !== 8'hFF) fail($sformatf("%s: the drain ended before STATUS was read", step));
    if (status[2:0] !== STATE_DRAM_DRAIN || status[STATUS_LEFT_DONE] !== left_done || status[STATUS_RIGHT_DONE] !== right_done
        || status[STATUS_FINAL_DRAIN] !== final_drain)
      fail($sformatf("%s: STATUS 0x%08h in the drain, expected state 3, column done %b%b (left, right), final drain %b",
                     step, status, left_done, right_done, final_drain));
  endtask

  task automatic end_sequence(string step);
    pwr_fail_warn = 0;
    wait_until(UNTIL_IDLE, 400, step);
  endtask

  task automatic run_sequence(int limit, string step);
    raise_warning();
    wait_until(UNTIL_DONE, limit, step);
    check_done(normal_outcome(), step);
    end_sequence(step);
  endtask

  task automatic set_sw_walk(bit on);
    write_register(ADDR_CTRL, {31'b0, on});
  endtask

  // traffic helpers
  function automatic void dirty_line(int pipe, int row, int macro, int field, int way, longint accept_edge = 0);
    tag_pipes.push(pipe, update_word(set_of(pipe, row, macro, field), way, 1), accept_edge);
  endfunction

  function automatic void clean_line(int pipe, int row, int macro, int field, int way, longint accept_edge = 0);
    tag_pipes.push(pipe, update_word(set_of(pipe, row, macro, field), way, 0), accept_edge);
  endfunction

  // loops run over a flat index so that the simulator does not unroll them per pipe
  function automatic void random_traffic(int cycles, int percent, int dirty_percent, int rows, longint start);
    for (int i = 0; i < cycles * PIPES; i++) begin
      int p = i % PIPES;
      // one draw a statement, since the order in which arguments are evaluated is free
      if (random_percent(percent)) begin
        int row = random_below(rows);
        int macro = random_below(2);
        int field = random_below(4);
        int way = random_below(15);
        bit dirty = random_percent(dirty_percent);
        tag_pipes.push(p, update_word(set_of(p, row, macro, field), way, dirty), start + i / PIPES);
      end
    end
  endfunction

  // a few dirty lines on every pipe
  function automatic void sparse_dirty(int lines_per_pipe);
    for (int i = 0; i < lines_per_pipe * PIPES; i++) begin
      int row = random_below(ROWS);
      int macro = random_below(2);
      int field = random_below(4);
      int way = random_below(15);
      dirty_line(i % PIPES, row, macro, field, way);
    end
  endfunction

  task automatic settle(int limit, string step);
    wait_until(UNTIL_TRAFFIC_SENT, limit, step);
    tick(8);
  endtask

  // workload: every line dirty, then one full power-fail sequence
  task automatic test_workload();
    int lines[$];
    int never;
    longint fill_start;
    longint walk_cycles;
    watchdog_cycles = 36000;
    power_up();
    tag_pipes.answer_flushes = 1;
    tag_pipes.answer_min = 8;
    tag_pipes.answer_max = 40;

    fill_start = cycle;
    for (int p = 0; p < 64; p++)
      for (int s = 0; s < SETS_PER_PIPE; s++)
        for (int w = 0; w < WAYS; w++)
          tag_pipes.push(p, update_word(set_by_index(p, s), w, 1));

    // a walk limit in both halves of its timer, beyond this walk
    write_register(ADDR_WALK_LIMIT, 32'h0001_0400);
    wait_until(UNTIL_TRAFFIC_SENT, 16000, "fill");
    $display("fill: %0d updates in %0d cycles", tag_pipes.accepted_total, cycle - fill_start);
    if (tracker.dirty_lines() != LINES) fail($sformatf("%0d of %0d lines dirty after the fill", tracker.dirty_lines(), LINES));
    tick(8);

    tracker.begin_walk();
    first_flush_edge = -1;
    last_flush_edge = -1;
    raise_warning();
    wait_until(UNTIL_DONE, 40000, "workload walk");
    walk_cycles = last_flush_edge - first_flush_edge + 1;
    $display("FIGURE walk_cycles %0d", walk_cycles);
    $display("FIGURE walk_start_ns %0d", longint'(first_flush_time));
    $display("FIGURE walk_end_ns %0d", longint'(last_flush_time));
    $display("FIGURE repeated_flushes %0d", tracker.repeated_flushes);
    $display("FIGURE first_flush_cycles %0d", first_flush_worst);
    $display("walk: first flush at edge %0d, last at %0d, %0d cycles from the walk command to DONE",
             first_flush_edge, last_flush_edge, done_edge - walk_edge);
    never = tracker.never_flushed(lines, 4);
    if (never != 0) begin
      fail($sformatf("%0d dirty lines were never flushed in the walk", never));
      foreach (lines[i]) $display("  never flushed: %s", line_name(lines[i]));
    end

    // every port flushes once a cycle, so its last flush completes by cycle WALK_END_BOUND of the walk
    begin
      int latest = 0;
      int latest_pipe = 0;
      for (int p = 0; p < 64; p++) begin
        if (pipe_last_flush[p] - walk_edge + 1 > latest) begin
          latest = int'(pipe_last_flush[p] - walk_edge + 1);
          latest_pipe = p;
        end
      end
      $display("FIGURE walk_end_cycles %0d", latest);
      if (latest > WALK_END_BOUND)
        fail($sformatf("pipe %0d: last flush of a fully dirty bank at cycle %0d of the walk, bound %0d", latest_pipe,
                       latest, WALK_END_BOUND));
    end
    if (tracker.repeated_flushes != 0)
      fail($sformatf("%0d repeated flushes with answers inside the hold-off", tracker.repeated_flushes));
    check_done(normal_outcome(), "workload DONE");
    end_sequence("workload return to IDLE");
  endtask

  // random traffic, backpressure and answers against the model
  task automatic test_random();
    int rounds = 2;
    watchdog_cycles = 9000;
    power_up();
    axi.max_delay = 3;
    cores.ack_max = 60;
    dram.ack_max = 40;
    dram.writeback_max = 150;
    for (int round = 0; round < rounds; round++) begin
      string step = $sformatf("random round %0d", round);
      longint start = cycle + 2;
      tag_pipes.answer_flushes = 1;
      tag_pipes.answer_min = 1;
      tag_pipes.answer_max = round == 1 ? 150 : 60;
      tag_pipes.gap_percent = 20;
      for (int p = 0; p < 64; p++) tag_pipes.ready_percent[p] = random_percent(25) ? 100 : random_range(30, 95);
      random_traffic(450, 50, 65, 8 + 60 * round, start);

      // software walk part of the way
      tick(100);
      set_sw_walk(1);
      tick(120);
      set_sw_walk(0);
      tick(random_range(20, 120));

      // warning while traffic still runs; cores answer once it is sent
      cores.allow_ack = 0;
      raise_warning();
      wait_until(UNTIL_TRAFFIC_SENT, 2000, step);
      cores.allow_ack = 1;
      random_traffic(300, 10, 0, 128, cycle + 2);
      wait_until(UNTIL_DONE, 12000, step);
      check_done(normal_outcome(), step);
      check_drops(step);
      end_sequence(step);
      tick(random_range(1, 200));
    end
    $display("random: %0d flushes, %0d repeated", tracker.flush_count.sum(), tracker.repeated_flushes);
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_reset_traffic();
    bit [31:0] data;
    bit done;
    watchdog_cycles = 8000;
    power_up();
    tag_pipes.answer_flushes = 1;

    // core reset with traffic and an AXI transfer in flight
    write_register(ADDR_CORE_LIMIT, 32'h0000_1234);
    write_register(ADDR_DRAIN_LIMIT, 32'h0000_0777);
    random_traffic(400, 60, 100, 128, cycle + 2);
    tick(150);
    fork
      begin
        bit [31:0] value;
        bit finished;
        axi.read(ADDR_CORE_LIMIT, value, finished);
      end
    join_none
    tick(1);
    pulse_reset(1, 0, 20.3);
    tag_pipes.clear();
    for (int p = 0; p < 64; p++) dirty_line(p, p, p % 2, p % 4, p % 15);

    // first AXI cycle after reset
    @(posedge axi_clk_out);
    #(drive_delay_ns);
    axi.read(ADDR_CORE_LIMIT, data, done);
    if (!done || data !== CORE_LIMIT_RESET) fail($sformatf("CORE_LIMIT 0x%08h after core reset", data));
    wait_until(UNTIL_OPEN, 300, "init pass after core reset");
    tick(1);
    if (tracker.dirty_lines() != 64) fail($sformatf("%0d lines tracked in the first cycle after the init pass, expected 64",
                                                    tracker.dirty_lines()));
    check_reset_values("registers after core reset");
    random_traffic(300, 30, 70, 128, cycle + 2);
    settle(1000, "traffic after core reset");
    run_sequence(8000, "walk after core reset");

    // AXI reset alone in the middle of a write, with traffic running
    write_register(ADDR_CORE_MASK, 32'h0F0F_F0F0);
    write_register(ADDR_WALK_LIMIT, 32'h0002_0000);
    for (int k = 0; k < 4; k++) begin
      bit [31:0] old_value = registers.deadline;
      bit [31:0] new_value = 32'h0001_0000 + 32'(random_below(65536));
      bit finished = 0;
      random_traffic(60, 50, 70, 128, cycle + 2);
      fork
        axi.write(ADDR_DEADLINE, new_value, finished);
      join_none
      tick(k);
      pulse_reset(0, 1, 8.0 + k);
      wait (!axi.write_busy);
      if (finished) fail("an AXI write finished across an AXI reset");
      axi.write(ADDR_CORE_LIMIT, 32'h0000_2000 + k, done);
      if (!done) fail("AXI write right after AXI reset did not complete");
      registers.write(ADDR_CORE_LIMIT, 32'h0000_2000 + k);
      read_register(ADDR_DEADLINE, data);
      if (data !== old_value && data !== new_value) fail($sformatf("DEADLINE 0x%08h after an AXI reset in its write", data));
      registers.deadline = data;
      check_static_registers("registers kept through AXI reset");
    end

    // AXI reset in the middle of a sequence
    sparse_dirty(6);
    settle(200, "traffic before the sequence");
    raise_warning();
    wait_until(UNTIL_WALK, 2000, "walk before AXI reset");
    pulse_reset(0, 1, 11.5);
    wait_until(UNTIL_DONE, 8000, "sequence across AXI reset");
    check_done(normal_outcome(), "sequence across AXI reset");
    check_static_registers("registers after the sequence");
    end_sequence("sequence across AXI reset");

    // core reset in the middle of a walk
    sparse_dirty(20);
    settle(400, "traffic before the interrupted walk");
    tag_pipes.set_ready(50);
    raise_warning();
    wait_until(UNTIL_WALK, 2000, "walk before core reset");
    tick(12);
    pwr_fail_warn = 0;
    pulse_reset(1, 0, 9.7);
    tag_pipes.clear();
    tag_pipes.set_ready(100);
    wait_until(UNTIL_OPEN, 300, "init pass after reset in a walk");
    check_reset_values("registers after reset in a walk");
    sparse_dirty(3);
    settle(200, "traffic after reset in a walk");
    run_sequence(8000, "walk after reset in a walk");
  endtask

  // minimum reset lengths from random states and in every cycle of an AXI write
  task automatic test_reset_length();
    int length;
    longint start;
    bit done;
    watchdog_cycles = 8000;
    power_up();
    tag_pipes.answer_flushes = 1;

    start = cycle;
    axi.write(ADDR_DEADLINE, 32'h0003_0000, done);
    registers.write(ADDR_DEADLINE, 32'h0003_0000);
    length = int'(cycle - start) + 2;
    $display("an AXI write takes %0d clk cycles", length - 2);

    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit bus = kind != 0;
      for (int offset = 0; offset <= length; offset++) begin
        string step = $sformatf("%s reset at cycle %0d of a write", kind == 0 ? "core" : kind == 1 ? "AXI" : "both", offset);
        bit [31:0] old_value;
        bit [31:0] new_value = random_below(32'hFFFF_FFFF);
        bit [31:0] data;
        bit finished = 0;
        longint reset_edge;

        // random start state
        if (random_percent(50)) write_register(ADDR_CORE_LIMIT, 32'(random_range(200, 5000)));
        if (random_percent(50)) write_register(ADDR_DRAIN_MISS, random_below(32'hFFFF_FFFF));
        tag_pipes.set_ready(random_range(40, 100));
        random_traffic(length + 40, 70, 70, 128, cycle + 2);
        tick(random_range(2, 20));
        if (random_percent(15)) begin
          raise_warning();
          tick(random_range(5, 60));
        end
        old_value = registers.deadline;

        // reset somewhere in the write
        fork
          axi.write(ADDR_DEADLINE, new_value, finished);
        join_none
        @(posedge clk);
        #(drive_delay_ns);
        repeat (offset) @(posedge clk);
        #(period_ns * random_range(20, 80) / 100.0);
        if (core) pwr_fail_warn = 0;
        reset_edge = cycle;
        pulse_reset(core, bus, 8.0);
        if (core) tag_pipes.clear();

        // first access after the reset
        axi.read(ADDR_DEADLINE, data, done);
        wait (!axi.write_busy);
        if (!done) fail($sformatf("%s: read right after reset did not complete", step));
        if (core) begin
          if (data !== DEADLINE_RESET) fail($sformatf("%s: DEADLINE 0x%08h, not its reset value", step, data));
        end else begin
          if (data !== old_value && data !== new_value) fail($sformatf("%s: DEADLINE 0x%08h, neither old nor new", step, data));
          if (finished && data !== new_value) fail($sformatf("%s: a finished write was lost", step));
          registers.deadline = data;
        end
        if (finished && bus && axi.write_response_edge > reset_edge) fail($sformatf("%s: write answered across its reset", step));

        // the next reset may land in this one's init pass, which it restarts
        if (core) begin
          for (int p = 0; p < 64; p++) dirty_line(p, random_below(ROWS), 0, 0, 1);
          check_reset_values(step);
        end
        expect_register(ADDR_CORE_LIMIT, registers.core_limit, step);
        if (pwr_fail_warn) begin
          wait_until(UNTIL_DONE, 8000, step);
          end_sequence(step);
        end
      end
    end

    // the tracker still works after all of them
    check_static_registers("registers after the reset sweep");
    wait_until(UNTIL_OPEN, 300, "init pass after the reset sweep");
    tag_pipes.set_ready(100);
    settle(500, "traffic after the resets");
    sparse_dirty(4);
    settle(200, "traffic after the resets");
    run_sequence(8000, "walk after the reset sweep");
  endtask

  // power-fail warning at awkward times, limits and misses
  task automatic test_warning();
    outcome_t outcome;
    bit [31:0] data;
    longint span;
    watchdog_cycles = 9000;

    // warning already high when reset ends
    pwr_fail_warn = 1;
    rst_n = 0;
    axi_rst_n = 0;
    tick(12);
    rst_n = 1;
    axi_rst_n = 1;
    warn_edge = cycle;
    wait_until(UNTIL_ACTIVE, 12, "warning held through reset");
    wait_until(UNTIL_DONE, 4000, "warning held through reset");
    outcome = normal_outcome();
    check_done(outcome, "warning held through reset");
    end_sequence("warning held through reset");
    calibrate_software_walk();
    tag_pipes.answer_flushes = 1;

    // warning during a software walk
    sparse_dirty(10);
    settle(200, "traffic before the software walk");
    set_sw_walk(1);
    tick(40);
    sparse_dirty(5);
    raise_warning();
    wait_until(UNTIL_WALK, 2000, "warning in a software walk");
    set_sw_walk(0);
    wait_until(UNTIL_DONE, 4000, "warning in a software walk");
    outcome.counts = 0;
    check_done(outcome, "warning in a software walk");
    end_sequence("warning in a software walk");
    tick(60);

    // a warning that falls long before DONE
    sparse_dirty(5);
    settle(200, "traffic before the short warning");
    raise_warning();
    tick(6);
    pwr_fail_warn = 0;
    wait_until(UNTIL_ACTIVE, 10, "short warning");
    span = done_count;
    tick(20);
    pwr_fail_warn = 1;
    tick(6);
    pwr_fail_warn = 0;
    wait_until(UNTIL_IDLE, 4000, "short warning");
    tick(20);
    if (done_count != span + 1 || pf_active !== 1'b0) fail("a short warning, raised again in its sequence, did not run exactly one sequence");

    // DR-17: answers come after the hold-off, so each line is flushed again, and the ports stop taking flushes
    // while the repeats are offered. The first answers then clean the lines, but the banks are not done while
    // a repeat waits in a slice, so DONE comes only after the ports take them, and the monitor holds DONE
    // and the walk command's fall to the flushes held in the slices.
    begin
      longint first;
      bit [63:0] held;
      tag_pipes.answer_min = HOLDOFF + 40;
      tag_pipes.answer_max = HOLDOFF + 40;
      tracker.begin_walk();
      sparse_dirty(1);
      settle(200, "DR-17 repeats held at the end of the walk");
      raise_warning();
      wait_until(UNTIL_WALK_COMMAND, 2000, "DR-17 repeats held at the end of the walk");
      first = cycle;
      while (tracker.flush_count.sum() < 64 && cycle < first + 100) tick();
      while (cycle < first + HOLDOFF) tick();
      tag_pipes.set_ready(0);
      tick(HOLDOFF + 80);
      held = tp_flush_valid;
      if (held != '1 || pf_done === 1'b1)
        fail($sformatf("DR-17: repeats held on pipes 0x%016h, DONE %b, when the ports open", held, pf_done));
      tag_pipes.set_ready(100);
      wait_until(UNTIL_DONE, 4000, "DR-17 repeats held at the end of the walk");
      $display("FIGURE held_repeats_at_done %0d", $countones(held));
      check_done(normal_outcome(), "DR-17 repeats held at the end of the walk");
      end_sequence("DR-17 repeats held at the end of the walk");
      tag_pipes.answer_min = 8;
      tag_pipes.answer_max = 40;
    end

    // silent core, then a second warning clears the status
    write_register(ADDR_CORE_LIMIT, 60);
    cores.silent = 32'h0000_0020;
    sparse_dirty(4);
    settle(200, "traffic before the silent core");
    raise_warning();
    wait_until(UNTIL_DONE, 4000, "silent core");
    // a phase that reaches its limit lasts exactly that many cycles
    span = walk_edge - seq_start_edge;
    if (span != 60) fail($sformatf("CORE_FLUSH of %0d cycles with CORE_LIMIT 60", span));
    outcome = normal_outcome();
    outcome.core_timeout = 1;
    outcome.core_miss = 32'h0000_0020;
    check_done(outcome, "silent core");
    end_sequence("silent core");
    expect_register(ADDR_CORE_MISS, 32'h0000_0020, "CORE_MISS kept in IDLE");
    expect_register(ADDR_STATUS, 32'h0000_0010, "STATUS kept in IDLE");
    cores.silent = 0;
    run_sequence(4000, "second warning after the silent core");

    // masked cores only
    write_register(ADDR_CORE_MASK, 32'h8000_00F0);
    sparse_dirty(2);
    settle(200, "traffic before the masked sequence");
    run_sequence(4000, "masked cores");
    write_register(ADDR_CORE_MASK, 32'hFFFF_FFFF);

    // deadline miss with a slow core
    write_register(ADDR_DEADLINE, 60);
    write_register(ADDR_CORE_LIMIT, 32'h0000_4000);
    cores.ack_min = 80;
    cores.ack_max = 85;
    raise_warning();
    wait_until(UNTIL_DONE, 4000, "deadline miss");
    // ELAPSED reaches DEADLINE on the 60th edge of the sequence, and pf_miss rises MISS_LATENCY edges later,
    // after the compare halves and the miss register; both edges are sampled a cycle late
    span = miss_edge - seq_start_edge;
    if (span != 60 + MISS_LATENCY) fail($sformatf("pf_miss rose %0d cycles after the sequence started, DEADLINE 60", span));
    outcome = normal_outcome();
    outcome.miss = 1;
    check_done(outcome, "deadline miss");
    end_sequence("deadline miss");
    if (pf_miss !== 1'b1) fail("pf_miss cleared before the next sequence");
    cores.ack_min = 2;
    cores.ack_max = 12;

    // in time, then held in DONE past the deadline
    write_register(ADDR_DEADLINE, 450);
    raise_warning();
    wait_until(UNTIL_ACTIVE, 10, "deadline met");
    if (pf_miss !== 1'b0) fail("pf_miss not cleared by a new sequence");
    wait_until(UNTIL_DONE, 420, "deadline met");
    check_done(normal_outcome(), "deadline met");
    while (cycle - seq_start_edge <= 460) tick();
    if (pf_miss !== 1'b0 || pf_done !== 1'b1) fail("pf_miss rose, or DONE was left, while the warning held DONE");
    end_sequence("deadline met");
    write_register(ADDR_DEADLINE, DEADLINE_RESET);

    // DONE waits for every ack to fall
    dram.release_min = 60;
    dram.release_max = 60;
    raise_warning();
    wait_until(UNTIL_DONE, 4000, "slow ack release");
    pwr_fail_warn = 0;
    tick(20);
    if (pf_done !== 1'b1) fail("DONE left while drain acks were still high");
    wait_until(UNTIL_IDLE, 100, "slow ack release");
    dram.release_min = 1;
    dram.release_max = 4;

    // drain limit with a silent channel
    write_register(ADDR_DRAIN_LIMIT, 70);
    dram.silent = 8'h08;
    raise_warning();
    wait_until(UNTIL_DONE, 4000, "silent channel");
    span = done_edge - drain_edge;
    if (span != 70) fail($sformatf("DRAM_DRAIN of %0d cycles with DRAIN_LIMIT 70", span));
    outcome = normal_outcome();
    outcome.drain_timeout = 1;
    outcome.drain_miss = 10'h008;
    check_done(outcome, "silent channel");
    end_sequence("silent channel");
    dram.silent = 0;
    write_register(ADDR_DRAIN_LIMIT, DRAIN_LIMIT_RESET);

    // stuck flush port in the left column
    write_register(ADDR_WALK_LIMIT, 250);
    sparse_dirty(4);
    settle(200, "traffic before the stuck port");
    tag_pipes.ready_percent[9] = 0;
    expect_complete = 0;
    dram.ack_min = 60;
    dram.ack_max = 80;
    raise_warning();
    wait_until(UNTIL_DRAIN, 6000, "stuck flush port");
    check_drain_status(0, 1, 1, "stuck flush port");
    wait_until(UNTIL_DONE, 400, "stuck flush port");
    dram.ack_min = 4;
    dram.ack_max = 16;
    span = drain_edge - walk_edge;
    if (span != 250) fail($sformatf("LLC_WALK of %0d cycles with WALK_LIMIT 250", span));
    if (drain_attempts != 1) fail($sformatf("final drain made %0d attempts", drain_attempts));
    outcome = normal_outcome();
    outcome.walk_timeout = 1;
    outcome.drain_miss = 10'h100;
    check_done(outcome, "stuck flush port");
    end_sequence("stuck flush port");
    tag_pipes.ready_percent[9] = 100;
    expect_complete = 1;
    tick(40);
    write_register(ADDR_WALK_LIMIT, WALK_LIMIT_RESET);
    run_sequence(4000, "walk after the stuck port");
  endtask

  // dropped updates and the register map
  task automatic test_drops();
    bit [31:0] data;
    bit [11:0] read_only[] = '{ADDR_ID, ADDR_STATUS, ADDR_ELAPSED, ADDR_CORE_MISS, ADDR_DRAIN_MISS, ADDR_FLUSH_LEFT,
                               ADDR_FLUSH_RIGHT, ADDR_DROPS, ADDR_DROPS + 12'h1C};
    bit [11:0] writable[] = '{ADDR_CORE_MASK, ADDR_CORE_LIMIT, ADDR_WALK_LIMIT, ADDR_DRAIN_LIMIT, ADDR_DEADLINE};
    bit [3:0] strobes[] = '{4'b0101, 4'b1010, 4'b0011, 4'b1100, 4'b1001};
    watchdog_cycles = 7000;
    power_up();
    axi.max_delay = 2;
    tag_pipes.answer_flushes = 1;

    // register map
    check_static_registers("register defaults");
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
    write_register(12'h034, 32'hFFFF_FFFF);
    write_register(12'h800, 32'hFFFF_FFFF);
    check_static_registers("writes to read-only registers");
    expect_register(ADDR_STATUS, 0, "STATUS after writes");
    check_flush_count(ADDR_FLUSH_LEFT, flushes_left, tp_flush_valid[31:0], "FLUSH_LEFT after writes");
    check_flush_count(ADDR_FLUSH_RIGHT, flushes_right, tp_flush_valid[63:32], "FLUSH_RIGHT after writes");
    check_drops("drops after writes");
    foreach (writable[i]) write_register(writable[i], 32'hFFFF_FFFF);
    check_static_registers("all ones");
    foreach (writable[i]) write_register(writable[i], 32'h0000_0000);
    check_static_registers("all zeros");
    foreach (writable[i]) write_register(writable[i], 32'hA5C3_5A3C ^ (32'h0101_0101 << i), strobes[i]);
    check_static_registers("patterns in some byte lanes");
    write_register(ADDR_CTRL, 1);
    write_register(ADDR_CTRL, 0, 4'b1110);
    check_static_registers("software walk on");
    write_register(ADDR_CTRL, 0);
    check_static_registers("software walk off");
    write_register(ADDR_CORE_MASK, CORE_MASK_RESET);
    write_register(ADDR_CORE_LIMIT, CORE_LIMIT_RESET);
    write_register(ADDR_WALK_LIMIT, WALK_LIMIT_RESET);
    write_register(ADDR_DRAIN_LIMIT, DRAIN_LIMIT_RESET);
    write_register(ADDR_DEADLINE, DEADLINE_RESET);

    // bad way and wrong set bit 0, mixed with good lines
    for (int p = 0; p < 64; p++) begin
      int extra = (p / 8) * 3 + p % 8;
      for (int i = 0; i < 4; i++) dirty_line(p, 2 * i + 1, 0, i, i);
      for (int i = 0; i < 2 + extra; i++) begin
        bit [10:0] set = set_of(p, 64 + i, i % 2, i % 4);
        case (i % 4)
          0: tag_pipes.push(p, update_word(set, 15, 1));
          1: tag_pipes.push(p, update_word(set ^ 11'h1, random_below(15), 1));
          2: tag_pipes.push(p, update_word(set ^ 11'h1, 15, 0));
          default: tag_pipes.push(p, update_word(set, 15, 0));
        endcase
      end
    end
    settle(400, "dropped updates");
    tick(20);
    check_drops("drop counts");
    run_sequence(4000, "walk after dropped updates");
    check_drops("drop counts after the walk");

    // AXI reset keeps them; a burst on every pipe at once
    pulse_reset(0, 1, 8.0);
    tick(4);
    check_drops("drop counts after AXI reset");
    for (int i = 0; i < 300 * PIPES; i++) begin
      int p = i % PIPES;
      int n = i / PIPES;
      tag_pipes.push(p, update_word(set_of(p, n % ROWS, 0, 0) ^ 11'(n % 2), n % 2 ? random_below(15) : 15, n % 3 == 0));
    end
    settle(400, "drop burst");
    tick(20);
    check_drops("drop counts after a burst");

    // core reset clears them
    pulse_reset(1, 0, 8.0);
    wait_until(UNTIL_OPEN, 300, "init pass after drops");
    check_reset_values("drop counts after core reset");
  endtask

  // review cases on the walk: random macro contents, first flush bound, update around the read
  task automatic test_review_walk();
    int lines[$];
    int calibration;
    longint release_edge;
    watchdog_cycles = 11000;
    power_up();
    tag_pipes.answer_flushes = 1;

    // the first walk from random macro contents flushes nothing
    tracker.begin_walk();
    run_sequence(4000, "walk from random macro contents");
    if (tracker.flush_count.sum() != 0) fail($sformatf("%0d flushes from cleared macros", tracker.flush_count.sum()));

    // and again after a reset with dirty macros
    random_traffic(300, 80, 90, 128, cycle + 2);
    settle(600, "traffic before the reset");
    pulse_reset(1, 1, 8.0);
    tag_pipes.clear();
    wait_until(UNTIL_OPEN, 300, "init pass over dirty macros");
    check_reset_values("registers after a reset over dirty macros");
    tracker.begin_walk();
    run_sequence(4000, "walk after a reset over dirty macros");
    if (tracker.flush_count.sum() != 0) fail($sformatf("%0d flushes after a reset", tracker.flush_count.sum()));

    // walk command timing from the last core ack
    cores.ack_min = 4;
    cores.ack_max = 4;
    cores.allow_ack = 0;
    raise_warning();
    wait_until(UNTIL_CORE_REQUESTS, 20, "calibration");
    tick(10);
    cores.allow_ack = 1;
    wait_until(UNTIL_WALK, 40, "calibration");
    calibration = int'(walk_edge - cores.last_ack_edge);
    $display("walk command seen %0d cycles after the last core ack", calibration);
    wait_until(UNTIL_DONE, 2000, "calibration");
    end_sequence("calibration");

    // No clean update has arrived since the reset, so no pair is marked and every set pair holds a dirty line.
    // Each bank's first read then finds one, and its flush reaches the slice's head register at cycle 9.
    for (int p = 0; p < 64; p++) dirty_line(p, ROWS - 1 - p, p % 2, p % 4, p % 15);
    settle(100, "unmarked pairs");
    tick(WALK_REST);
    first_flush_bound = FIRST_FLUSH_PIPELINE;
    run_sequence(4000, "first flush of unmarked pairs");
    first_flush_bound = FIRST_FLUSH_BOUND;

    // DR-1: one pair left dirty behind many set summary bits
    for (int p = 0; p < 64; p++)
      for (int row = 0; row < ROWS; row++) dirty_line(p, row, row % 2, row % 4, p % 15);
    for (int p = 0; p < 64; p++)
      for (int row = 0; row < ROWS; row++)
        if (p >= 56 || row != (p * 37 + 5) % ROWS) clean_line(p, row, row % 2, row % 4, p % 15);
    settle(400, "dirty and clean pairs");
    // A clean update at the pins is seen by every read issued two cycles after it reaches the partition. A
    // read issued before that still flushes the line after the read pipeline, a wait behind the queue's pairs
    // and the way search's pair of at most two lines each, the pick, flush and slice registers and the
    // handshake, and a later flush of it is stale.
    tracker.stale_limit = SLICE_LATENCY + 2 + READ_STAGES + (QUEUE_DEPTH + 1) * 2 + 4;
    tracker.begin_walk();
    run_sequence(4000, "one dirty pair behind clean ones");

    // the same with every pair marked, after time to scrub
    for (int p = 0; p < 64; p++)
      for (int row = 0; row < ROWS; row++) begin
        dirty_line(p, row, 0, 1, 3);
        dirty_line(p, row, 1, 2, 4);
      end
    for (int p = 0; p < 64; p++)
      for (int row = 0; row < ROWS; row++) begin
        clean_line(p, row, 0, 1, 3);
        if (row != (p * 53 + 9) % ROWS) clean_line(p, row, 1, 2, 4);
      end
    settle(800, "marked pairs");
    tick(150);
    run_sequence(4000, "one dirty marked pair after a scrub");
    tracker.stale_limit = 0;

    // DR-3 and the visibility bound: clean L1 and dirty L2 of one pair around the walk's read of it
    for (int sweep = 0; sweep < 3; sweep++) begin
      int offset_clean[64];
      int offset_dirty[64];
      int row[64];
      longint cycle0;
      for (int p = 0; p < 64; p++) begin
        int combination = sweep * 64 + p;
        offset_clean[p] = combination % 10 - 6;
        offset_dirty[p] = (combination / 10) % 13 - 6;
        row[p] = random_below(ROWS);
        dirty_line(p, row[p], 0, 0, 0);
      end
      settle(100, "DR-3 setup");
      tick(150);
      cores.allow_ack = 0;
      raise_warning();
      wait_until(UNTIL_CORE_REQUESTS, 20, "DR-3 warning");
      tick(10);
      release_edge = cycle + 12;
      cycle0 = release_edge + 1 + calibration;
      for (int p = 0; p < 64; p++) begin
        longint clean_edge = cycle0 + offset_clean[p];
        longint dirty_edge = cycle0 + offset_dirty[p];
        if (dirty_edge == clean_edge) dirty_edge++;
        if (clean_edge < dirty_edge) begin
          clean_line(p, row[p], 0, 0, 0, clean_edge);
          dirty_line(p, row[p], 1, 2, 7, dirty_edge);
        end else begin
          dirty_line(p, row[p], 1, 2, 7, dirty_edge);
          clean_line(p, row[p], 0, 0, 0, clean_edge);
        end
      end
      tracker.begin_walk();
      missed_first_flush = 0;
      tick(12);
      cores.allow_ack = 1;
      wait_until(UNTIL_WALK, 40, "DR-3 walk");
      if (walk_edge != cycle0 + 1) fail($sformatf("DR-3: walk command at %0d, predicted %0d", walk_edge - 1, cycle0));
      tick(14);
      for (int p = 0; p < 64; p++) begin
        int late = line_of(p, set_of(p, row[p], 1, 2), 7);
        int early = line_of(p, set_of(p, row[p], 0, 0), 0);
        if (offset_dirty[p] <= 0 && tracker.flushes[late] == 0)
          fail($sformatf("pipe %0d: line dirtied at cycle %0d not flushed by the walk's read of its pair",
                         p, offset_dirty[p]));
        if (offset_clean[p] <= 0 && tracker.flushes[early] != 0)
          fail($sformatf("pipe %0d: line cleaned at cycle %0d flushed by the walk", p, offset_clean[p]));
      end
      wait_until(UNTIL_DONE, 4000, "DR-3 walk");
      for (int p = 0; p < 64; p++)
        if (missed_first_flush[p])
          $display("  pipe %0d: only dirty pair's line 1 cleaned at cycle %0d, line 2 dirtied at cycle %0d", p,
                   offset_clean[p], offset_dirty[p]);
      check_done(normal_outcome(), "DR-3 walk");
      end_sequence("DR-3 walk");
    end

    // second review, case 5: four pairs and one line of a fifth cleaned at cycles 0 to 4, shifted by -2 to 2.
    // The monitor's first flush bound covers it: where the cleans land before their reads, the fifth pair's
    // first flush is the port's first flush.
    begin
      int rows[64][5];
      longint cycle0;
      for (int p = 0; p < 64; p++) begin
        for (int i = 0; i < 5; i++) begin
          rows[p][i] = (p * 11 + i * 29 + 3) % ROWS;
          dirty_line(p, rows[p][i], 0, 3, 2);
        end
        dirty_line(p, rows[p][3], 1, 1, 9);
      end
      settle(100, "case 5 setup");
      tracker.begin_walk();
      tick(150);
      cores.allow_ack = 0;
      raise_warning();
      wait_until(UNTIL_CORE_REQUESTS, 20, "case 5 warning");
      tick(10);
      release_edge = cycle + 12;
      cycle0 = release_edge + 1 + calibration;
      for (int p = 0; p < 64; p++) begin
        int shift = (p / 5) % 5 - 2;
        for (int slot = 0; slot < 5; slot++) begin
          int pair = (slot + p) % 5;
          clean_line(p, rows[p][pair], 0, 3, 2, cycle0 + shift + slot);
        end
      end
      tick(12);
      cores.allow_ack = 1;
      wait_until(UNTIL_DONE, 4000, "case 5 walk");
      check_done(normal_outcome(), "case 5 walk");
      end_sequence("case 5 walk");
    end
    walk_bound_line_dirtied_after_command(calibration);
    cores.ack_min = 2;
    cores.ack_max = 12;

    // DR-13: repeated flushes in a sparse bank
    for (int pass = 0; pass < 2; pass++) begin
      int delay = pass == 0 ? 40 : 150;
      int most = 0;
      tag_pipes.answer_min = delay;
      tag_pipes.answer_max = delay;
      for (int p = 0; p < 64; p++) dirty_line(p, (p * 7) % ROWS, p % 2, 1, p % 15);
      settle(100, "sparse bank");
      tracker.begin_walk();
      run_sequence(4000, "sparse bank");
      for (int p = 0; p < 64; p++) begin
        int line = line_of(p, set_of(p, (p * 7) % ROWS, p % 2, 1), p % 15);
        if (tracker.flushes[line] > most) most = tracker.flushes[line];
      end
      $display("FIGURE sparse_repeated_flushes_%0d %0d", delay, tracker.repeated_flushes);
      if (pass == 0 && tracker.repeated_flushes != 0)
        fail($sformatf("%0d repeated flushes with answers inside the hold-off", tracker.repeated_flushes));
      // flushes of one line come at least a hold-off apart, and one more may be on its way when the answer lands
      if (most > delay / HOLDOFF + 2) fail($sformatf("a sparse line flushed %0d times with answers after %0d cycles", most, delay));
    end

    holdoff_round_trip_edge();

    // dirtying updates to pairs in the read pipeline, in the way-search queue and in the way search
    update_pairs_in_flight();

    // a pair marked at the walk's start is read after the unmarked ones, also when it is pending again
    walk_marks_order(calibration);

    // one flush a cycle from pairs of one line
    single_line_rate();

    // review of the tag-pipe slices
    held_sparse_flushes();
    held_flushes_after_fall();
    walk_rest_after_marks(0);
    walk_rest_after_marks(1);
    $display("FIGURE first_flush_cycles %0d", first_flush_worst);
  endtask

  // Every pipe evicts one line at the walk command's rise (cycle 0) and dirties it again at cycle 1, in a pair
  // with no other dirty line. That line is not dirty at cycle 0, so the first-flush bound leaves it out, but
  // it must be flushed in the same pass. Odd pipes also hold a line dirty at cycle 0 in another pair, which
  // keeps the bound, and the gap check sees a flush of a later pass there.
  task automatic walk_bound_line_dirtied_after_command(int calibration);
    string step = "line dirtied after the walk command";
    int row[64];
    longint cycle0;
    longint latest;
    for (int p = 0; p < 64; p++) begin
      row[p] = random_below(ROWS);
      dirty_line(p, row[p], p % 2, 1, 5);
      if (p % 2) dirty_line(p, (row[p] + ROWS / 2) % ROWS, 0, 3, 9);
    end
    settle(100, step);
    tick(WALK_REST);
    cores.allow_ack = 0;
    raise_warning();
    wait_until(UNTIL_CORE_REQUESTS, 20, step);
    tick(10);
    cycle0 = cycle + 12 + 1 + calibration;
    for (int p = 0; p < 64; p++) begin
      clean_line(p, row[p], p % 2, 1, 5, cycle0);
      dirty_line(p, row[p], p % 2, 1, 5, cycle0 + 1);
    end
    tracker.begin_walk();
    missed_first_flush = 0;
    tick(12);
    cores.allow_ack = 1;
    wait_until(UNTIL_WALK, 40, step);
    if (walk_edge != cycle0 + 1) fail($sformatf("%s: walk command at %0d, predicted %0d", step, walk_edge - 1, cycle0));
    for (int p = 0; p < 64; p++)
      if (last_clean[p] != cycle0 || last_update[p] != cycle0 + 1)
        fail($sformatf("%s: pipe %0d took its eviction at %0d and its dirtying update at %0d, not at cycles 0 and 1",
                       step, p, last_clean[p] - cycle0, last_update[p] - cycle0));
    gap_check = 1;
    start_pass_record();
    wait_until(UNTIL_DONE, 4000, step);
    gap_check = 0;
    pass_record = 0;
    latest = 0;
    for (int p = 0; p < 64; p++) begin
      longint flushed = first_flush_of(p, row[p], p % 2, 1, 5);
      if (flushed < 0) fail($sformatf("%s: pipe %0d did not flush the line dirtied at cycle 1", step, p));
      else if (flushed - cycle0 > latest) latest = flushed - cycle0;
    end
    $display("%s: walk command at edge %0d, last first flush of a line dirtied at cycle 1 at cycle %0d", step, cycle0,
             latest);
    if (missed_first_flush != 0) fail($sformatf("%s: first-flush bound missed on pipes 0x%016h", step, missed_first_flush));
    check_done(normal_outcome(), step);
    end_sequence(step);
  endtask

  // Each bank's only flush is answered by its clean update 63 cycles after the flush handshake at the pins,
  // the longest round trip that the hold-off allows, and the line must not be flushed again.
  task automatic holdoff_round_trip_edge();
    string step = "round trip of the hold-off less one";
    int answer_min = tag_pipes.answer_min;
    int answer_max = tag_pipes.answer_max;
    tag_pipes.answer_min = HOLDOFF - 1;
    tag_pipes.answer_max = HOLDOFF - 1;
    for (int p = 0; p < 64; p++) dirty_line(p, (p * 11 + 2) % ROWS, 1 - p % 2, 3, (p + 7) % 15);
    settle(100, step);
    tick(WALK_REST);
    tracker.begin_walk();
    start_pass_record();
    run_sequence(4000, step);
    pass_record = 0;
    if (tracker.repeated_flushes != 0)
      fail($sformatf("%s: %0d repeated flushes with every answer %0d cycles after its flush handshake", step,
                     tracker.repeated_flushes, HOLDOFF - 1));
    tag_pipes.answer_min = answer_min;
    tag_pipes.answer_max = answer_max;
  endtask

  // DR-16: a sparse bank's flushes wait 30 cycles in the slices behind a low tp_flush_ready, and each answer
  // comes 40 cycles after the handshake at the pins. The hold-off restarts when the slice empties, so the
  // answer is inside it and no line is flushed twice.
  task automatic held_sparse_flushes();
    bit [63:0] offering;
    int waited;
    tag_pipes.answer_min = 40;
    tag_pipes.answer_max = 40;
    for (int p = 0; p < 64; p++) dirty_line(p, (p * 5 + 3) % ROWS, 1 - p % 2, 2, (p + 4) % 15);
    settle(100, "DR-16 sparse bank");
    tick(WALK_REST);
    tracker.begin_walk();
    tag_pipes.set_ready(0);
    raise_warning();
    wait_until(UNTIL_WALK_COMMAND, 2000, "DR-16 sparse bank");
    waited = 0;
    offering = 0;
    while (offering != '1 && waited < 40) begin
      offering |= tp_flush_valid;
      tick();
      waited++;
    end
    if (offering != '1) fail($sformatf("DR-16: no flush offered on pipes 0x%016h", ~offering));
    tick(30);
    tag_pipes.set_ready(100);
    wait_until(UNTIL_DONE, 4000, "DR-16 sparse bank");
    $display("FIGURE held_sparse_repeated_flushes %0d", tracker.repeated_flushes);
    if (tracker.repeated_flushes != 0)
      fail($sformatf("DR-16: %0d repeated flushes with every answer 40 cycles after its handshake at the pins",
                     tracker.repeated_flushes));
    check_done(normal_outcome(), "DR-16 sparse bank");
    end_sequence("DR-16 sparse bank");
  endtask

  // DR-18: a software walk is cleared while every port is not ready and each bank holds more flushes than
  // its pick register, skid buffer and slice can take. The monitor counts what each pipe offers after the
  // fall, at most five, and the port checker holds each offer until it is taken. A later walk flushes the
  // rest.
  task automatic held_flushes_after_fall();
    longint fall_edge;
    int taken[64];
    int most;
    tag_pipes.answer_min = 8;
    tag_pipes.answer_max = 12;
    for (int p = 0; p < 64; p++) begin
      taken[p] = 0;
      for (int i = 0; i < 10; i++) dirty_line(p, 30 + 7 * i, i % 2, (i + p) % 4, (i + 2 * p) % 15);
    end
    settle(100, "DR-18 held flushes");
    tick(WALK_REST);
    tag_pipes.set_ready(0);
    set_sw_walk(1);
    wait_until(UNTIL_WALK_COMMAND, 200, "DR-18 held flushes");
    tick(40);
    set_sw_walk(0);
    wait_until(UNTIL_WALK_LOW, 20, "DR-18 held flushes");
    fall_edge = walk_command.fall_edge;
    tick(20);
    tag_pipes.set_ready(100);
    while (cycle < fall_edge + 80) begin
      for (int p = 0; p < 64; p++) if (tp_flush_valid[p] === 1'b1 && tp_flush_ready[p] === 1'b1) taken[p]++;
      tick();
    end
    most = 0;
    for (int p = 0; p < 64; p++) if (taken[p] > most) most = taken[p];
    $display("FIGURE held_flushes_after_fall %0d", most);
    if (most == 0 || held_most == 0) fail("DR-18: no flush was held when the walk command fell");
    if (most > HELD_FLUSHES) fail($sformatf("DR-18: %0d flushes taken on one pipe after the walk command fell", most));
    if (tp_flush_valid !== '0) fail($sformatf("DR-18: pipes 0x%016h still offer a flush with the walk command low", tp_flush_valid));

    // the remaining lines
    set_sw_walk(1);
    wait_until(UNTIL_WALK_COMMAND, 200, "DR-18 remaining lines");
    while (tracker.owed_total != 0 && cycle < fall_edge + 600) tick();
    if (tracker.owed_total != 0) fail($sformatf("DR-18: %0d lines not flushed by the next walk", tracker.owed_total));
    settle(100, "DR-18 remaining lines");
    set_sw_walk(0);
    tick(WALK_REST);
  endtask

  // DR-14: a software walk flushes one line in each of the 128 pairs of every bank, and their clean updates
  // leave them marked with their summary bits set during the hold-off. Pair 127 then takes a dirtying update,
  // and the walk command is dropped and raised again, so without the walk rest the walk would read every
  // clean marked pair before pair 127. In the first variant software clears and sets CTRL.sw_walk; in the
  // second CTRL.sw_walk stays set through a warning whose walk and drain limits expire with the DRAM
  // channels silent, so the command falls at DONE and is raised again one cycle later, in IDLE. The rest
  // lets the scrub clear every mark, the walk reads pair 127 first, and the monitor holds every port to the
  // first-flush bound. The rest is measured from the first flush, which leaves the slice
  // FIRST_FLUSH_PIPELINE cycles after the walk command rises.
  task automatic walk_rest_after_marks(bit through_done);
    string step = through_done ? "DR-14 through DONE" : "DR-14 through CTRL";
    longint last_flush;
    longint fall_edge;
    longint first_sample;
    longint burst;
    tag_pipes.answer_min = 8;
    tag_pipes.answer_max = 12;
    for (int p = 0; p < 64; p++)
      for (int row = 0; row < ROWS; row++) dirty_line(p, row, row % 2, (row / 2) % 4, (row + p) % 14);
    wait_until(UNTIL_TRAFFIC_SENT, 400, step);
    if (through_done) begin
      // the walk limit expires long before the columns can be done, and the final drain runs past the flushes
      write_register(ADDR_WALK_LIMIT, 20);
      write_register(ADDR_DRAIN_LIMIT, 90);
      dram.silent = '1;
      expect_complete = 0;
    end
    tick(WALK_REST);
    set_sw_walk(1);
    wait_until(UNTIL_WALK_COMMAND, 200, step);
    burst = cycle;
    if (through_done) begin
      while (cycle < burst + 40) tick();
      raise_warning();
      tick(2);
      pwr_fail_warn = 0;
      wait_until(UNTIL_DRAIN, 400, step);
      while ((tracker.owed_total != 0 || !tag_pipes.idle()) && cycle < drain_edge + 80) tick();
      $display("%s: drain from cycle %0d of the walk, flushed and answered at cycle %0d", step,
               drain_edge - burst, cycle - burst);
    end else begin
      while (tracker.owed_total != 0 && cycle < burst + 600) tick();
      wait_until(UNTIL_SETTLED, 200, step);
    end
    if (tracker.owed_total != 0 || !tag_pipes.idle())
      fail($sformatf("%s: %0d lines not flushed and answered before the walk command falls", step, tracker.owed_total));
    last_flush = 0;
    for (int p = 0; p < 64; p++) if (pipe_last_flush[p] > last_flush) last_flush = pipe_last_flush[p];
    for (int p = 0; p < 64; p++) dirty_line(p, ROWS - 1, 0, 0, 14);
    if (through_done) begin
      // every ack is low and so is the warning, so DONE lasts one cycle
      wait_until(UNTIL_DONE, 200, step);
      if (pf_done !== 1'b0) fail($sformatf("%s: DONE lasts more than one cycle", step));
      dram.silent = '0;
      expect_complete = 1;
    end else begin
      settle(20, step);
      set_sw_walk(0);
      set_sw_walk(1);
    end
    fall_edge = walk_command.fall_edge;
    $display("%s: walk command fell at edge %0d, requested again at edge %0d", step, fall_edge,
             through_done ? fall_edge + 1 : axi.write_accept_edge + walk_command.software_delay);
    if (tp_flush_valid !== '0) fail($sformatf("%s: pipes 0x%016h hold a flush when the walk command falls", step, tp_flush_valid));
    if (fall_edge < last_flush || fall_edge - last_flush >= HOLDOFF)
      fail($sformatf("%s: the walk command fell %0d cycles after the last flush, outside the hold-off", step,
                     fall_edge - last_flush));
    // nothing is held at the fall, so the first flush after it comes from the next walk
    first_sample = 0;
    while (first_sample == 0 && cycle < fall_edge + WALK_REST + FIRST_FLUSH_BOUND + 4) begin
      if (tp_flush_valid !== '0) first_sample = cycle + 1;
      tick();
    end
    if (!walk_command.high) fail($sformatf("%s: the walk command was not raised again after the rest", step));
    $display("%s: first flush sampled %0d cycles after the fall, %0d after the modelled rise", step,
             first_sample - fall_edge, first_sample - walk_rise_sample);
    if (first_sample != 0 && first_sample - 1 - FIRST_FLUSH_PIPELINE - fall_edge < WALK_REST)
      fail($sformatf("%s: flush %0d cycles after the walk command fell, before the walk rest and the pipeline allow it",
                     step, first_sample - 1 - fall_edge));
    wait_until(UNTIL_SETTLED, 400, step);
    set_sw_walk(0);
    if (through_done) begin
      write_register(ADDR_WALK_LIMIT, WALK_LIMIT_RESET);
      write_register(ADDR_DRAIN_LIMIT, DRAIN_LIMIT_RESET);
    end
    tick(40);
  endtask

  // The sustained rate is one flush a bank a cycle. Pairs of one dirty line each need a read a cycle for it,
  // which the way-search queue allows, since its QUEUE_DEPTH pairs leave room for the two reads in flight and
  // the way search takes a single-line pair a cycle. With the flush ports always ready the 32 flushes of each
  // pipe therefore come on consecutive cycles.
  task automatic single_line_rate();
    longint first[64];
    longint last[64];
    int count[64];
    tag_pipes.answer_min = 8;
    tag_pipes.answer_max = 40;
    for (int p = 0; p < 64; p++) begin
      first[p] = -1;
      last[p] = -1;
      count[p] = 0;
      for (int i = 0; i < 32; i++) dirty_line(p, 4 * i + p % 4, i % 2, i % 4, (i + p) % 15);
    end
    settle(200, "single-line pairs");
    tick(150);
    raise_warning();
    wait_until(UNTIL_WALK, 2000, "single-line pairs");
    while (pf_done !== 1'b1 && cycle - walk_edge < 4000) begin
      bit [63:0] flushed = tp_flush_valid & tp_flush_ready;
      for (int p = 0; p < 64; p++) begin
        if (flushed[p]) begin
          if (first[p] < 0) first[p] = cycle;
          last[p] = cycle;
          count[p]++;
        end
      end
      tick();
    end
    for (int p = 0; p < 64; p++)
      if (count[p] != 32 || last[p] - first[p] != 31)
        fail($sformatf("pipe %0d: %0d flushes of single-line pairs over %0d cycles, expected 32 on consecutive cycles", p,
                       count[p], last[p] - first[p] + 1));
    wait_until(UNTIL_DONE, 10, "single-line pairs");
    check_done(normal_outcome(), "single-line pairs");
    end_sequence("single-line pairs");
  endtask

  // Single-line pairs at rows 8 to 19 and 64 are read one a cycle, pairs 65 and 77 hold 6 and 24 lines, and
  // pairs 45 and 78 to 80 hold two ways of one set. The first flush of a single line sends dirtying updates to
  // new pairs, which meet the reads of the others. The first flush of pair 64 sends one to pair 65, then in
  // the way search, and the first flush of pair 77 one to each of 77 to 80, which are then in the way search
  // and the queue. Answers come inside the hold-off, so every line is flushed in the first pass, and only
  // the pairs that took a dirtying update are read twice.
  task automatic update_pairs_in_flight();
    bit [63:0] queue_hit;
    bit [63:0] read_hit;
    bit [63:0] next_hit;
    queue_hit = 0;
    read_hit = 0;
    next_hit = 0;
    tag_pipes.answer_min = 50;
    tag_pipes.answer_max = 50;
    for (int p = 0; p < 64; p++) begin
      for (int row = 8; row < 20; row++) dirty_line(p, row, row % 2, row % 4, row % 15);
      dirty_line(p, 45, 0, 0, 0);
      dirty_line(p, 45, 0, 0, 1);
      dirty_line(p, 64, 0, 1, 12);
      for (int i = 0; i < 6; i++) dirty_line(p, 65, i % 2, i % 4, 5 + i);
      for (int i = 0; i < 24; i++) dirty_line(p, 77, i % 2, (i / 2) % 4, 2 + i / 8);
      for (int row = 78; row <= 80; row++) begin
        dirty_line(p, row, 1, 3, 0);
        dirty_line(p, row, 1, 3, 1);
      end
    end
    settle(400, "pairs in flight");
    tick(150);
    tracker.begin_walk();
    start_pass_record();
    gap_check = 1;
    raise_warning();
    wait_until(UNTIL_WALK, 2000, "pairs in flight");
    while (pf_done !== 1'b1 && cycle - walk_edge < 4000) begin
      bit [63:0] flushed = tp_flush_valid & tp_flush_ready;
      for (int p = 0; p < 64; p++) begin
        if (flushed[p]) begin
          int row = int'(tp_flush_data[15*p + 4 +: 7]);
          if (row < 20 && !read_hit[p]) begin
            read_hit[p] = 1;
            for (int fresh = 120; fresh < 124; fresh++) dirty_line(p, fresh, fresh % 2, 1, 10);
          end
          if (row == 64 && !next_hit[p]) begin
            next_hit[p] = 1;
            dirty_line(p, 65, 1, 2, 13);
          end
          if (row == 77 && !queue_hit[p]) begin
            queue_hit[p] = 1;
            dirty_line(p, 77, 1, 3, 14);
            for (int queued = 80; queued >= 78; queued--) dirty_line(p, queued, 0, 2, 9);
          end
        end
      end
      tick();
    end
    if (read_hit != '1 || next_hit != '1 || queue_hit != '1)
      fail($sformatf("pairs in flight: no flush of rows 8 to 19 on 0x%016h, of pair 64 on 0x%016h or of pair 77 on 0x%016h",
                     ~read_hit, ~next_hit, ~queue_hit));
    gap_check = 0;
    pass_record = 0;
    wait_until(UNTIL_DONE, 10, "pairs in flight");
    check_done(normal_outcome(), "pairs in flight");
    end_sequence("pairs in flight");
  endtask

  // Pair 80 takes a clean update at the partition's port at cycle 1 of the walk, so it is marked when the
  // bank's walk register freezes the marks at cycle 3, and holds a dirty line. With the flush ports stalled,
  // single-line pairs at rows 1 to 14 fill the slice, the skid buffer and the way-search queue, and pair 80
  // and then the unmarked pair 120 take dirtying updates while no read can issue. When the ports open, pair
  // 120 is read before pair 80. Updates are sent a slice's latency ahead of the partition's cycles. The
  // stalled ports lose no flush, so every line goes in the first pass.
  task automatic walk_marks_order(int calibration);
    longint release_edge;
    longint cycle0;
    tag_pipes.answer_min = 20;
    tag_pipes.answer_max = 20;
    for (int p = 0; p < 64; p++) dirty_line(p, 80, 0, 0, 5);
    settle(100, "walk marks order");
    tick(150);
    tag_pipes.set_ready(0);
    start_pass_record();
    gap_check = 1;
    cores.allow_ack = 0;
    raise_warning();
    wait_until(UNTIL_CORE_REQUESTS, 20, "walk marks order");
    tick(10);
    release_edge = cycle + 12;
    cycle0 = release_edge + 1 + calibration;
    for (int p = 0; p < 64; p++) begin
      clean_line(p, 80, 1, 0, 6, cycle0 + 1 - SLICE_LATENCY);
      for (int i = 0; i < 14; i++) dirty_line(p, 1 + i, i % 2, i % 4, i % 15, cycle0 + 5 - SLICE_LATENCY + i);
      dirty_line(p, 80, 1, 1, 7, cycle0 + 19 - SLICE_LATENCY);
      dirty_line(p, 120, 0, 3, 8, cycle0 + 20 - SLICE_LATENCY);
    end
    tick(12);
    cores.allow_ack = 1;
    wait_until(UNTIL_WALK, 40, "walk marks order");
    if (walk_edge != cycle0 + 1) fail($sformatf("walk marks order: walk command at %0d, predicted %0d", walk_edge - 1, cycle0));
    while (cycle < cycle0 + 40) tick();
    tag_pipes.set_ready(100);
    wait_until(UNTIL_DONE, 4000, "walk marks order");
    pass_record = 0;
    gap_check = 0;
    for (int p = 0; p < 64; p++) begin
      longint marked = first_flush_of(p, 80, 1, 1, 7);
      longint unmarked = first_flush_of(p, 120, 0, 3, 8);
      if (marked < 0 || unmarked < 0 || marked < unmarked)
        fail($sformatf("pipe %0d: line of pair 80, marked at the walk's start, flushed at %0d, line of unmarked pair 120 at %0d",
                       p, marked, unmarked));
    end
    check_done(normal_outcome(), "walk marks order");
    end_sequence("walk marks order");
  endtask

  // review cases on the sequence: dirtying update in the drain, final drain, limits across returns
  task automatic test_review_sequence();
    outcome_t outcome;
    longint span;
    watchdog_cycles = 8000;
    power_up();
    tag_pipes.answer_flushes = 1;
    dram.ack_min = 60;
    dram.ack_max = 80;

    // DR-12: a dirtying update during the drain sends the sequencer back to the walk
    for (int k = 0; k < 3; k++) begin
      int delay = k == 0 ? 1 : k == 1 ? 20 : 45;
      string step = $sformatf("dirtying update %0d cycles into the drain", delay);
      sparse_dirty(3);
      settle(200, step);
      raise_warning();
      wait_until(UNTIL_DRAIN, 4000, step);
      tick(delay);
      dirty_line(20 + k, 100, 1, 3, 14);
      dirty_line(50 - k, 101, 0, 2, 13);
      wait_until(UNTIL_DONE, 4000, step);
      if (drain_attempts < 2) fail($sformatf("%s: the drain completed without returning to the walk", step));
      check_done(normal_outcome(), step);
      end_sequence(step);
    end

    // a scrub read clears its own pair's summary bit and no other
    for (int p = 0; p < 64; p++)
      for (int row = 0; row < 16; row++) begin
        dirty_line(p, 112 + row, p % 2, row % 4, 6);
        clean_line(p, row, 0, 1, 2);
      end

    // a clean update during the drain changes nothing; the walk's single-line pairs all go in its first pass
    sparse_dirty(2);
    settle(200, "clean update in the drain");
    gap_check = 1;
    raise_warning();
    wait_until(UNTIL_DRAIN, 4000, "clean update in the drain");
    clean_line(7, 5, 0, 0, 0);
    check_drain_status(1, 1, 0, "clean update in the drain");
    wait_until(UNTIL_DONE, 4000, "clean update in the drain");
    if (drain_attempts != 1) fail($sformatf("a clean update caused %0d drain attempts", drain_attempts));
    gap_check = 0;
    check_done(normal_outcome(), "clean update in the drain");
    end_sequence("clean update in the drain");

    // second review, case 4: walk limit with partition 5's flush ports stuck, final drain on acks alone
    write_register(ADDR_WALK_LIMIT, 300);
    sparse_dirty(3);
    for (int p = 40; p < 48; p++)
      for (int i = 0; i < 8; i++) dirty_line(p, 16 * i + 3, 0, 2, 5);
    settle(200, "final drain");
    for (int p = 40; p < 48; p++) tag_pipes.ready_percent[p] = 0;
    expect_complete = 0;
    raise_warning();
    wait_until(UNTIL_DRAIN, 4000, "final drain");
    check_drain_status(1, 0, 1, "final drain");
    wait_until(UNTIL_DONE, 400, "final drain");
    if (drain_attempts != 1) fail($sformatf("final drain made %0d attempts", drain_attempts));
    outcome = normal_outcome();
    outcome.walk_timeout = 1;
    outcome.drain_miss = 10'h200;
    check_done(outcome, "final drain");
    end_sequence("final drain");
    for (int p = 40; p < 48; p++) tag_pipes.ready_percent[p] = 100;
    expect_complete = 1;
    tick(40);
    tracker.begin_walk();
    run_sequence(4000, "walk after the final drain");
    if (tracker.repeated_flushes != 0)
      fail($sformatf("%0d repeated flushes in the walk after the final drain", tracker.repeated_flushes));

    // the walk limit counts over every return to the walk
    write_register(ADDR_WALK_LIMIT, 300);
    dram.ack_min = 70;
    dram.ack_max = 70;
    expect_complete = 0;
    sparse_dirty(1);
    settle(200, "walk limit over returns");
    raise_warning();
    begin
      longint walking = 0;
      longint phase_start;
      int returns = 0;
      bit [31:0] status;
      // the monitor clears walk_seen when the sequence starts, which is a
      // synchroniser's delay after the warning
      wait_until(UNTIL_ACTIVE, 100, "walk limit over returns");
      tick(2);
      wait_until(UNTIL_WALK, 2000, "walk limit over returns");
      phase_start = walk_edge - 1;
      while (returns < 20) begin
        wait_until(UNTIL_DRAIN, 2000, "walk limit over returns");
        walking += last_drain_edge - 1 - phase_start;
        $display("walk phase %0d: %0d cycles, %0d in all", returns, last_drain_edge - 1 - phase_start, walking);
        read_register(ADDR_STATUS, status);
        if (status[STATUS_WALK_TIMEOUT]) break;
        dirty_line(returns % 64, 30 + returns, 0, 0, 0);
        wait_until(UNTIL_NO_DRAIN, 2000, "walk limit over returns");
        while (dram_drain_ack !== 8'h00) tick();
        tick(2);
        phase_start = drain_fall_edge + 1;
        if (acks_fall_sample > drain_fall_edge && acks_fall_sample + 1 > phase_start) phase_start = acks_fall_sample + 1;
        returns++;
        read_register(ADDR_STATUS, status);
        if (status[2:0] !== STATE_LLC_WALK && dram_drain_req === 8'h00)
          fail($sformatf("STATUS 0x%08h after the drain acks fell, not back in LLC_WALK", status));
      end
      if (!status[STATUS_WALK_TIMEOUT]) fail($sformatf("no walk timeout after %0d cycles of walk over %0d returns, WALK_LIMIT 300",
                                                      walking, returns));
      else if (walking != 300)
        fail($sformatf("walk timeout after %0d cycles of walk over %0d returns, WALK_LIMIT 300", walking, returns));
      $display("walk limit reached after %0d returns and %0d cycles of walk", returns, walking);
      wait_until(UNTIL_DONE, 2000, "walk limit over returns");
      end_sequence("walk limit over returns");
    end
    expect_complete = 1;
    write_register(ADDR_WALK_LIMIT, WALK_LIMIT_RESET);
    dram.ack_min = 4;
    dram.ack_max = 16;
    tick(40);
    run_sequence(4000, "walk after the walk limit");

    // a new pass long after the bank's last flush
    pass_after_holdoff();
  endtask

  // A software walk flushes one line a pipe and ends well inside the hold-off. In the next software walk,
  // after its first pass has found nothing, a dirtying update comes more than a hold-off after the bank's
  // last flush handshake, so it starts a pass at once and its line reaches the pins within PASS_START_BOUND
  // cycles of the update's handshake there.
  task automatic pass_after_holdoff();
    bit [63:0] waiting;
    longint sent;
    longint accepted[64];
    int waited;
    int worst;
    tag_pipes.answer_min = 4;
    tag_pipes.answer_max = 4;
    for (int p = 0; p < 64; p++) dirty_line(p, 10, p % 2, 0, 3);
    settle(100, "pass after the hold-off");
    tick(150);
    set_sw_walk(1);
    waited = 0;
    while (tracker.owed_total != 0 && waited < 100) begin
      tick();
      waited++;
    end
    if (tracker.owed_total != 0) fail($sformatf("pass after the hold-off: %0d lines not flushed by the first software walk", tracker.owed_total));
    set_sw_walk(0);
    tick(150);
    set_sw_walk(1);
    tick(12);
    sent = cycle;
    for (int p = 0; p < 64; p++) begin
      dirty_line(p, 20, p % 2, 1, 4);
      accepted[p] = -1;
    end
    waiting = '1;
    worst = 0;
    while (waiting != 0 && cycle - sent <= PASS_START_BOUND + 4) begin
      tick();
      for (int p = 0; p < 64; p++) begin
        if (accepted[p] < 0 && last_update[p] > sent) accepted[p] = last_update[p];
        if (waiting[p] && accepted[p] >= 0 && tp_flush_valid[p] === 1'b1) begin
          waiting[p] = 0;
          if (cycle - accepted[p] > worst) worst = int'(cycle - accepted[p]);
        end
      end
    end
    $display("pass after the hold-off: flush at the pins %0d cycles after the update's handshake", worst);
    if (waiting != 0 || worst > PASS_START_BOUND)
      fail($sformatf("pass after the hold-off: no flush within %0d cycles of a dirtying update on pipes 0x%016h, worst %0d",
                     PASS_START_BOUND, waiting, worst));
    settle(200, "pass after the hold-off");
    set_sw_walk(0);
    tick(40);
  endtask

  // Sequences of a fixed length for the deadline tests. Core 0 never answers, so CORE_FLUSH lasts its limit,
  // and the columns cannot be done within a walk limit of 5. Each drain ack is driven six edges after the
  // handshake sees its request, so the ack register takes it at the seventh edge and DONE follows at the eighth.
  localparam int DEADLINE_WALK_LIMIT = 5;
  localparam int DEADLINE_DRAIN_CYCLES = 8;
  localparam int SWEEP_CORE_LIMIT = 10;
  localparam int SWEEP_LENGTH = SWEEP_CORE_LIMIT + DEADLINE_WALK_LIMIT + DEADLINE_DRAIN_CYCLES;
  localparam int LONG_CORE_LIMIT = 32'h0001_0100;
  localparam int LONG_LENGTH = LONG_CORE_LIMIT + DEADLINE_WALK_LIMIT + DEADLINE_DRAIN_CYCLES;
  localparam int LONG_UNREACHED = LONG_LENGTH + 1;
  localparam int LONG_SWITCH = 32'h0001_0040;
  localparam int LONG_DEADLINE = 32'h0001_0080;

  task automatic setup_deadline_sequences(int core_limit);
    write_register(ADDR_CORE_MASK, 32'h0000_0001);
    write_register(ADDR_CORE_LIMIT, core_limit);
    write_register(ADDR_WALK_LIMIT, DEADLINE_WALK_LIMIT);
    cores.silent = 32'h0000_0001;
    dram.ack_min = DEADLINE_DRAIN_CYCLES - 2;
    dram.ack_max = DEADLINE_DRAIN_CYCLES - 2;
  endtask

  task automatic start_deadline_sequence(bit [31:0] deadline, string step);
    write_register(ADDR_DEADLINE, deadline);
    raise_warning();
    wait_until(UNTIL_ACTIVE, 10, step);
    if (pf_miss !== 1'b0) fail($sformatf("%s: pf_miss %b after the sequence started", step, pf_miss));
  endtask

  // The rest of a sequence under the DEADLINE that stands: the phase edges, the edge at which pf_miss rises or
  // that it does not, and STATUS, ELAPSED and pf_miss in DONE and then in IDLE. A late DEADLINE, when given, is
  // written in DONE.
  task automatic finish_deadline_sequence(int core_limit, int length, string step, bit late = 0,
                                          bit [31:0] late_deadline = 0);
    bit miss = longint'(registers.deadline) <= longint'(length);
    longint expected_rise = miss ? longint'(registers.deadline) + MISS_LATENCY : -1;
    longint rise;
    outcome_t outcome;
    bit [31:0] status;

    wait_until(UNTIL_DONE, length + 10, step);
    while (cycle < seq_start_edge + length + MISS_LATENCY + 4) tick();

    // phase edges, counted from the start edge S
    if (walk_edge - seq_start_edge != core_limit || drain_edge - seq_start_edge != core_limit + DEADLINE_WALK_LIMIT
        || done_edge - seq_start_edge != length)
      fail($sformatf("%s: LLC_WALK, DRAM_DRAIN and DONE at S+%0d, S+%0d and S+%0d, expected S+%0d, S+%0d and S+%0d",
                     step, walk_edge - seq_start_edge, drain_edge - seq_start_edge, done_edge - seq_start_edge,
                     core_limit, core_limit + DEADLINE_WALK_LIMIT, length));

    // rise of pf_miss
    rise = miss_edge > seq_start_edge ? miss_edge - seq_start_edge : -1;
    if (rise != expected_rise) begin
      if (expected_rise < 0)
        fail($sformatf("%s: pf_miss rose at S+%0d, but ELAPSED stops at %0d", step, rise, length));
      else if (rise < 0)
        fail($sformatf("%s: pf_miss never rose, expected at S+%0d with ELAPSED %0d at DONE", step, expected_rise, length));
      else
        fail($sformatf("%s: pf_miss rose at S+%0d, expected at S+%0d", step, rise, expected_rise));
    end

    outcome = normal_outcome();
    outcome.miss = miss;
    outcome.core_timeout = 1;
    outcome.core_miss = 32'h0000_0001;
    outcome.walk_timeout = 1;
    outcome.drain_miss = 10'h300;
    check_done(outcome, step);

    if (late) begin
      write_register(ADDR_DEADLINE, late_deadline);
      tick(MISS_LATENCY + 4);
      expect_register(ADDR_STATUS, done_status(miss, 1, 1, 0), $sformatf("%s, then %0d in DONE", step, late_deadline));
      if (pf_miss !== miss)
        fail($sformatf("%s: pf_miss %b after DEADLINE %0d was written in DONE", step, pf_miss, late_deadline));
    end

    // kept in IDLE until the next sequence starts
    end_sequence(step);
    tick(20);
    status = done_status(miss, 1, 1, 0);
    status[2:0] = STATE_IDLE;
    expect_register(ADDR_STATUS, status, $sformatf("%s in IDLE", step));
    expect_register(ADDR_ELAPSED, length, $sformatf("%s, ELAPSED in IDLE", step));
    if (pf_miss !== miss) fail($sformatf("%s: pf_miss %b in IDLE", step, pf_miss));
  endtask

  // DEADLINE from ELAPSED - 5 to ELAPSED + 1 around a sequence of 23 cycles, so that it is reached on the
  // edges before DONE, on the DONE edge, and not at all
  task automatic test_deadline();
    watchdog_cycles = 4000;
    power_up();
    setup_deadline_sequences(SWEEP_CORE_LIMIT);

    // the sweep runs on past a failure, so that every failing DEADLINE is reported
    if (error_limit < 16) error_limit = 16;
    for (int deadline = SWEEP_LENGTH - 5; deadline <= SWEEP_LENGTH + 1; deadline++) begin
      string step = $sformatf("DEADLINE %0d", deadline);
      start_deadline_sequence(deadline, step);
      finish_deadline_sequence(SWEEP_CORE_LIMIT, SWEEP_LENGTH, step, deadline > SWEEP_LENGTH, SWEEP_LENGTH - 5);
    end
  endtask

  // The upper half of the deadline count, in one sequence past 65,536 cycles. ELAPSED + 1 stands through the
  // carry and is not reached, then a lower DEADLINE with the same upper half is written while the sequence
  // runs and is missed. A second sequence as long would double the run's time.
  task automatic test_deadline_long();
    string step = $sformatf("DEADLINE %0d, then %0d", LONG_UNREACHED, LONG_DEADLINE);
    watchdog_cycles = LONG_LENGTH + 2000;
    power_up();
    setup_deadline_sequences(LONG_CORE_LIMIT);
    start_deadline_sequence(LONG_UNREACHED, step);
    while (cycle - seq_start_edge < LONG_SWITCH) tick();
    if (pf_miss !== 1'b0) fail($sformatf("%s: pf_miss rose before the second DEADLINE was written", step));
    write_register(ADDR_DEADLINE, LONG_DEADLINE);
    if (cycle - seq_start_edge > LONG_DEADLINE - 8)
      fail($sformatf("%s: the write ended at S+%0d, too late for the rise", step, cycle - seq_start_edge));
    finish_deadline_sequence(LONG_CORE_LIMIT, LONG_LENGTH, step);
  endtask

  bit started;
  string tests[] = '{"workload", "random", "reset_traffic", "reset_length", "warning", "drops", "review_walk",
                     "review_sequence", "deadline", "deadline_long"};

  initial begin
    longint unsigned seed = 1;
    started = 0;
    rst_n = 0;
    axi_rst_n = 0;
    pwr_fail_warn = 0;
    scan_en = 0;
    scan_in = 0;
    error_count = 0;
    watchdog_cycles = 50000;
    tracker = new();
    walk_command = new();
    registers = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_pipe=%d", trace_pipe)) trace_pipe = -1;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    begin
      bit known = 0;
      foreach (tests[i]) if (tests[i] == test_name) known = 1;
      if (!known) begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    end
    started = 1;
  end

  // one process per test keeps each one small for the simulator's compiler
  task automatic end_test();
    tick(4);
    finish_run();
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_traffic") begin
      test_reset_traffic();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_length") begin
      test_reset_length();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "warning") begin
      test_warning();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drops") begin
      test_drops();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "review_walk") begin
      test_review_walk();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "review_sequence") begin
      test_review_sequence();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "deadline") begin
      test_deadline();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "deadline_long") begin
      test_deadline_long();
      end_test();
    end
  end

endmodule
