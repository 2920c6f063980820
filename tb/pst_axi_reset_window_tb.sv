`timescale 1ns/1ps

// zero-delay simulation has no sampling window, so copy A's AXI reset pin falls just before the edge and
// copy B's just after it, and B's AXI flops then take A's or B's value bit by bit; a flop that never sees the
// asynchronously asserted reset holds the same value in both copies
// plusargs: +trials=N (600), +draws=N (12), +seed=N

module pst_axi_reset_window_tb;

  import pst_pkg::*;

  localparam int A = 0;
  localparam int B = 1;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime AXI_PERIOD = 2.0 * CLK_PERIOD;
  // inputs change this long after an axi_clk edge
  localparam realtime DRIVE = 0.25;
  // the pins fall this long before (A) and after (B) the edge E
  localparam realtime WINDOW = 0.003;
  // B's flops are resolved this long after B's pin fell
  localparam realtime SETTLE = 0.004;

  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_MIN = 4;
  localparam int AXI_RESET_MAX = 8;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int FAIL_LINES = 40;

  // the writable registers
  localparam int WRITABLE = 6;
  localparam int CTRL = 0;
  localparam logic [11:0] REG_ADDRESS [WRITABLE] = '{REG_CTRL, REG_CORE_MASK, REG_CORE_LIMIT, REG_WALK_LIMIT,
                                                     REG_DRAIN_LIMIT, REG_DEADLINE};
  localparam string REG_NAME [WRITABLE] = '{"CTRL", "CORE_MASK", "CORE_LIMIT", "WALK_LIMIT", "DRAIN_LIMIT",
                                            "DEADLINE"};

  // what happens at the edge E
  localparam int ADDRESS_FIRST = 0;
  localparam int DATA_FIRST = 1;
  localparam int BOTH_AT_EDGE = 2;
  localparam int READ_AT_EDGE = 3;
  localparam int KINDS = 4;
  localparam string KIND_NAME [KINDS] = '{"address first", "data first", "address and data at the edge",
                                          "read address at the edge"};

  // inputs common to both copies
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n [2] = '{1'b1, 1'b1};
  logic        awvalid = 1'b0;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bready = 1'b1;
  logic        arvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic        rready = 1'b1;

  // each copy's outputs
  logic         awready [2];
  logic         wready [2];
  logic         bvalid [2];
  logic [1:0]   bresp [2];
  logic         arready [2];
  logic         rvalid [2];
  logic [31:0]  rdata [2];
  logic [1:0]   rresp [2];
  logic         axi_clk_out [2];
  logic [31:0]  core_flush_req [2];
  logic [7:0]   dram_drain_req [2];
  logic         pf_active [2];
  logic         pf_done [2];
  logic         pf_miss [2];
  logic [7:0]   part_rst_n [2];
  logic [1:0]   stage_rst_n [2];
  logic [7:0]   part_walk [2];
  logic [31:0]  hop_left_out [2];
  logic [31:0]  hop_right_out [2];

  pst_spine copy_a (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n[A]),
    .pwr_fail_warn(1'b0),
    .scan_en(1'b0),
    .axi_clk_out(axi_clk_out[A]),
    .core_flush_req(core_flush_req[A]),
    .core_flush_ack(32'd0),
    .dram_drain_req(dram_drain_req[A]),
    .dram_drain_ack(8'd0),
    .pf_active(pf_active[A]),
    .pf_done(pf_done[A]),
    .pf_miss(pf_miss[A]),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready[A]),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready[A]),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid[A]),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp[A]),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready[A]),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid[A]),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata[A]),
    .s_axi_rresp(rresp[A]),
    .part_rst_n(part_rst_n[A]),
    .stage_rst_n(stage_rst_n[A]),
    .part_walk(part_walk[A]),
    .part_drops(128'd0),
    .hop_left_out(hop_left_out[A]),
    .hop_left_in(32'd0),
    .hop_right_out(hop_right_out[A]),
    .hop_right_in(32'd0)
  );

  pst_spine copy_b (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n[B]),
    .pwr_fail_warn(1'b0),
    .scan_en(1'b0),
    .axi_clk_out(axi_clk_out[B]),
    .core_flush_req(core_flush_req[B]),
    .core_flush_ack(32'd0),
    .dram_drain_req(dram_drain_req[B]),
    .dram_drain_ack(8'd0),
    .pf_active(pf_active[B]),
    .pf_done(pf_done[B]),
    .pf_miss(pf_miss[B]),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready[B]),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready[B]),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid[B]),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp[B]),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready[B]),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid[B]),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata[B]),
    .s_axi_rresp(rresp[B]),
    .part_rst_n(part_rst_n[B]),
    .stage_rst_n(stage_rst_n[B]),
    .part_walk(part_walk[B]),
    .part_drops(128'd0),
    .hop_left_out(hop_left_out[B]),
    .hop_left_in(32'd0),
    .hop_right_out(hop_right_out[B]),
    .hop_right_in(32'd0)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  logic axi_clk;
  assign axi_clk = axi_clk_out[A];

  realtime last_edge [2] = '{0.0, 0.0};
  always @(posedge axi_clk_out[A]) last_edge[A] = $realtime;
  always @(posedge axi_clk_out[B]) last_edge[B] = $realtime;

  int unsigned trials = 600;
  int unsigned draws = 12;
  int unsigned trial = 0;
  int unsigned draw = 0;

  task automatic setup_fail(input string message);
    $display("FAIL setup, trial %0d at %0.0f ps: %0s", trial, $realtime * 1000.0, message);
    $fatal(1, "the bench could not set up its trial");
  endtask

  // Outside the trials' windows both copies must show the same handshakes; the master follows copy A.
  bit compare_pins = 1'b0;

  always @(posedge axi_clk) begin
    #(DRIVE / 2.0);
    if (compare_pins && {awready[A], wready[A], bvalid[A], arready[A], rvalid[A], axi_clk_out[A]}
                        !== {awready[B], wready[B], bvalid[B], arready[B], rvalid[B], axi_clk_out[B]}) begin
      setup_fail($sformatf("handshake pins differ: copy A aw %b w %b b %b ar %b r %b, copy B aw %b w %b b %b ar %b r %b",
                           awready[A], wready[A], bvalid[A], arready[A], rvalid[A],
                           awready[B], wready[B], bvalid[B], arready[B], rvalid[B]));
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("draws=%d", draws));
    #(500.0 * CLK_PERIOD * (trials * draws + 20));
    $display("FAIL watchdog: no end after %0d ns, at trial %0d of %0d", 500 * (trials * draws + 20), trial, trials);
    $fatal(1, "watchdog");
  end

  // AXI master on the common input pins

  int unsigned waited;

  // to DRIVE after the next axi_clk edge
  task automatic next_edge();
    @(posedge axi_clk);
    #(DRIVE);
    waited++;
    if (waited > HANDSHAKE_LIMIT) begin
      setup_fail($sformatf("no handshake within %0d axi_clk edges", HANDSHAKE_LIMIT));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    bit aw_now;
    bit w_now;
    waited = 0;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobes;
    wvalid = 1'b1;
    while (awvalid || wvalid) begin
      aw_now = awvalid && awready[A] === 1'b1;
      w_now = wvalid && wready[A] === 1'b1;
      next_edge();
      if (aw_now) awvalid = 1'b0;
      if (w_now) wvalid = 1'b0;
    end
    while (bvalid[A] !== 1'b1) next_edge();
    next_edge();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data_a, output logic [31:0] data_b);
    bit ar_now;
    waited = 0;
    araddr = address;
    arvalid = 1'b1;
    while (arvalid) begin
      ar_now = arready[A] === 1'b1;
      next_edge();
      if (ar_now) arvalid = 1'b0;
    end
    while (rvalid[A] !== 1'b1) next_edge();
    data_a = rdata[A];
    data_b = rdata[B];
    next_edge();
  endtask

  // register model

  function automatic logic [31:0] merged(input int register, input logic [31:0] old, input logic [31:0] data,
                                         input logic [3:0] strobes);
    if (register == CTRL) begin
      return strobes[0] ? {31'd0, data[0]} : old;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (strobes[lane]) old[8 * lane +: 8] = data[8 * lane +: 8];
    end
    return old;
  endfunction

  function automatic logic [31:0] held_by_a(input int register);
    case (register)
      0: return {31'd0, copy_a.u_axi_regs.sw_walk};
      1: return copy_a.u_axi_regs.core_mask;
      2: return copy_a.u_axi_regs.core_limit;
      3: return copy_a.u_axi_regs.walk_limit;
      4: return copy_a.u_axi_regs.drain_limit;
      default: return copy_a.u_axi_regs.deadline;
    endcase
  endfunction

  // Every flop of a copy's AXI slave and of its AXI reset synchroniser, in one list. Before the window the
  // copies must agree on each; right after E each bit of B takes A's or B's value at random.
  bit                 resolving;
  logic [63:0]        mix_mask;
  logic [63:0]        mix_value;
  int unsigned        unaligned;
  int unsigned        differed [string];

  `define PST_WINDOW_FLOP(path) \
    if (copy_a.path !== copy_b.path) begin \
      if (resolving) begin \
        differed[`"path`"]++; \
      end else begin \
        $display("copies differ before the window: %0s is %h in A and %h in B", `"path`", copy_a.path, copy_b.path); \
        unaligned++; \
      end \
    end \
    if (resolving) begin \
      mix_mask = {$urandom, $urandom}; \
      mix_value = (64'(copy_a.path) & mix_mask) | (64'(copy_b.path) & ~mix_mask); \
      force copy_b.path = mix_value; \
      release copy_b.path; \
    end

  task automatic visit_flops(input bit resolve);
    resolving = resolve;
    unaligned = 0;
    `PST_WINDOW_FLOP(u_axi_regs.aw_held_q)
    `PST_WINDOW_FLOP(u_axi_regs.aw_word_q)
    `PST_WINDOW_FLOP(u_axi_regs.w_held_q)
    `PST_WINDOW_FLOP(u_axi_regs.w_data_q)
    `PST_WINDOW_FLOP(u_axi_regs.w_strb_q)
    `PST_WINDOW_FLOP(u_axi_regs.bvalid_q)
    `PST_WINDOW_FLOP(u_axi_regs.ar_held_q)
    `PST_WINDOW_FLOP(u_axi_regs.read_select_q)
    `PST_WINDOW_FLOP(u_axi_regs.rvalid_q)
    `PST_WINDOW_FLOP(u_axi_regs.rdata_q)
    `PST_WINDOW_FLOP(u_axi_regs.read_data_q)
    `PST_WINDOW_FLOP(u_axi_regs.ctrl_q)
    `PST_WINDOW_FLOP(u_axi_regs.core_mask_q)
    `PST_WINDOW_FLOP(u_axi_regs.core_limit_q)
    `PST_WINDOW_FLOP(u_axi_regs.walk_limit_q)
    `PST_WINDOW_FLOP(u_axi_regs.drain_limit_q)
    `PST_WINDOW_FLOP(u_axi_regs.deadline_q)
    `PST_WINDOW_FLOP(u_axi_reset.u_stage1.state)
    `PST_WINDOW_FLOP(u_axi_reset.u_stage2.state)
    `PST_WINDOW_FLOP(u_axi_reset.rst_sync_q)
  endtask

  `undef PST_WINDOW_FLOP

  // One trial is one random stimulus. It runs DRAWS times from a core reset, each time with its own random
  // resolution of B's window, and fails if any draw leaves a wrong register.
  typedef struct {
    int          kind;
    int          target;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    bit          read_too;
    logic [11:0] read_address;
    int          idle;
    int          first_gap;
    int          hold;
    int          order [WRITABLE];
    logic [31:0] value [WRITABLE];
    logic [1:0]  low_bits [WRITABLE];
    bit          extra;
    int          extra_register;
    logic [31:0] extra_value;
    logic [3:0]  extra_strobes;
    logic [11:0] setup_read_address;
  } stimulus_t;

  function automatic stimulus_t random_stimulus();
    stimulus_t stimulus;
    stimulus.kind = $urandom_range(KINDS - 1);
    stimulus.target = $urandom_range(WRITABLE - 1);
    stimulus.address = REG_ADDRESS[stimulus.target] | 12'($urandom_range(3));
    stimulus.data = $urandom;
    stimulus.strobes = 4'($urandom);
    stimulus.read_too = stimulus.kind == READ_AT_EDGE || $urandom_range(1) == 1;
    stimulus.read_address = 12'($urandom_range('h5F));
    stimulus.idle = $urandom_range(2);
    stimulus.first_gap = $urandom_range(2);
    stimulus.hold = $urandom_range(AXI_RESET_MAX, AXI_RESET_MIN);
    foreach (stimulus.order[index]) begin
      stimulus.order[index] = index;
      stimulus.value[index] = $urandom;
      stimulus.low_bits[index] = 2'($urandom);
    end
    stimulus.order.shuffle();
    stimulus.extra = $urandom_range(1) == 1;
    stimulus.extra_register = $urandom_range(WRITABLE - 1);
    stimulus.extra_value = $urandom;
    stimulus.extra_strobes = 4'($urandom);
    stimulus.setup_read_address = 12'($urandom_range('h5F));
    return stimulus;
  endfunction

  // results
  int unsigned failed_trials = 0;
  int unsigned failed_draws = 0;
  int unsigned fail_lines = 0;
  int unsigned kind_trials [KINDS] = '{default: 0};
  int unsigned kind_failed [KINDS] = '{default: 0};
  int unsigned with_read = 0;
  int unsigned outcome_written [2] = '{0, 0};
  int unsigned outcome_kept [2] = '{0, 0};

  function automatic bit judge(input int copy, input stimulus_t stimulus, input logic [31:0] old_value [WRITABLE],
                               input logic [31:0] read [WRITABLE]);
    bit bad = 1'b0;
    bit writes = stimulus.kind != READ_AT_EDGE;
    logic [31:0] written;
    for (int register = 0; register < WRITABLE; register++) begin
      written = merged(register, old_value[register], stimulus.data, stimulus.strobes);
      if (read[register] === old_value[register]) begin
        if (writes && register == stimulus.target && written !== old_value[register]) outcome_kept[copy]++;
        continue;
      end
      if (writes && register == stimulus.target && read[register] === written) begin
        outcome_written[copy]++;
        continue;
      end
      bad = 1'b1;
      fail_lines++;
      if (fail_lines <= FAIL_LINES) begin
        $display("FAIL trial %0d draw %0d copy %s: %0s reads 0x%08h, before 0x%08h (%0s%0s)", trial, draw,
                 copy == A ? "A" : "B", REG_NAME[register], read[register], old_value[register], KIND_NAME[stimulus.kind],
                 writes ? $sformatf(": write of 0x%08h, strobes 0x%h, to %0s", stimulus.data, stimulus.strobes,
                                    REG_NAME[stimulus.target]) : ", no write");
      end
    end
    return bad;
  endfunction

  // both copies at once; the AXI domain is reset with the core
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    waited = 0;
    next_edge();
  endtask

  // one draw of a trial; returns whether a copy holds a wrong register
  task automatic run_draw(input stimulus_t stimulus, output bit bad);
    logic [31:0] old_value [WRITABLE];
    logic [31:0] read [2][WRITABLE];
    logic [31:0] unused_a;
    logic [31:0] unused_b;
    realtime     edge_e;
    int          register;

    // A core reset, so that a copy B torn by the last draw starts equal to copy A again. Then the old values,
    // written in a random order, so that the address and data flops hold those of a random register, perhaps
    // a write under random strobes, and a read of a random address, which sets the read flops without reset.
    core_reset();
    foreach (stimulus.order[index]) begin
      register = stimulus.order[index];
      old_value[register] = merged(register, 32'd0, stimulus.value[register], 4'hF);
      axi_write(REG_ADDRESS[register] | stimulus.low_bits[register], stimulus.value[register], 4'hF);
    end
    if (stimulus.extra) begin
      register = stimulus.extra_register;
      old_value[register] = merged(register, old_value[register], stimulus.extra_value, stimulus.extra_strobes);
      axi_write(REG_ADDRESS[register], stimulus.extra_value, stimulus.extra_strobes);
    end
    axi_read(stimulus.setup_read_address, unused_a, unused_b);

    // both copies agree before the window, and copy A holds the old values
    visit_flops(1'b0);
    if (unaligned != 0) setup_fail($sformatf("%0d flops differ between the copies before the window", unaligned));
    for (register = 0; register < WRITABLE; register++) begin
      if (held_by_a(register) !== old_value[register]) begin
        setup_fail($sformatf("%0s holds %h, the model %h", REG_NAME[register], held_by_a(register), old_value[register]));
      end
    end
    waited = 0;
    repeat (stimulus.idle) next_edge();

    // the first half of the write, taken at an earlier edge E0
    compare_pins = 1'b0;
    if (stimulus.kind == ADDRESS_FIRST) begin
      awaddr = stimulus.address;
      awvalid = 1'b1;
      if (awready[A] !== 1'b1 || awready[B] !== 1'b1) setup_fail("awready low before E0");
    end
    if (stimulus.kind == DATA_FIRST) begin
      wdata = stimulus.data;
      wstrb = stimulus.strobes;
      wvalid = 1'b1;
      if (wready[A] !== 1'b1 || wready[B] !== 1'b1) setup_fail("wready low before E0");
    end
    if (stimulus.kind == ADDRESS_FIRST || stimulus.kind == DATA_FIRST) begin
      next_edge();
      awvalid = 1'b0;
      wvalid = 1'b0;
      repeat (stimulus.first_gap) next_edge();
    end

    // the handshakes at E, which both copies are ready for just before it
    if (stimulus.kind == DATA_FIRST || stimulus.kind == BOTH_AT_EDGE) begin
      awaddr = stimulus.address;
      awvalid = 1'b1;
    end
    if (stimulus.kind == ADDRESS_FIRST || stimulus.kind == BOTH_AT_EDGE) begin
      wdata = stimulus.data;
      wstrb = stimulus.strobes;
      wvalid = 1'b1;
    end
    if (stimulus.read_too) begin
      araddr = stimulus.read_address;
      arvalid = 1'b1;
    end
    edge_e = last_edge[A] + AXI_PERIOD;
    #(AXI_PERIOD - DRIVE - 0.1);
    for (int copy = A; copy <= B; copy++) begin
      if ((awvalid && awready[copy] !== 1'b1) || (wvalid && wready[copy] !== 1'b1) || (arvalid && arready[copy] !== 1'b1)) begin
        setup_fail($sformatf("copy %s is not ready for the handshakes at E", copy == A ? "A" : "B"));
      end
    end

    // the reset falls on both sides of E, and B resolves its window
    #(0.1 - WINDOW);
    axi_rst_n[A] = 1'b0;
    #(2.0 * WINDOW);
    axi_rst_n[B] = 1'b0;
    #(SETTLE);
    if (last_edge[A] != edge_e || last_edge[B] != edge_e) begin
      setup_fail($sformatf("the edge E was expected at %0.0f ps, the copies' last edges are at %0.0f and %0.0f ps",
                           edge_e * 1000.0, last_edge[A] * 1000.0, last_edge[B] * 1000.0));
    end
    visit_flops(1'b1);
    #(DRIVE - WINDOW - SETTLE);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;

    // longer than the minimum, released between two clk edges
    repeat (stimulus.hold) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n[A] = 1'b1;
    axi_rst_n[B] = 1'b1;
    waited = 0;
    repeat (4) next_edge();
    compare_pins = 1'b1;

    // read back through each copy's pins
    for (register = 0; register < WRITABLE; register++) begin
      axi_read(REG_ADDRESS[register], read[A][register], read[B][register]);
    end
    bad = 1'b0;
    for (int copy = A; copy <= B; copy++) begin
      bad |= judge(copy, stimulus, old_value, read[copy]);
    end
  endtask

  initial begin
    int unsigned seed;
    stimulus_t   stimulus;
    bit          bad;
    bit          trial_bad;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("draws=%d", draws));

    // both resets from the unknown start, then the first core reset alone
    rst_n = 1'b0;
    axi_rst_n[A] = 1'b0;
    axi_rst_n[B] = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    axi_rst_n[A] = 1'b1;
    axi_rst_n[B] = 1'b1;
    core_reset();
    compare_pins = 1'b1;

    for (trial = 1; trial <= trials; trial++) begin
      stimulus = random_stimulus();
      trial_bad = 1'b0;
      for (draw = 1; draw <= draws; draw++) begin
        run_draw(stimulus, bad);
        if (bad) failed_draws++;
        trial_bad |= bad;
      end
      kind_trials[stimulus.kind]++;
      if (stimulus.read_too && stimulus.kind != READ_AT_EDGE) with_read++;
      if (trial_bad) begin
        failed_trials++;
        kind_failed[stimulus.kind]++;
      end
    end
    trial = trials;

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%0s: %0d trials, %0d failed", KIND_NAME[kind], kind_trials[kind], kind_failed[kind]);
    end
    $display("%0d write trials with a read address at E too", with_read);
    $display("target register in the draws whose write would change it: copy A written %0d, kept %0d; copy B written %0d, kept %0d",
             outcome_written[A], outcome_kept[A], outcome_written[B], outcome_kept[B]);
    foreach (differed[name]) begin
      $display("flop %0s differed between the copies right after E in %0d of %0d draws", name, differed[name], trials * draws);
    end
    if (failed_trials != 0) begin
      if (fail_lines > FAIL_LINES) $display("(%0d more FAIL lines left out)", fail_lines - FAIL_LINES);
      $display("FAIL %0d of %0d trials (%0d of %0d draws) left a register torn, misplaced or wrongly written after an AXI reset in the window",
               failed_trials, trials, failed_draws, trials * draws);
      $fatal(1, "register check failed");
    end
    $display("PASS %0d trials of %0d draws: an AXI reset in the sampling window of a handshake edge dropped or completed each write whole and kept every other register",
             trials, draws);
    $finish;
  end

endmodule
