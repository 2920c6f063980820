`timescale 1ns/1ps

module pst_tb_tag_pipes (
  input  logic          clk,
  input  logic [63:0]   upd_ready,
  output logic [63:0]   upd_valid,
  output logic [1023:0] upd_data,
  input  logic [63:0]   flush_valid,
  output logic [63:0]   flush_ready,
  input  logic [959:0]  flush_data
);

  import pst_tb_pkg::*;

  typedef struct {
    bit [15:0] word;
    longint    accept_edge;
  } update_t;

  // updates from the test, each no earlier than its edge
  update_t traffic[64][$];

  // clean updates that answer flushes
  update_t answers[64][$];

  // flush answers: on, delay range in cycles
  bit answer_flushes;
  int answer_min;
  int answer_max;

  // flush_ready per pipe: percent of cycles ready (100 always, 0 stuck)
  int ready_percent[64];

  // percent of cycles on which a pipe holds back its next update
  int gap_percent;

  bit [63:0] presenting;
  bit [15:0] presented[64];
  longint accepted_total;

  // queued entries, so that idle cycles skip the queues
  int traffic_waiting;
  int answers_waiting;

  initial begin
    upd_valid = '0;
    upd_data = '0;
    flush_ready = '0;
    presenting = '0;
    answer_flushes = 0;
    answer_min = 8;
    answer_max = 40;
    gap_percent = 0;
    accepted_total = 0;
    traffic_waiting = 0;
    answers_waiting = 0;
    foreach (ready_percent[p]) ready_percent[p] = 100;
    foreach (presented[p]) presented[p] = '0;
  end

  function automatic void push(int pipe, bit [15:0] word, longint accept_edge = 0);
    update_t entry;
    entry.word = word;
    entry.accept_edge = accept_edge;
    traffic[pipe].push_back(entry);
    traffic_waiting++;
  endfunction

  function automatic bit idle();
    return presenting == 0 && traffic_waiting == 0 && answers_waiting == 0;
  endfunction

  function automatic bit traffic_idle();
    if (traffic_waiting != 0) return 0;
    if (presenting != 0)
      for (int p = 0; p < 64; p++) if (presenting[p] && presented[p][15]) return 0;
    return 1;
  endfunction

  // the tag pipes are reset with the tracker
  function automatic void clear();
    foreach (traffic[p]) traffic[p].delete();
    foreach (answers[p]) answers[p].delete();
    traffic_waiting = 0;
    answers_waiting = 0;
    presenting = '0;
  endfunction

  function automatic void clear_answers();
    foreach (answers[p]) answers[p].delete();
    answers_waiting = 0;
  endfunction

  function automatic void set_ready(int percent);
    foreach (ready_percent[p]) ready_percent[p] = percent;
  endfunction

  always @(posedge clk) begin : drive
    bit [63:0] accepted;
    bit [63:0] flushed;
    accepted = upd_valid & upd_ready;
    flushed = flush_valid & flush_ready;
    accepted_total += $countones(accepted);

    // answers keep the order of the flushes
    presenting &= ~accepted;
    if (answer_flushes && flushed != 0) for (int p = 0; p < 64; p++) begin
      if (flushed[p]) begin
        update_t entry;
        longint due;
        due = cycle + random_range(answer_min, answer_max, STREAM_TAG_PIPES);
        if (answers[p].size() != 0 && answers[p][$].accept_edge > due) due = answers[p][$].accept_edge;
        entry.word = {1'b0, flush_data[15*p +: 15]};
        entry.accept_edge = due;
        answers[p].push_back(entry);
        answers_waiting++;
      end
    end

    #(drive_delay_ns);

    // valid holds with its word until accepted
    for (int p = 0; p < 64; p++) begin
      if (!presenting[p] && traffic_waiting + answers_waiting != 0) begin
        if (answers[p].size() != 0 && answers[p][0].accept_edge <= cycle + 1) begin
          presented[p] = answers[p][0].word;
          void'(answers[p].pop_front());
          answers_waiting--;
          presenting[p] = 1;
        end else if (traffic[p].size() != 0 && traffic[p][0].accept_edge <= cycle + 1
                     && (gap_percent == 0 || !random_percent(gap_percent, STREAM_TAG_PIPES))) begin
          presented[p] = traffic[p][0].word;
          void'(traffic[p].pop_front());
          traffic_waiting--;
          presenting[p] = 1;
        end
      end
      upd_valid[p] = presenting[p];
      upd_data[16*p +: 16] = presenting[p] ? presented[p] : 16'(cycle * 40503 + p * 2654435761);
      flush_ready[p] = ready_percent[p] >= 100 ? 1'b1 : random_percent(ready_percent[p], STREAM_TAG_PIPES);
    end
  end

endmodule
