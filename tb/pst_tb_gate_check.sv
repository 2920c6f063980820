`timescale 1ns/1ps

// Probes every bank's gated clock, so this check runs in the project's own simulations and not in the
// sign-off bench, which must not reach inside the design.
module pst_tb_gate_check;

  import pst_tb_pkg::*;

  wire [63:0] gated_clk;
  longint idle_edges[64];
  longint idle_total;

`define PST_GATE_PROBE(k) \
  for (genvar b = 0; b < 8; b++) begin : g_part``k \
    assign gated_clk[8 * k + b] = kaikoura_pst_tb.dut.u_part``k.g_bank[b].u_bank.u_clock_gate.gated_clk; \
  end

  `PST_GATE_PROBE(0)
  `PST_GATE_PROBE(1)
  `PST_GATE_PROBE(2)
  `PST_GATE_PROBE(3)
  `PST_GATE_PROBE(4)
  `PST_GATE_PROBE(5)
  `PST_GATE_PROBE(6)
  `PST_GATE_PROBE(7)

`undef PST_GATE_PROBE

  initial begin
    foreach (idle_edges[p]) idle_edges[p] = 0;
    idle_total = 0;
  end

  // idle edges judged, so that a run that judges none is seen
  always @(posedge kaikoura_pst_tb.clk) begin
    if (kaikoura_pst_tb.bank_idle != 0)
      for (int p = 0; p < 64; p++) if (kaikoura_pst_tb.bank_idle[p]) begin
        idle_edges[p]++;
        idle_total++;
      end
  end

  for (genvar p = 0; p < 64; p++) begin : g_pipe
    always @(posedge gated_clk[p])
      if (kaikoura_pst_tb.bank_idle[p])
        fail($sformatf("bank of pipe %0d: gated clock edge while the bank is idle", p));
  end

  final begin
    longint fewest;
    fewest = idle_edges[0];
    foreach (idle_edges[p]) if (idle_edges[p] < fewest) fewest = idle_edges[p];
    $display("GATE CHECK %0d idle bank edges judged, at least %0d on every bank", idle_total, fewest);
  end

endmodule

bind kaikoura_pst_tb pst_tb_gate_check gate_check ();
