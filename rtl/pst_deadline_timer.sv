module pst_deadline_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run,
  input  logic [31:0] deadline,
  output logic [31:0] elapsed,
  output logic        miss
);

  logic [31:0] elapsed_q;
  logic        miss_q;
  logic        saturated;
  logic        advance;
  logic        reached;

  assign saturated = &elapsed_q;
  assign advance = run & ~saturated;
  assign reached = elapsed_q >= deadline;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      elapsed_q <= 32'd0;
    end else if (advance) begin
      elapsed_q <= elapsed_q + 32'd1;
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

  assign elapsed = elapsed_q;
  assign miss = miss_q;

endmodule
