module pst_clock_divider (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_edge_next
);

  logic reset_seen_q;
  logic phase_q;
  logic reset_edge;

  // The phase is forced to 0 on the first edge of reset and again on the first edge after it. The second
  // forcing gives a known phase even after an unknown power-up state, at the cost of one longer axi_clk cycle.
  assign reset_edge = rst_sync_n ^ reset_seen_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= rst_sync_n;
    phase_q <= ~phase_q & ~reset_edge;
  end

  pst_clock_gate u_gate (
    .clk(clk),
    .enable(phase_q),
    .scan_en(scan_en),
    .gated_clk(axi_clk)
  );

  // axi_clk rises on the clk edge that follows a cycle with phase_q high
  assign axi_edge_next = phase_q;

endmodule
