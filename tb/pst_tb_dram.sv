`timescale 1ns/1ps

module pst_tb_dram (
  input  logic        clk,
  input  logic [7:0]  drain_req,
  output logic [7:0]  drain_ack,
  input  logic [63:0] flushed
);

  import pst_tb_pkg::*;

  // channels that never answer
  bit [7:0] silent;

  // cycles from a flush handshake until its write-back reaches the channel
  int writeback_min;
  int writeback_max;

  int ack_min;
  int ack_max;
  int release_min;
  int release_max;

  // the ack covers every write-back already on its way
  longint arrival[8];
  int countdown[8];

  initial begin
    drain_ack = '0;
    silent = '0;
    writeback_min = 4;
    writeback_max = 30;
    ack_min = 4;
    ack_max = 16;
    release_min = 1;
    release_max = 4;
    foreach (arrival[c]) arrival[c] = 0;
    foreach (countdown[c]) countdown[c] = -1;
  end

  always @(posedge clk) begin : answer
    bit [7:0] request;
    bit [63:0] handshakes;
    request = drain_req;
    handshakes = flushed;
    if (handshakes != 0) for (int p = 0; p < 64; p++) begin
      if (handshakes[p]) begin
        longint due;
        due = cycle + random_range(writeback_min, writeback_max, STREAM_DRAM);
        if (due > arrival[p[2:0]]) arrival[p[2:0]] = due;
      end
    end
    #(drive_delay_ns);
    if (request != 0 || drain_ack != 0) for (int c = 0; c < 8; c++) begin
      if (request[c] != drain_ack[c] && !(request[c] && silent[c])) begin
        if (countdown[c] < 0) countdown[c] = request[c] ? random_range(ack_min, ack_max, STREAM_DRAM)
                                  : random_range(release_min, release_max, STREAM_DRAM);
        if (countdown[c] > 0) countdown[c]--;
        if (countdown[c] == 0 && (!request[c] || cycle >= arrival[c])) begin
          drain_ack[c] = request[c];
          countdown[c] = -1;
        end
      end else begin
        countdown[c] = -1;
      end
    end
  end

endmodule
