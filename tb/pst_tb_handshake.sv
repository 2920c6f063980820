`timescale 1ns/1ps

module pst_tb_handshake #(
  parameter int LINES = 8,
  parameter int STREAM = 0,
  parameter int ACK_MIN = 4,
  parameter int ACK_MAX = 16
) (
  input  logic             clk,
  input  logic [LINES-1:0] req,
  output logic [LINES-1:0] ack,
  input  logic [63:0]      flushed
);

  import pst_tb_pkg::*;

  // lines that never answer
  bit [LINES-1:0] silent;

  // a core acknowledges only once its write-backs have reached the tracker
  bit allow_ack;

  int ack_min;
  int ack_max;
  int release_min;
  int release_max;

  // cycles from a flush handshake on pipe p until its write-back reaches line p mod LINES
  int writeback_min;
  int writeback_max;

  // an ack covers every write-back already on its way
  longint arrival[LINES];
  int countdown[LINES];
  longint last_ack_edge;

  initial begin
    ack = '0;
    silent = '0;
    allow_ack = 1;
    ack_min = ACK_MIN;
    ack_max = ACK_MAX;
    release_min = 1;
    release_max = 4;
    writeback_min = 4;
    writeback_max = 30;
    last_ack_edge = 0;
    foreach (arrival[i]) arrival[i] = 0;
    foreach (countdown[i]) countdown[i] = -1;
  end

  always @(posedge clk) begin : answer
    bit [LINES-1:0] request;
    bit [63:0] handshakes;
    request = req;
    handshakes = flushed;
    if (handshakes != 0) for (int p = 0; p < 64; p++) begin
      if (handshakes[p]) begin
        longint due;
        due = cycle + random_range(writeback_min, writeback_max, STREAM);
        if (due > arrival[p % LINES]) arrival[p % LINES] = due;
      end
    end
    #(drive_delay_ns);
    if (request != 0 || ack != 0) for (int i = 0; i < LINES; i++) begin
      if (request[i] != ack[i] && !(request[i] && silent[i])) begin
        if (countdown[i] < 0) countdown[i] = request[i] ? random_range(ack_min, ack_max, STREAM)
                                  : random_range(release_min, release_max, STREAM);
        if (countdown[i] > 0) countdown[i]--;
        if (countdown[i] == 0 && (!request[i] || allow_ack && cycle >= arrival[i])) begin
          ack[i] = request[i];
          countdown[i] = -1;
          if (request[i]) last_ack_edge = cycle + 1;
        end
      end else begin
        countdown[i] = -1;
      end
    end else begin
      // a request withdrawn before its ack, as in a reset, leaves no count behind
      foreach (countdown[i]) countdown[i] = -1;
    end
  end

endmodule
