module pst_flush_skid #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             fire,
  output logic             busy
);

  logic             head_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             fire_q;
  logic             in_fire;
  logic             head_keep;
  logic             head_refill;
  logic             skid_fill;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] head_hold;

  assign in_ready = ~skid_valid_q;
  assign in_fire = in_valid & ~skid_valid_q;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;
  assign fire = fire_q;
  assign busy = head_valid_q | skid_valid_q;

  // out_ready arrives late, so it only selects between these prepared terms
  assign head_refill = rst_n & (skid_valid_q | in_fire);
  assign head_keep = rst_n & (head_valid_q | skid_valid_q | in_fire);
  assign skid_fill = rst_n & (skid_valid_q | (head_valid_q & in_fire));
  assign head_next = skid_valid_q ? skid_data_q : in_data;
  assign head_hold = head_valid_q ? head_data_q : head_next;

  always_ff @(posedge clk) begin
    if (out_ready) begin
      head_valid_q <= head_refill;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_keep;
      skid_valid_q <= skid_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      head_data_q <= head_next;
    end else begin
      head_data_q <= head_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    fire_q <= head_valid_q & out_ready;
  end

endmodule
