module pst_deadline_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run,
  input  logic [31:0] deadline,
  output logic [31:0] elapsed,
  output logic        miss
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        miss_q;
  logic        low_full;
  logic        saturated;
  logic        advance;
  logic        reached;

  // the carry into the upper half is the all-ones test of the lower half, to keep the carry chain at 16 bits
  assign low_full = &low_q;
  assign saturated = low_full & (&high_q);
  assign advance = run & ~saturated;
  assign elapsed = {high_q, low_q};
  assign reached = elapsed >= deadline;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q <= 16'd0;
    end else if (advance) begin
      low_q <= low_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      high_q <= 16'd0;
    end else if (advance && low_full) begin
      high_q <= high_q + 16'd1;
    end
  end

  // set on the edge at which elapsed passes the deadline
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      miss_q <= 1'b0;
    end else if (advance && reached) begin
      miss_q <= 1'b1;
    end
  end

  assign miss = miss_q;

endmodule
