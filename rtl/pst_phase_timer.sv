module pst_phase_timer (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] limit,
  input  logic        count,
  output logic        expired
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_zero;
  logic        step;

  // A phase that reaches its limit leaves on the edge at which it has lasted limit cycles, so the count
  // stops at one; a limit of 0 or 1 ends the phase after one cycle.
  assign expired = (high_q == 16'd0) & (low_q[15:1] == 15'd0);
  assign step = count & ~expired;

  // the borrow into the upper half is the zero test of the lower half, to keep the carry chain at 16 bits
  assign low_zero = low_q == 16'd0;

  always_ff @(posedge clk) begin
    if (load) begin
      low_q <= limit[15:0];
    end else if (step) begin
      low_q <= low_q - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      high_q <= limit[31:16];
    end else if (step && low_zero) begin
      high_q <= high_q - 16'd1;
    end
  end

endmodule
