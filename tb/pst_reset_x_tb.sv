`timescale 1ns/1ps

module pst_reset_x_tb;

  import pst_pkg::*;

  localparam int PIPES = 64;
  localparam int CORES = 32;
  localparam int CHANNELS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CYCLE_LIMIT = 40000;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          axi_rst_n = 1'b1;
  logic          pwr_fail_warn = 1'b0;
  logic [63:0]   tp_upd_valid = '0;
  logic [63:0]   tp_upd_ready;
  logic [1023:0] tp_upd_data = '0;
  logic [63:0]   tp_flush_valid;
  logic [63:0]   tp_flush_ready = '1;
  logic [959:0]  tp_flush_data;
  logic [31:0]   core_flush_req;
  logic [31:0]   core_flush_ack = '0;
  logic [7:0]    dram_drain_req;
  logic [7:0]    dram_drain_ack = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          axi_clk_out;
  logic          pf_active;
  logic          pf_done;
  logic          pf_miss;
  logic [1:0]    scan_out;

  kaikoura_pst dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .pwr_fail_warn(pwr_fail_warn),
    .tp_upd_valid(tp_upd_valid),
    .tp_upd_ready(tp_upd_ready),
    .tp_upd_data(tp_upd_data),
    .tp_flush_valid(tp_flush_valid),
    .tp_flush_ready(tp_flush_ready),
    .tp_flush_data(tp_flush_data),
    .core_flush_req(core_flush_req),
    .core_flush_ack(core_flush_ack),
    .dram_drain_req(dram_drain_req),
    .dram_drain_ack(dram_drain_ack),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_clk_out(axi_clk_out),
    .pf_active(pf_active),
    .pf_done(pf_done),
    .pf_miss(pf_miss),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  bind fakeregfile_128x64 pst_tb_regfile_fill u_fill ();

  always #0.5 clk = ~clk;

  int unsigned cycle = 0;
  int unsigned unknowns = 0;
  int unsigned samples = 0;
  int unsigned busy = 0;
  bit          checking = 1'b0;
  bit          idle_expected = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "FAIL no end after %0d cycles", CYCLE_LIMIT);
    end
  end

  // X check
  // Every output is sampled in both halves of the clock, because axi_clk_out
  // is gated low while clk is low and would hide an unknown enable there.
  task automatic unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("cycle %0d (clk %b): %0s is %0s", cycle, clk, name, value);
    end
  endtask

  task automatic check_outputs();
    samples++;
    if ($isunknown(tp_upd_ready)) unknown("tp_upd_ready", $sformatf("%b", tp_upd_ready));
    if ($isunknown(tp_flush_valid)) unknown("tp_flush_valid", $sformatf("%b", tp_flush_valid));
    if ($isunknown(core_flush_req)) unknown("core_flush_req", $sformatf("%b", core_flush_req));
    if ($isunknown(dram_drain_req)) unknown("dram_drain_req", $sformatf("%b", dram_drain_req));
    if ($isunknown(s_axi_awready)) unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
    if ($isunknown(s_axi_wready)) unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
    if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
    if ($isunknown(s_axi_arready)) unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
    if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
    if ($isunknown(axi_clk_out)) unknown("axi_clk_out", $sformatf("%b", axi_clk_out));
    if ($isunknown(pf_active)) unknown("pf_active", $sformatf("%b", pf_active));
    if ($isunknown(pf_done)) unknown("pf_done", $sformatf("%b", pf_done));
    if ($isunknown(pf_miss)) unknown("pf_miss", $sformatf("%b", pf_miss));
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));

    // data only under its valid
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (tp_flush_valid[pipe] === 1'b1 && $isunknown(tp_flush_data[FLUSH_BITS * pipe +: FLUSH_BITS])) begin
        unknown($sformatf("tp_flush_data of pipe %0d", pipe), $sformatf("%b", tp_flush_data[FLUSH_BITS * pipe +: FLUSH_BITS]));
      end
    end
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) unknown("s_axi_rresp, s_axi_rdata", $sformatf("%b", {s_axi_rresp, s_axi_rdata}));

    // reset values until the first stimulus
    if (idle_expected && {core_flush_req, dram_drain_req, pf_active, pf_done, pf_miss, tp_flush_valid, s_axi_bvalid} !== '0) begin
      busy++;
      if (busy <= 20) begin
        $display("cycle %0d (clk %b): not idle after reset: core_flush_req %h, dram_drain_req %h, pf %b%b%b, tp_flush_valid %h, bvalid %b",
                 cycle, clk, core_flush_req, dram_drain_req, pf_active, pf_done, pf_miss, tp_flush_valid, s_axi_bvalid);
      end
    end
  endtask

  always @(clk) begin
    #0.25;
    if (checking) begin
      check_outputs();
    end
  end

  // tag pipes: every flush is answered with a clean update of the same line
  logic [UPDATE_BITS-1:0] pending [PIPES][$];
  bit   [PIPES-1:0]       accepted = '0;
  int unsigned            flushes = 0;

  always @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (tp_upd_valid[pipe] && tp_upd_ready[pipe] === 1'b1) begin
        accepted[pipe] = 1'b1;
      end
      if (checking && tp_flush_valid[pipe] === 1'b1 && tp_flush_ready[pipe]) begin
        pending[pipe].push_back({1'b0, tp_flush_data[FLUSH_BITS * pipe +: FLUSH_BITS]});
        flushes++;
      end
    end
  end

  always @(negedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (accepted[pipe]) begin
        void'(pending[pipe].pop_front());
        accepted[pipe] = 1'b0;
      end
      tp_upd_valid[pipe] = pending[pipe].size() != 0;
      tp_upd_data[UPDATE_BITS * pipe +: UPDATE_BITS] = tp_upd_valid[pipe] ? pending[pipe][0] : '0;
    end
  end

  // cores and DRAM channels acknowledge one edge after each request
  always @(posedge clk) begin
    core_flush_ack <= core_flush_req;
    dram_drain_ack <= dram_drain_req;
  end

  // AXI master
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk_out);
    #0.25;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk_out iff s_axi_arready === 1'b1);
    #0.25;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk_out iff s_axi_rvalid === 1'b1);
    data = s_axi_rdata;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk_out);
    #0.25;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    fork
      begin
        @(posedge axi_clk_out iff s_axi_awready === 1'b1);
        #0.25;
        s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_clk_out iff s_axi_wready === 1'b1);
        #0.25;
        s_axi_wvalid = 1'b0;
      end
    join
    @(posedge axi_clk_out iff s_axi_bvalid === 1'b1);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      $fatal(1, "FAIL %0s: register 0x%03h reads %h, expected %h", what, address, data, expected);
    end
  endtask

  task automatic wait_for(input string what, input int unsigned limit, ref logic condition);
    int unsigned waited = 0;
    while (condition !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "FAIL %0s not seen within %0d cycles", what, limit);
      end
    end
  endtask

  logic all_ready;
  assign all_ready = &tp_upd_ready;

  initial begin
    int unsigned seed;
    int unsigned dirty;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // a few cycles from the unknown power-up state, which must show at the
    // ports unless the simulator starts the registers at random values
    repeat (4) @(negedge clk);
    if (!$test$plusargs("random_start") && !$isunknown({tp_upd_ready, core_flush_req, pf_done})) begin
      $fatal(1, "FAIL the outputs are known before reset, so the registers did not start unknown");
    end

    // both resets at their minimum lengths
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    idle_expected = 1'b1;
    $display("cycle %0d: both resets released, outputs checked from here", cycle);

    wait_for("the end of the initialization pass", 1000, all_ready);
    $display("cycle %0d: every upd_ready high", cycle);
    expect_read(REG_ID, 32'h5053_5401, "after reset");

    idle_expected = 1'b0;

    // dirty lines on every seventh pipe
    dirty = 0;
    for (int pipe = 0; pipe < PIPES; pipe += 7) begin
      logic [10:0] set;
      logic [3:0] way;
      set = 11'($urandom);
      set[0] = pipe % 2;
      way = 4'($urandom_range(14));
      pending[pipe].push_back({1'b1, way, set});
      dirty++;
    end

    // a whole sequence from the warning to DONE
    repeat (8) @(negedge clk);
    pwr_fail_warn = 1'b1;
    wait_for("pf_done", 20000, pf_done);
    $display("cycle %0d: sequence done after %0d flushes of %0d dirty lines, pf_miss %b", cycle, flushes, dirty, pf_miss);
    if (flushes < dirty) begin
      $fatal(1, "FAIL %0d flushes for %0d dirty lines", flushes, dirty);
    end
    pwr_fail_warn = 1'b0;
    repeat (40) @(negedge clk);
    if (pf_done !== 1'b0 || pf_active !== 1'b0) begin
      $fatal(1, "FAIL the sequencer did not return to IDLE");
    end

    // an AXI reset alone, in the middle of a read, keeps the registers
    axi_write(REG_DEADLINE, 32'h0000_0100);
    @(posedge axi_clk_out);
    #0.25;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    @(negedge clk);
    axi_rst_n = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (AXI_RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    expect_read(REG_DEADLINE, 32'h0000_0100, "after the AXI reset");

    // a core reset alone restores the reset values
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_for("the end of the second initialization pass", 1000, all_ready);
    expect_read(REG_DEADLINE, 32'h0020_0000, "after the core reset");
    repeat (8) @(negedge clk);

    $display("%0d samples, %0d unknown, %0d not idle", samples, unknowns, busy);
    if (unknowns != 0) begin
      $fatal(1, "FAIL %0d unknown output samples after reset", unknowns);
    end
    if (busy != 0) begin
      $fatal(1, "FAIL %0d samples not idle between the reset and the first stimulus", busy);
    end
    $display("PASS no unknown control output after reset, over %0d cycles", cycle);
    $finish;
  end

endmodule
