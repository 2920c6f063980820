`timescale 1ns/1ps

module pst_scan_shift_tb;

  // SCAN_TOP selects the top and its two chains
`ifdef SCAN_TOP
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 1;
`endif
  localparam int MAX_LENGTH = 1 << 20;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  kaikoura_pst dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .pwr_fail_warn(1'b0),
    .tp_upd_valid('0),
    .tp_upd_ready(),
    .tp_upd_data('0),
    .tp_flush_valid(),
    .tp_flush_ready('0),
    .tp_flush_data(),
    .core_flush_req(),
    .core_flush_ack('0),
    .dram_drain_req(),
    .dram_drain_ack('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .axi_clk_out(),
    .pf_active(),
    .pf_done(),
    .pf_miss(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pst_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .upd_valid('0),
    .upd_ready(),
    .upd_data('0),
    .flush_valid(),
    .flush_ready('0),
    .flush_data(),
    .spine_walk(1'b0),
    .spine_drops(),
    .hop_in('0),
    .hop_out(),
    .scan_en(1'b1),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );
`endif

  always #5 clk = ~clk;

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned extra = 256;
  int unsigned seed = 1;
  int unsigned errors = 0;
  bit          pattern [CHAINS][$];

  initial begin
    int chains_given;
    int unsigned cycles;

    // chain figures from the netlist's trace
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $fatal(1, "FAIL the chain trace gives %0d chains, the bench expects %0d", chains_given, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0 || value > MAX_LENGTH) begin
        $fatal(1, "FAIL no usable length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "FAIL no inversion for chain %0d", chain);
      end
      invert[chain] = value[0];
    end
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + extra > cycles) begin
        cycles = length[chain] + extra;
      end
    end

    // shift
    // The input changes and the output is sampled away from the rising edge,
    // while the clock is low and the lockup latches are open.
    @(negedge clk);
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + extra) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", extra);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d bits differ", errors);
    end
    $display("PASS scan shift of %0d chain(s) over %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
