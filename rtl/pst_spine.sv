module pst_spine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         pwr_fail_warn,
  input  logic         scan_en,
  output logic         axi_clk_out,

  output logic [31:0]  core_flush_req,
  input  logic [31:0]  core_flush_ack,
  output logic [7:0]   dram_drain_req,
  input  logic [7:0]   dram_drain_ack,
  output logic         pf_active,
  output logic         pf_done,
  output logic         pf_miss,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic [7:0]   part_rst_n,
  output logic [1:0]   stage_rst_n,
  output logic [7:0]   part_walk,
  input  logic [127:0] part_drops,
  output logic [31:0]  hop_left_out,
  input  logic [31:0]  hop_left_in,
  output logic [31:0]  hop_right_out,
  input  logic [31:0]  hop_right_in
);

  logic         core_rst_n;
  logic         axi_reset_in_n;
  logic         axi_rst_async_n;
  logic         axi_rst_sync_n;
  logic         axi_clk;
  logic         axi_edge_next;
  logic         warn;

  logic         sw_walk;
  logic [31:0]  core_mask;
  logic [31:0]  core_limit;
  logic [31:0]  walk_limit;
  logic [31:0]  drain_limit;
  logic [31:0]  deadline;

  logic         walk;
  logic         start;
  logic         running;
  logic [2:0]   state;
  logic         core_timeout;
  logic         walk_timeout;
  logic         drain_timeout;
  logic         final_drain;
  logic [1:0]   column_done;
  logic [31:0]  core_miss;
  logic [9:0]   drain_miss;
  logic         drain_req;
  logic [31:0]  core_req;
  logic [31:0]  elapsed;
  logic         miss;
  logic [9:0]   status;

  logic [7:0]   walk_repeat_q;
  logic [7:0]   reset_repeat_q;
  logic [1:0]   stage_reset_repeat_q;
  logic [31:0]  hop_left_q;
  logic [31:0]  hop_right_q;
  logic [30:0]  flush_left_q;
  logic [30:0]  flush_right_q;
  logic [127:0] drops_q;

  // resets
  pst_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .rst_async_n(),
    .rst_sync_n(core_rst_n)
  );

  // a core reset also resets the AXI domain
  assign axi_reset_in_n = rst_n & axi_rst_n;

  pst_reset_sync u_axi_reset (
    .clk(axi_clk),
    .reset_in_n(axi_reset_in_n),
    .rst_async_n(axi_rst_async_n),
    .rst_sync_n(axi_rst_sync_n)
  );

  // clocks
  pst_clock_divider u_divider (
    .clk(clk),
    .rst_sync_n(core_rst_n),
    .scan_en(scan_en),
    .axi_clk(axi_clk),
    .axi_edge_next(axi_edge_next)
  );

  assign axi_clk_out = axi_clk;

  // power-fail warning
  pst_sync u_warn_sync (
    .clk(clk),
    .async_in(pwr_fail_warn),
    .sync_out(warn)
  );

  // sequencer
  pst_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .warn(warn),
    .sw_walk(sw_walk),
    .core_mask(core_mask),
    .core_limit(core_limit),
    .walk_limit(walk_limit),
    .drain_limit(drain_limit),
    .core_ack_in(core_flush_ack),
    .dram_ack_in(dram_drain_ack),
    .token({hop_right_q[31], hop_left_q[31]}),
    .core_req(core_req),
    .drain_req(drain_req),
    .walk(walk),
    .start(start),
    .running(running),
    .state(state),
    .core_timeout(core_timeout),
    .walk_timeout(walk_timeout),
    .drain_timeout(drain_timeout),
    .final_drain(final_drain),
    .column_done(column_done),
    .core_miss(core_miss),
    .drain_miss(drain_miss),
    .pf_done(pf_done)
  );

  assign core_flush_req = core_req;
  assign dram_drain_req = {8{drain_req}};
  assign pf_active = running;

  pst_deadline_timer u_deadline (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(start),
    .run(running),
    .deadline(deadline),
    .elapsed(elapsed),
    .miss(miss)
  );

  assign pf_miss = miss;

  // repeaters, one of each near every partition's inner edge, and one reset
  // for each side's tag-pipe slices
  always_ff @(posedge clk) begin
    walk_repeat_q <= {8{walk}};
    reset_repeat_q <= {8{core_rst_n}};
    stage_reset_repeat_q <= {2{core_rst_n}};
  end

  assign part_walk = walk_repeat_q;
  assign part_rst_n = reset_repeat_q;
  assign stage_rst_n = stage_reset_repeat_q;

  // hop chains, the token enters with each column's walk command
  assign hop_left_out = {walk_repeat_q[0], 31'd0};
  assign hop_right_out = {walk_repeat_q[4], 31'd0};

  always_ff @(posedge clk) begin
    hop_left_q <= hop_left_in;
    hop_right_q <= hop_right_in;
    drops_q <= part_drops;
  end

  // flush counts follow the chains while the walk command is high
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_left_q <= 31'd0;
      flush_right_q <= 31'd0;
    end else if (walk) begin
      flush_left_q <= hop_left_q[30:0];
      flush_right_q <= hop_right_q[30:0];
    end
  end

  // registers
  assign status = {final_drain, column_done[1], column_done[0], drain_timeout, walk_timeout, core_timeout, miss, state};

  pst_axi_regs u_axi_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_sync_n),
    .axi_rst_async_n(axi_rst_async_n),
    .axi_edge_next(axi_edge_next),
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
    .sw_walk(sw_walk),
    .core_mask(core_mask),
    .core_limit(core_limit),
    .walk_limit(walk_limit),
    .drain_limit(drain_limit),
    .deadline(deadline),
    .status(status),
    .elapsed(elapsed),
    .core_miss(core_miss),
    .drain_miss(drain_miss),
    .flush_left(flush_left_q),
    .flush_right(flush_right_q),
    .drops(drops_q)
  );

endmodule
