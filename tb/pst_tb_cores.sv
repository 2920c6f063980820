`timescale 1ns/1ps

module pst_tb_cores (
  input  logic        clk,
  input  logic [31:0] flush_req,
  output logic [31:0] flush_ack
);

  import pst_tb_pkg::*;

  // cores that never answer
  bit [31:0] silent;

  // a core acknowledges only once its write-backs have reached the tracker
  bit allow_ack;

  int ack_min;
  int ack_max;
  int release_min;
  int release_max;

  int countdown[32];
  longint last_ack_edge;

  initial begin
    flush_ack = '0;
    silent = '0;
    allow_ack = 1;
    ack_min = 2;
    ack_max = 12;
    release_min = 1;
    release_max = 4;
    last_ack_edge = 0;
    foreach (countdown[i]) countdown[i] = -1;
  end

  always @(posedge clk) begin : answer
    bit [31:0] request;
    request = flush_req;
    #(drive_delay_ns);
    if (request != 0 || flush_ack != 0) for (int i = 0; i < 32; i++) begin
      if (request[i] != flush_ack[i] && !(request[i] && silent[i])) begin
        if (countdown[i] < 0) countdown[i] = request[i] ? random_range(ack_min, ack_max, STREAM_CORES)
                                  : random_range(release_min, release_max, STREAM_CORES);
        if (countdown[i] > 0) countdown[i]--;
        if (countdown[i] == 0 && (!request[i] || allow_ack)) begin
          flush_ack[i] = request[i];
          countdown[i] = -1;
          if (request[i]) last_ack_edge = cycle + 1;
        end
      end else begin
        countdown[i] = -1;
      end
    end
  end

endmodule
