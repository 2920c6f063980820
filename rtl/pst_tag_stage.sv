module pst_tag_stage
  import pst_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pin_upd_valid,
  output logic                   pin_upd_ready,
  input  logic [UPDATE_BITS-1:0] pin_upd_data,

  output logic                   pin_flush_valid,
  input  logic                   pin_flush_ready,
  output logic [FLUSH_BITS-1:0]  pin_flush_data,

  output logic                   part_upd_valid,
  input  logic                   part_upd_ready,
  output logic [UPDATE_BITS-1:0] part_upd_data,

  input  logic                   part_flush_valid,
  output logic                   part_flush_ready,
  input  logic [FLUSH_BITS-1:0]  part_flush_data,
  output logic                   part_flush_empty
);

  logic                   rst_stage1_q;
  logic                   rst_stage2_q;
  logic                   upd_ready_q;
  logic                   upd_capture_valid_q;
  logic [UPDATE_BITS-1:0] upd_capture_data_q;
  logic                   upd_held_valid_q;
  logic [UPDATE_BITS-1:0] upd_held_data_q;
  logic                   held_stays;
  logic                   capture_stays;
  logic                   capture_may_hold;
  logic                   held_next;
  logic                   flush_busy;

  // reset pipeline: stage 1 drops the ready ahead of the entries
  always_ff @(posedge clk) begin
    rst_stage1_q <= rst_n;
    rst_stage2_q <= rst_stage1_q;
  end

  // update slice, the held entry is the older one
  assign part_upd_valid = upd_held_valid_q | upd_capture_valid_q;
  assign part_upd_data = upd_held_valid_q ? upd_held_data_q : upd_capture_data_q;

  assign held_stays = upd_held_valid_q & ~part_upd_ready;
  assign capture_stays = upd_capture_valid_q & held_stays;
  assign held_next = held_stays | (upd_capture_valid_q & (upd_held_valid_q | ~part_upd_ready));

  // The pins are captured under the registered ready alone, so that each
  // reaches its register through one multiplexer. The ready assumes that a
  // transfer arrives whenever it was offered, which keeps the pins out of it.
  assign capture_may_hold = upd_ready_q | capture_stays;

  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      upd_capture_valid_q <= 1'b0;
    end else if (upd_ready_q) begin
      upd_capture_valid_q <= pin_upd_valid;
    end else begin
      upd_capture_valid_q <= capture_stays;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_ready_q) begin
      upd_capture_data_q <= pin_upd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_stage2_q) begin
      upd_held_valid_q <= 1'b0;
    end else begin
      upd_held_valid_q <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_stays) begin
      upd_held_data_q <= upd_capture_data_q;
    end
  end

  always_ff @(posedge clk) begin
    upd_ready_q <= rst_stage1_q & part_upd_ready & ~(capture_may_hold & held_next);
  end

  assign pin_upd_ready = upd_ready_q;

  // flush slice
  pst_flush_skid #(
    .WIDTH (FLUSH_BITS)
  ) u_flush_skid (
    .clk       (clk),
    .rst_n     (rst_stage2_q),
    .in_valid  (part_flush_valid),
    .in_ready  (part_flush_ready),
    .in_data   (part_flush_data),
    .out_valid (pin_flush_valid),
    .out_ready (pin_flush_ready),
    .out_data  (pin_flush_data),
    .fire      (),
    .busy      (flush_busy)
  );

  assign part_flush_empty = ~flush_busy;

endmodule
