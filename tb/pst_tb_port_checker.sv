`timescale 1ns/1ps

module pst_tb_port_checker (
  input logic          clk,
  input logic          rst_n,
  input logic          axi_rst_n,
  input logic [63:0]   upd_valid,
  input logic [63:0]   upd_ready,
  input logic [63:0]   flush_valid,
  input logic [63:0]   flush_ready,
  input logic [959:0]  flush_data,
  input logic [31:0]   core_req,
  input logic [31:0]   core_ack,
  input logic [7:0]    drain_req,
  input logic [7:0]    drain_ack,
  input logic          axi_clk,
  input logic          awvalid,
  input logic          awready,
  input logic          wvalid,
  input logic          wready,
  input logic          bvalid,
  input logic          bready,
  input logic [1:0]    bresp,
  input logic          arvalid,
  input logic          arready,
  input logic          rvalid,
  input logic          rready,
  input logic [31:0]   rdata,
  input logic [1:0]    rresp,
  input logic          pf_active,
  input logic          pf_done,
  input logic          pf_miss
);

  import pst_tb_pkg::*;
  import pst_ref_model::*;

  // Samples after the assertion of rst_n from which the ports are closed. The kit stages clear at once, the
  // synchronised-assertion stage and the spine's repeater follow, and the slice's first reset stage clears
  // tp_upd_ready on the next edge, its second stage every other register of the core domain one edge later.
  // A register cleared on edge n is first sampled at edge n + 1.
  localparam int UPD_READY_CLOSED = RESET_ASSERT_STAGE + RESET_REPEATER + 1 + 1 + 1;
  localparam int PORTS_CLOSED = RESET_ASSERT_STAGE + RESET_REPEATER + RESET_PIPELINE + 1 + 1;

  // tp_upd_ready stays low through the init pass of 128 rows, and rises a slice's latency after the
  // partition's upd_ready, which rises within 140 cycles of rst_n
  localparam int INIT_EDGES = INIT_ROWS;
  localparam int OPEN_EDGES = INIT_READY_BOUND + SLICE_LATENCY + 1;

  int edges_in_reset;
  int edges_out_of_reset;
  bit powered;

  logic [63:0] last_flush_valid;
  logic [63:0] last_flush_ready;
  logic [959:0] last_flush_data;
  logic [31:0] last_core_req;
  logic [7:0] last_drain_req;
  bit [31:0] core_ack_cleared;
  bit [7:0] drain_ack_cleared;

  initial begin
    edges_in_reset = 0;
    edges_out_of_reset = 0;
    powered = 0;
    last_flush_valid = '0;
    last_flush_ready = '0;
    last_flush_data = '0;
    last_core_req = '0;
    last_drain_req = '0;
    core_ack_cleared = '0;
    drain_ack_cleared = '0;
  end

  // core domain, sampled at each edge
  always @(posedge clk) begin : core_domain
    bit reset_held;
    if (!rst_n) begin
      edges_in_reset++;
      edges_out_of_reset = 0;
      powered = 1;
    end else begin
      edges_in_reset = 0;
      if (powered) edges_out_of_reset++;
    end
    reset_held = edges_in_reset >= PORTS_CLOSED;

    // closed in reset
    if (edges_in_reset >= UPD_READY_CLOSED && upd_ready !== '0)
      fail($sformatf("upd_ready 0x%016h %0d edges into a core reset", upd_ready, edges_in_reset - 1));
    if (reset_held) begin
      if (flush_valid !== '0) fail($sformatf("flush_valid 0x%016h in core reset", flush_valid));
      if (core_req !== '0) fail($sformatf("core_flush_req 0x%08h in core reset", core_req));
      if (drain_req !== '0) fail($sformatf("dram_drain_req 0x%02h in core reset", drain_req));
      if ({pf_active, pf_done, pf_miss} !== 3'b000) fail($sformatf("pf_active/done/miss %b%b%b in core reset", pf_active, pf_done, pf_miss));
    end

    // init pass, then open for good
    if (rst_n && powered) begin
      if (edges_out_of_reset <= INIT_EDGES && upd_ready !== '0)
        fail($sformatf("upd_ready 0x%016h %0d edges after core reset, before the init pass can end", upd_ready, edges_out_of_reset));
      if (edges_out_of_reset >= OPEN_EDGES && upd_ready !== '1)
        fail($sformatf("upd_ready 0x%016h low outside reset and init", upd_ready));
    end

    // no unknown control outputs once reset has acted
    if (powered && (reset_held || edges_out_of_reset > 0)) begin
      if ($isunknown({upd_ready, flush_valid, core_req, drain_req, pf_active, pf_done, pf_miss}))
        fail("unknown value on a control output");
      if ($isunknown(flush_data))
        for (int p = 0; p < 64; p++)
          if (flush_valid[p] && $isunknown(flush_data[15*p +: 15])) fail($sformatf("unknown flush_data on pipe %0d", p));
    end

    // flush ports: valid holds with its data until ready
    if (rst_n && edges_out_of_reset > 1 && (last_flush_valid & ~last_flush_ready) != 0) begin
      for (int p = 0; p < 64; p++) begin
        if (last_flush_valid[p] && !last_flush_ready[p]) begin
          if (flush_valid[p] !== 1'b1) fail($sformatf("flush_valid of pipe %0d fell before ready", p));
          else if (flush_data[15*p +: 15] !== last_flush_data[15*p +: 15])
            fail($sformatf("flush_data of pipe %0d changed from 0x%04h to 0x%04h before ready", p,
                           last_flush_data[15*p +: 15], flush_data[15*p +: 15]));
        end
      end
    end

    // four-phase handshakes; after a core reset an ack may still be high from before it, and counts
    if (!rst_n) begin
      core_ack_cleared = '0;
      drain_ack_cleared = '0;
    end else begin
      for (int i = 0; i < 32; i++)
        if (core_ack_cleared[i] && core_req[i] && !last_core_req[i] && core_ack[i])
          fail($sformatf("core_flush_req %0d rose while its ack was high", i));
      for (int c = 0; c < 8; c++)
        if (drain_ack_cleared[c] && drain_req[c] && !last_drain_req[c] && drain_ack[c])
          fail($sformatf("dram_drain_req %0d rose while its ack was high", c));
      core_ack_cleared |= ~core_ack;
      drain_ack_cleared |= ~drain_ack;
    end
    if (reset_held || edges_out_of_reset > 0) begin
      if (drain_req !== 8'h00 && drain_req !== 8'hFF) fail($sformatf("dram_drain_req 0x%02h is not all channels", drain_req));
      if (pf_active === 1'b1 && pf_done === 1'b1) fail("pf_active and pf_done both high");
      if (edges_out_of_reset > 4 && $isunknown(axi_clk)) fail("axi_clk_out unknown after reset");
    end

    last_flush_valid = flush_valid;
    last_flush_ready = flush_ready;
    last_flush_data = flush_data;
    last_core_req = core_req;
    last_drain_req = drain_req;
  end

  // AXI domain
  longint last_axi_edge;
  int axi_edges_in_reset;
  int writes_open;
  int reads_open;
  bit aw_seen;
  bit w_seen;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  longint reset_fall_edge;
  longint reset_rise_edge;
  bit fall_stretch_allowed;
  bit rise_stretch_allowed;

  initial begin
    last_axi_edge = -1;
    axi_edges_in_reset = 0;
    writes_open = 0;
    reads_open = 0;
    aw_seen = 0;
    w_seen = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = 0;
    last_rresp = 0;

    // rst_n low from power-up counts as a fall at cycle 0
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    fall_stretch_allowed = 1;
    rise_stretch_allowed = 0;
  end

  // where the divider takes its phase, one axi_clk_out period may last 3 clk cycles, ending by the 4th edge
  // after rst_n falls (the synchronised-assertion stage) and by the 6th after it rises (all three stages)
  localparam int FALL_STRETCH_EDGES = 4;
  localparam int RISE_STRETCH_EDGES = 6;

  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      reset_fall_edge = cycle;
      fall_stretch_allowed = 1;
    end else if (rst_n === 1'b1) begin
      reset_rise_edge = cycle;
      rise_stretch_allowed = 1;
    end
  end

  // The valids fall as soon as either reset is asserted. The readies follow the synchronised reset, whose
  // assertion stage takes the pin's low at the first axi_clk edge in reset, so they may still be high there.
  always @(negedge rst_n or negedge axi_rst_n) begin
    #(drive_delay_ns / 4);
    if ({bvalid, rvalid} !== 2'b0)
      fail($sformatf("AXI bvalid/rvalid %b just after reset assertion", {bvalid, rvalid}));
  end

  // forwarded clock: every other edge of clk, judged on known edges only
  logic axi_clk_before;
  initial axi_clk_before = 1'bx;
  always @(axi_clk) begin
    if (axi_clk === 1'b1 && axi_clk_before === 1'b0 && powered) begin
      if (clk !== 1'b1) fail("axi_clk_out rose away from a rising edge of clk");
      if (last_axi_edge >= 0 && cycle - last_axi_edge != 2) begin
        if (cycle - last_axi_edge == 3 && fall_stretch_allowed && cycle - reset_fall_edge <= FALL_STRETCH_EDGES)
          fall_stretch_allowed = 0;
        else if (cycle - last_axi_edge == 3 && rise_stretch_allowed && cycle - reset_rise_edge <= RISE_STRETCH_EDGES)
          rise_stretch_allowed = 0;
        else
          fail($sformatf("axi_clk_out period of %0d clk cycles", cycle - last_axi_edge));
      end
      last_axi_edge = cycle;
    end
    if ($isunknown(axi_clk)) last_axi_edge = -1;
    axi_clk_before = axi_clk;
  end

  always @(posedge axi_clk) begin : axi_domain
    bit in_reset;
    in_reset = !rst_n || !axi_rst_n;

    axi_edges_in_reset = in_reset ? axi_edges_in_reset + 1 : 0;

    if (in_reset) begin
      if ({bvalid, rvalid} !== 2'b0)
        fail($sformatf("AXI bvalid/rvalid %b in reset", {bvalid, rvalid}));
      if (axi_edges_in_reset > 1 && {awready, wready, arready} !== 3'b0)
        fail($sformatf("AXI awready/wready/arready %b at axi_clk edge %0d in reset", {awready, wready, arready},
                       axi_edges_in_reset));
      writes_open = 0;
      reads_open = 0;
      aw_seen = 0;
      w_seen = 0;
    end else begin
      if (powered && $isunknown({awready, wready, arready, bvalid, rvalid})) fail("unknown AXI ready/valid");

      // responses hold until taken
      if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp))
        fail("BVALID fell or BRESP changed before BREADY");
      if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp))
        fail("RVALID fell or RDATA changed before RREADY");

      // a response needs its request
      if (awvalid && awready) aw_seen = 1;
      if (wvalid && wready) w_seen = 1;
      if (aw_seen && w_seen) begin
        writes_open++;
        aw_seen = 0;
        w_seen = 0;
      end
      if (arvalid && arready) reads_open++;
      if (bvalid && writes_open == 0) fail("BVALID without an open write");
      if (rvalid && reads_open == 0) fail("RVALID without an open read");
      if (bvalid && bready) writes_open--;
      if (rvalid && rready) reads_open--;
    end
    last_bvalid = in_reset ? 1'b0 : bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = in_reset ? 1'b0 : rvalid;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  end

endmodule
