module pst_partition
  import pst_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PIPES-1:0]              upd_valid,
  output logic [PIPES-1:0]              upd_ready,
  input  logic [PIPES*UPDATE_BITS-1:0]  upd_data,

  output logic [PIPES-1:0]              flush_valid,
  input  logic [PIPES-1:0]              flush_ready,
  output logic [PIPES*FLUSH_BITS-1:0]   flush_data,
  input  logic [PIPES-1:0]              flush_empty,

  input  logic                          spine_walk,
  output logic [DROP_BITS-1:0]          spine_drops,

  input  logic [HOP_BITS-1:0]           hop_in,
  output logic [HOP_BITS-1:0]           hop_out,

  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          scan_out
);

  function automatic logic [3:0] ones(input logic [PIPES-1:0] bits);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < PIPES; i++) begin
      result = result + 4'(bits[i]);
    end
    return result;
  endfunction

  logic                       rst_stage1_q;
  logic                       rst_stage2_q;
  logic                       walk_q;
  logic [PIPES-1:0]           flush_empty_q;
  logic [BANK_COUNT-1:0]      bank_done;
  logic [BANK_COUNT-1:0]      bank_drop;
  logic [BANK_COUNT-1:0]      bank_fire;
  logic [3:0]                 drop_sum_q;
  logic [DROP_BITS-1:0]       drops_q;
  logic [DROP_BITS:0]         drops_next;
  logic [3:0]                 fire_sum_q;
  logic [HOP_COUNT_BITS-1:0]  own_count_q;
  logic [HOP_COUNT_BITS:0]    own_count_next;
  logic [HOP_BITS-1:0]        hop_in_q;
  logic [HOP_BITS-1:0]        hop_out_q;
  logic [HOP_COUNT_BITS:0]    hop_count_next;
  logic                       partition_done;

  // reset pipeline: stage 1 drops the update ready ahead of the logic reset
  always_ff @(posedge clk) begin
    rst_stage1_q <= rst_n;
    rst_stage2_q <= rst_stage1_q;
  end

  // spine interface
  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      walk_q <= 1'b0;
    end else begin
      walk_q <= spine_walk;
    end
  end

  // slice state, seen a cycle late
  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      flush_empty_q <= '1;
    end else begin
      flush_empty_q <= flush_empty;
    end
  end

  // banks and their macros
  for (genvar p = 0; p < BANK_COUNT; p++) begin : g_bank
    logic [1:0]           write_enable;
    logic [ROW_BITS-1:0]  write_row;
    logic [WORD_BITS-1:0] write_data;
    logic [WORD_BITS-1:0] write_mask;
    logic                 read_enable;
    logic [ROW_BITS-1:0]  read_row;
    logic [WORD_BITS-1:0] read_data [2];

    pst_bank #(
      .PIPE (p)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_stage2_q),
      .ready_rst_n  (rst_stage1_q),
      .scan_en      (scan_en),
      .upd_valid    (upd_valid[p]),
      .upd_ready    (upd_ready[p]),
      .upd_data     (upd_data[p*UPDATE_BITS +: UPDATE_BITS]),
      .flush_valid  (flush_valid[p]),
      .flush_ready  (flush_ready[p]),
      .flush_data   (flush_data[p*FLUSH_BITS +: FLUSH_BITS]),
      .write_enable (write_enable),
      .write_row    (write_row),
      .write_data   (write_data),
      .write_mask   (write_mask),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data_a  (read_data[0]),
      .read_data_b  (read_data[1]),
      .walk         (walk_q),
      .slice_empty  (flush_empty_q[p]),
      .done         (bank_done[p]),
      .drop         (bank_drop[p]),
      .flush_fire   (bank_fire[p])
    );

    for (genvar m = 0; m < 2; m++) begin : g_macro
      pst_regfile u_regfile (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (write_enable[m]),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_data    (read_data[m])
      );
    end
  end

  // dropped updates
  assign drops_next = {1'b0, drops_q} + (DROP_BITS+1)'(drop_sum_q);

  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      drop_sum_q <= '0;
      drops_q <= '0;
    end else begin
      drop_sum_q <= ones(bank_drop);
      drops_q <= drops_next[DROP_BITS] ? '1 : drops_next[DROP_BITS-1:0];
    end
  end

  assign spine_drops = drops_q;

  // flush handshakes since the walk rose
  assign own_count_next = {1'b0, own_count_q} + (HOP_COUNT_BITS+1)'(fire_sum_q);

  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      fire_sum_q <= '0;
      own_count_q <= '0;
    end else begin
      fire_sum_q <= ones(bank_fire);
      if (!walk_q) begin
        own_count_q <= '0;
      end else if (own_count_next[HOP_COUNT_BITS]) begin
        own_count_q <= '1;
      end else begin
        own_count_q <= own_count_next[HOP_COUNT_BITS-1:0];
      end
    end
  end

  // hop
  assign partition_done = walk_q & (&bank_done);
  assign hop_count_next = {1'b0, hop_in_q[HOP_COUNT_BITS-1:0]} + {1'b0, own_count_q};

  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      hop_in_q <= '0;
      hop_out_q <= '0;
    end else begin
      hop_in_q <= hop_in;
      hop_out_q[HOP_TOKEN] <= hop_in_q[HOP_TOKEN] & partition_done;
      hop_out_q[HOP_COUNT_BITS-1:0] <= hop_count_next[HOP_COUNT_BITS] ? '1 : hop_count_next[HOP_COUNT_BITS-1:0];
    end
  end

  assign hop_out = hop_out_q;

  // the chain is stitched in layout
  assign scan_out = 1'b0;

endmodule
