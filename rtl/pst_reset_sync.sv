module pst_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_d;
  logic stage2_qn;
  logic rst_sync_q;

  // asserted at once, released after two edges
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN(stage1_qn),
    .D(1'b1),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  assign stage2_d = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN(stage2_qn),
    .D(stage2_d),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  assign rst_async_n = ~stage2_qn;

  // synchronised assertion for the logic behind
  always_ff @(posedge clk) begin
    rst_sync_q <= rst_async_n;
  end

  assign rst_sync_n = rst_sync_q;

endmodule
