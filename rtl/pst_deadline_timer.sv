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
  logic        high_above_q;
  logic        high_equal_q;
  logic        low_reached_q;
  logic        reached;
  logic [1:0]  run_q;
  logic        window;

  // the carry into the upper half is the all-ones test of the lower half, to keep the carry chain at 16 bits
  assign low_full = &low_q;
  assign saturated = low_full & (&high_q);
  assign advance = run & ~saturated;
  assign elapsed = {high_q, low_q};
  assign reached = high_above_q | (high_equal_q & low_reached_q);

  // The compare is taken in halves and registered, so the miss comes two
  // cycles after elapsed reaches the deadline: a single 32-bit compare did
  // not fit the cycle after placement.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      high_above_q <= 1'b0;
      high_equal_q <= 1'b0;
      low_reached_q <= 1'b0;
    end else begin
      high_above_q <= high_q > deadline[31:16];
      high_equal_q <= high_q == deadline[31:16];
      low_reached_q <= low_q >= deadline[15:0];
    end
  end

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

  // reached compares the count of two edges before, so the miss may still be
  // set for two edges after run falls: the counts of the last edges of a
  // sequence, the DONE edge included, are compared too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 2'b00;
    end else begin
      run_q <= {run_q[0], run};
    end
  end

  assign window = run | run_q[0] | run_q[1];

  // set two edges after the edge at which elapsed reaches the deadline
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      miss_q <= 1'b0;
    end else if (window && reached) begin
      miss_q <= 1'b1;
    end
  end

  assign miss = miss_q;

endmodule
