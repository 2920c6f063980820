module pst_phase_timer (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] limit,
  input  logic        count,
  output logic        expired
);

  logic [31:0] remaining_q;

  // A phase that reaches its limit leaves on the edge at which it has lasted limit cycles, so the count
  // stops at one; a limit of 0 or 1 ends the phase after one cycle.
  assign expired = remaining_q[31:1] == 31'd0;

  always_ff @(posedge clk) begin
    if (load) begin
      remaining_q <= limit;
    end else if (count && !expired) begin
      remaining_q <= remaining_q - 32'd1;
    end
  end

endmodule
