module pst_bank
  import pst_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
  input  logic                   scan_en,

  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [UPDATE_BITS-1:0] upd_data,

  output logic                   flush_valid,
  input  logic                   flush_ready,
  output logic [FLUSH_BITS-1:0]  flush_data,

  output logic [1:0]             write_enable,
  output logic [ROW_BITS-1:0]    write_row,
  output logic [WORD_BITS-1:0]   write_data,
  output logic [WORD_BITS-1:0]   write_mask,
  output logic                   read_enable,
  output logic [ROW_BITS-1:0]    read_row,
  input  logic [WORD_BITS-1:0]   read_data_a,
  input  logic [WORD_BITS-1:0]   read_data_b,

  input  logic                   walk,
  input  logic                   slice_empty,
  output logic                   done,
  output logic                   drop,
  output logic                   flush_fire
);

  localparam logic PARITY = 1'(PIPE % 2);

  function automatic logic [ROWS-1:0] row_hot(input logic [ROW_BITS-1:0] row, input logic enable);
    logic [ROWS-1:0] result;
    for (int r = 0; r < ROWS; r++) begin
      result[r] = enable & (row == ROW_BITS'(r));
    end
    return result;
  endfunction

  function automatic logic [PAIR_BITS-1:0] pair_lines(input logic [WORD_BITS-1:0] word_a, input logic [WORD_BITS-1:0] word_b);
    logic [PAIR_BITS-1:0] result;
    for (int f = 0; f < 4; f++) begin
      result[f*WAYS +: WAYS] = word_a[f*FIELD_BITS +: WAYS];
      result[(f+4)*WAYS +: WAYS] = word_b[f*FIELD_BITS +: WAYS];
    end
    return result;
  endfunction

  logic                   bank_clk;
  logic                   bank_enable;

  logic                   upd_ready_q;
  logic                   port_valid_q;
  logic [UPDATE_BITS-1:0] port_data_q;
  logic                   drop_q;

  logic [10:0]            port_set;
  logic [3:0]             port_way;
  logic                   port_dirty;
  logic [ROW_BITS-1:0]    port_row;
  logic                   port_bad;
  logic                   port_good;
  logic                   port_sets_dirty;
  logic                   port_sets_mark;
  logic [ROWS-1:0]        port_hot;

  logic                   init_q;
  logic                   write_a_q;
  logic                   write_b_q;
  logic [ROW_BITS-1:0]    write_row_q;
  logic [5:0]             write_bit_q;
  logic                   write_dirty_q;
  logic                   write_full_q;
  logic                   write_busy;
  logic                   write_sets_dirty;

  logic                   walk_q;
  logic                   walk_start;
  logic                   pass_active_q;
  logic                   pass_restart;
  logic                   restart_q;
  logic                   pass_end;
  logic [6:0]             holdoff_q;
  logic                   done_q;
  logic                   scrub_any_q;

  logic [ROWS-1:0]        summary_q;
  logic [ROWS-1:0]        summary_d;
  logic [ROWS-1:0]        marks_q;
  logic [ROWS-1:0]        walk_marks_q;
  logic [ROWS-1:0]        pending_q;
  logic [ROWS-1:0]        pending_load;
  logic [ROWS-1:0]        pending_set;
  logic [ROWS-1:0]        pending_next;
  logic                   scrubbing;
  logic                   summary_any;
  logic                   pending_any;

  logic [ROWS-1:0]        preferred;
  logic [ROWS-1:0]        marks_d;
  logic                   search_found;
  logic [ROW_BITS-1:0]    search_row;
  logic [2:0]             in_use;
  logic                   issue_allowed;
  logic                   issue;
  logic [ROWS-1:0]        issue_hot;

  logic                   read_valid_q;
  logic [ROW_BITS-1:0]    read_row_q;
  logic                   read2_valid_q;
  logic [ROW_BITS-1:0]    read2_row_q;
  logic                   read2_sticky_q;
  logic                   read3_valid_q;
  logic [ROW_BITS-1:0]    read3_row_q;
  logic                   read3_sticky_q;
  logic                   read3_dirty_q;
  logic [PAIR_BITS-1:0]   read3_lines_q;
  logic [PAIR_BITS-1:0]   read_lines;
  logic                   read3_sticky;
  logic                   read3_clear;
  logic [ROWS-1:0]        read3_hot;
  logic [7:0]             read3_high_q;
  logic [15:0]            read3_low_q;
  logic                   read3_walk;
  logic                   read3_repend;
  logic                   pipes_empty;

  logic [PAIR_BITS-1:0]   slot_lines_q [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]    slot_row_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_sticky_q;
  logic [1:0]             count_q;
  logic [1:0]             push_slot;
  logic [QUEUE_DEPTH-1:0] slot_hit;
  logic                   queue_any;
  logic                   queue_any_q;

  logic [PAIR_BITS-1:0]   head_lines;
  logic [ROW_BITS-1:0]    head_row;
  logic                   head_sticky;
  logic                   head_valid;
  logic                   head_taken;
  logic                   push;
  logic                   pop;

  logic [PAIR_BITS-1:0]   current_q;
  logic [ROW_BITS-1:0]    current_row_q;
  logic                   current_sticky_q;
  logic                   current_held_q;
  logic                   current_empty_q;
  logic                   current_any;
  logic                   current_single;
  logic                   head_single;
  logic                   current_hit;
  logic                   current_repend;

  logic                   port_in_flight;
  logic                   port_pends;
  logic                   source_valid;
  logic                   take;
  logic [2:0]             current_set;
  logic [3:0]             current_way;
  logic [PAIR_BITS-1:0]   current_rest;
  logic [2:0]             head_set;
  logic [3:0]             head_way;
  logic [PAIR_BITS-1:0]   head_rest;
  logic                   pick_ready;
  logic                   pick_valid_q;
  logic [ROW_BITS-1:0]    pick_row_q;
  logic [2:0]             pick_set_q;
  logic [3:0]             pick_way_q;

  logic                   skid_ready;
  logic                   skid_fire;
  logic                   skid_busy;
  logic [FLUSH_BITS-1:0]  skid_in;

  // port register, ungated
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      upd_ready_q <= 1'b0;
    end else begin
      upd_ready_q <= ~init_q;
    end
  end

  always_ff @(posedge clk) begin
    port_valid_q <= upd_valid & upd_ready_q;
    port_data_q <= upd_data;
    drop_q <= port_valid_q & port_bad;
  end

  assign upd_ready = upd_ready_q;
  assign drop = drop_q;

  // update decode
  assign port_set = update_set(port_data_q);
  assign port_way = update_way(port_data_q);
  assign port_dirty = update_dirty(port_data_q);
  assign port_row = port_set[10:4];
  assign port_bad = (port_way == 4'(INVALID_WAY)) | (port_set[0] != PARITY);
  assign port_good = port_valid_q & ~port_bad;
  assign port_sets_dirty = port_good & port_dirty;
  assign port_sets_mark = port_good & ~port_dirty;
  assign port_hot = row_hot(port_row, 1'b1);

  // bank clock gate
  assign bank_enable = ~rst_n | init_q | port_valid_q | write_busy | walk | walk_q | scrub_any_q
                     | read_valid_q | read2_valid_q | read3_valid_q | pick_valid_q
                     | (holdoff_q != '0) | skid_fire | ~slice_empty;

  pst_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // initialization pass and write register
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      init_q <= 1'b1;
      write_a_q <= 1'b0;
      write_b_q <= 1'b0;
      write_row_q <= ROW_BITS'(ROWS - 1);
    end else if (init_q) begin
      init_q <= write_row_q != ROW_BITS'(ROWS - 2);
      write_a_q <= 1'b1;
      write_b_q <= 1'b1;
      write_row_q <= write_row_q + 1'b1;
    end else begin
      write_a_q <= port_good & ~port_set[1];
      write_b_q <= port_good & port_set[1];
      write_row_q <= port_row;
    end
  end

  always_ff @(posedge bank_clk) begin
    write_full_q <= init_q;
    write_dirty_q <= port_dirty & ~init_q;
    write_bit_q <= {port_set[3:2], port_way};
  end

  assign write_busy = write_a_q | write_b_q;
  assign write_sets_dirty = write_busy & write_dirty_q;
  assign write_enable = {write_b_q, write_a_q};
  assign write_row = write_row_q;
  assign write_data = {WORD_BITS{write_dirty_q}};
  assign write_mask = write_full_q ? '1 : (WORD_BITS'(1) << write_bit_q);

  // walk state
  assign walk_start = walk & ~walk_q;
  assign summary_any = |summary_q;
  assign pending_any = |pending_q;
  assign pipes_empty = ~read_valid_q & ~read2_valid_q & ~read3_valid_q & ~queue_any & ~current_held_q;
  assign pass_restart = walk_q & ~pass_active_q & ~restart_q & summary_any & pipes_empty & ~pick_valid_q & ~skid_busy & ~skid_fire & slice_empty & (holdoff_q == '0);
  assign pass_end = pass_active_q & ~pending_any & pipes_empty & ~port_pends;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
      restart_q <= 1'b0;
      pass_active_q <= 1'b0;
      done_q <= 1'b0;
      scrub_any_q <= 1'b0;
    end else begin
      walk_q <= walk;
      restart_q <= walk & pass_restart;
      pass_active_q <= walk & (walk_start | restart_q | (pass_active_q & ~pass_end));
      done_q <= walk & walk_q & ~summary_any & pipes_empty & ~pick_valid_q & ~skid_busy & ~skid_fire & slice_empty & ~port_sets_dirty & ~init_q;
      scrub_any_q <= |marks_q;
    end
  end

  // marks frozen for the walk, none while scrubbing
  always_ff @(posedge bank_clk) begin
    if (!rst_n | !walk) begin
      walk_marks_q <= '0;
    end else if (walk_start) begin
      walk_marks_q <= marks_q;
    end
  end

  // the hold-off restarts at a flush handshake and until the slice is empty
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (skid_fire | ~slice_empty) begin
      holdoff_q <= 7'(HOLDOFF);
    end else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 1'b1;
    end
  end

  assign done = done_q;

  // pair search, one read a cycle
  // A pair marked after the freeze drops back too. A read issued before its mark is seen reaches the macro no
  // later than the clean write, so it still returns the dirty line.
  assign preferred = pending_q & ~walk_marks_q & ~marks_q;

  pst_pair_search u_pair_search (
    .preferred (preferred),
    .eligible  (pending_q),
    .enable    (issue_allowed),
    .found     (search_found),
    .row       (search_row),
    .pick      (issue_hot)
  );

  // every read in flight may still need a queue slot
  assign in_use = 3'(read_valid_q) + 3'(read2_valid_q) + 3'(count_q) + 3'(push) - 3'(pop);
  assign issue_allowed = ~init_q & ~walk_start & (in_use < 3'(QUEUE_DEPTH));
  assign issue = search_found & issue_allowed;

  // summary, marks and pass bits
  assign read3_clear = read3_valid_q & ~read3_dirty_q & ~read3_sticky_q;
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      read3_hot[r] = read3_high_q[r / 16] & read3_low_q[r % 16];
    end
  end

  assign summary_d = (summary_q & ~(read3_hot & {ROWS{read3_clear}})) | (port_hot & {ROWS{port_sets_dirty}});
  assign pending_load = summary_d & ~row_hot(read_row_q, read_valid_q) & ~row_hot(read2_row_q, read2_valid_q);
  assign port_pends = port_sets_dirty & pass_active_q & ~port_in_flight;
  assign pending_set = (port_hot & {ROWS{port_pends}})
                     | (read3_hot & {ROWS{read3_repend}})
                     | row_hot(current_row_q, current_repend);

  assign marks_d = (marks_q & ~issue_hot) | (port_hot & {ROWS{port_sets_mark}});

  // no read issues on a load edge, so the late pick clears the bits last
  assign scrubbing = ~walk_start & ~restart_q & ~(walk_q & walk);

  always_comb begin
    if (walk_start | restart_q) begin
      pending_next = pending_load;
    end else if (walk_q & walk) begin
      pending_next = pending_q | pending_set;
    end else begin
      pending_next = marks_q;
    end
  end

  // while scrubbing, the pairs to read are the marked ones
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      summary_q <= '0;
      marks_q <= '0;
      pending_q <= '0;
    end else begin
      summary_q <= summary_d;
      marks_q <= marks_d;
      pending_q <= (pending_next & ~issue_hot) | (port_hot & {ROWS{scrubbing & port_sets_mark}});
    end
  end

  // read pipeline
  assign read_lines = pair_lines(read_data_a, read_data_b);

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      read3_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      read2_valid_q <= read_valid_q;
      read3_valid_q <= read2_valid_q;
    end
  end

  // a dirtying update at or after the read's row edge makes it sticky
  always_ff @(posedge bank_clk) begin
    read_row_q <= search_row;
    read2_row_q <= read_row_q;
    read2_sticky_q <= (write_sets_dirty & (write_row_q == read_row_q)) | (port_sets_dirty & (port_row == read_row_q));
    read3_row_q <= read2_row_q;
    read3_high_q <= 8'(1) << read2_row_q[6:4];
    read3_low_q <= 16'(1) << read2_row_q[3:0];
    read3_sticky_q <= read2_sticky_q | (port_sets_dirty & (port_row == read2_row_q));
    read3_lines_q <= read_lines;
    read3_dirty_q <= |read_lines;
  end

  assign read_enable = read_valid_q;
  assign read_row = read_row_q;
  assign read3_sticky = read3_sticky_q | (port_sets_dirty & (port_row == read3_row_q));

  // updates to pairs held for the way search
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_hit[i] = (2'(i) < count_q) & port_sets_dirty & (port_row == slot_row_q[i]);
    end
  end

  assign current_hit = current_held_q & port_sets_dirty & (port_row == current_row_q);
  assign port_in_flight = (read_valid_q & (port_row == read_row_q))
                        | (read2_valid_q & (port_row == read2_row_q))
                        | (read3_valid_q & (port_row == read3_row_q))
                        | (|slot_hit)
                        | current_hit;

  // the next pair comes from the queue, or straight from the read data register
  assign queue_any = queue_any_q;
  assign read3_walk = walk_q & read3_valid_q & read3_dirty_q;
  assign head_valid = queue_any | read3_walk;
  assign head_lines = queue_any ? slot_lines_q[0] : read3_lines_q;
  assign head_row = queue_any ? slot_row_q[0] : read3_row_q;
  assign head_sticky = queue_any ? (slot_sticky_q[0] | slot_hit[0]) : read3_sticky;

  // the current pair goes first, and its empty state is seen a cycle later
  assign current_any = ~current_empty_q;
  assign source_valid = walk_q & (current_any | head_valid);
  assign pick_ready = ~pick_valid_q | skid_ready;
  assign take = source_valid & pick_ready;
  assign head_taken = take & ~current_any;
  assign pop = head_taken & queue_any;
  assign push = read3_walk & ~(head_taken & ~queue_any);
  assign push_slot = count_q - 2'(pop);

  pst_way_search u_current_search (
    .lines     (current_q),
    .set       (current_set),
    .way       (current_way),
    .remainder (current_rest),
    .single    (current_single)
  );

  pst_way_search u_head_search (
    .lines     (head_lines),
    .set       (head_set),
    .way       (head_way),
    .remainder (head_rest),
    .single    (head_single)
  );

  // a sticky pair is read again when it leaves
  assign read3_repend = walk_q & read3_valid_q & ~read3_dirty_q & read3_sticky;
  assign current_repend = walk_q & current_held_q & ~current_any & (current_sticky_q | current_hit);

  always_ff @(posedge bank_clk) begin
    if (!rst_n | !walk_q) begin
      count_q <= '0;
      queue_any_q <= 1'b0;
      current_q <= '0;
      current_empty_q <= 1'b1;
      current_held_q <= 1'b0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
      queue_any_q <= (count_q + 2'(push) - 2'(pop)) != '0;
      current_held_q <= head_taken | (current_held_q & current_any);
      if (take) begin
        current_q <= current_any ? current_rest : head_rest;
        current_empty_q <= current_any ? current_single : head_single;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (head_taken) begin
      current_row_q <= head_row;
      current_sticky_q <= head_sticky;
    end else begin
      current_sticky_q <= current_sticky_q | current_hit;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    always_ff @(posedge bank_clk) begin
      if (push & (push_slot == 2'(i))) begin
        slot_lines_q[i] <= read3_lines_q;
        slot_row_q[i] <= read3_row_q;
        slot_sticky_q[i] <= read3_sticky;
      end else if (pop & (i < QUEUE_DEPTH - 1)) begin
        slot_lines_q[i] <= slot_lines_q[(i + 1) % QUEUE_DEPTH];
        slot_row_q[i] <= slot_row_q[(i + 1) % QUEUE_DEPTH];
        slot_sticky_q[i] <= slot_sticky_q[(i + 1) % QUEUE_DEPTH] | slot_hit[(i + 1) % QUEUE_DEPTH];
      end else begin
        slot_sticky_q[i] <= slot_sticky_q[i] | slot_hit[i];
      end
    end
  end

  // way search register
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else if (pick_ready) begin
      pick_valid_q <= take;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (take) begin
      pick_row_q <= current_any ? current_row_q : head_row;
      pick_set_q <= current_any ? current_set : head_set;
      pick_way_q <= current_any ? current_way : head_way;
    end
  end

  // flush port, ungated
  assign skid_in = flush_word({pick_row_q, pick_set_q[1:0], pick_set_q[2], PARITY}, pick_way_q);

  pst_flush_skid #(
    .WIDTH (FLUSH_BITS)
  ) u_flush_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick_valid_q),
    .in_ready  (skid_ready),
    .in_data   (skid_in),
    .out_valid (flush_valid),
    .out_ready (flush_ready),
    .out_data  (flush_data),
    .fire      (skid_fire),
    .busy      (skid_busy)
  );

  assign flush_fire = skid_fire;

endmodule
