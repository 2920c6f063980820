module pst_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        warn,
  input  logic        sw_walk,
  input  logic [31:0] core_mask,
  input  logic [31:0] core_limit,
  input  logic [31:0] walk_limit,
  input  logic [31:0] drain_limit,
  input  logic [31:0] core_ack_in,
  input  logic [7:0]  dram_ack_in,
  input  logic [1:0]  token,
  output logic [31:0] core_req,
  output logic        drain_req,
  output logic        walk,
  output logic        start,
  output logic        running,
  output logic [2:0]  state,
  output logic        core_timeout,
  output logic        walk_timeout,
  output logic        drain_timeout,
  output logic        final_drain,
  output logic [1:0]  column_done,
  output logic [31:0] core_miss,
  output logic [9:0]  drain_miss,
  output logic        pf_done
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    CORE_FLUSH = 3'd1,
    LLC_WALK   = 3'd2,
    DRAM_DRAIN = 3'd3,
    DONE       = 3'd4
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [31:0] core_ack_q;
  logic [7:0]  dram_ack_q;
  logic [31:0] core_req_q;
  logic [31:0] core_req_d;
  logic        drain_req_q;
  logic        retreat_q;
  logic        retreat_d;
  logic        final_q;
  logic        walk_q;
  logic        walk_d;
  logic        walk_want;
  logic [7:0]  rest_q;
  logic        running_q;
  logic        done_q;
  logic [4:0]  hold_left_q;
  logic [4:0]  hold_right_q;
  logic        core_timeout_q;
  logic        walk_timeout_q;
  logic        drain_timeout_q;
  logic [31:0] core_miss_q;
  logic [9:0]  drain_miss_q;

  logic        in_core;
  logic        in_walk;
  logic        in_drain;
  logic        hold_enable;
  logic [31:0] core_left;
  logic        cores_done;
  logic        columns_done;
  logic        dram_acked;
  logic        acks_low;
  logic        token_fell;
  logic        drain_complete;
  logic        core_expired;
  logic        walk_expired;
  logic        drain_expired;
  logic        core_give_up;
  logic        walk_give_up;
  logic        drain_give_up;

  // handshake inputs
  always_ff @(posedge clk) begin
    core_ack_q <= core_ack_in;
    dram_ack_q <= dram_ack_in;
  end

  assign in_core = state_q == CORE_FLUSH;
  assign in_walk = state_q == LLC_WALK;
  assign in_drain = state_q == DRAM_DRAIN;
  assign start = (state_q == IDLE) & warn;

  // phase limits, taken when the sequence starts and never restarted within it
  pst_phase_timer u_core_timer (
    .clk(clk),
    .load(start),
    .limit(core_limit),
    .count(in_core),
    .expired(core_expired)
  );

  pst_phase_timer u_walk_timer (
    .clk(clk),
    .load(start),
    .limit(walk_limit),
    .count(in_walk),
    .expired(walk_expired)
  );

  pst_phase_timer u_drain_timer (
    .clk(clk),
    .load(start),
    .limit(drain_limit),
    .count(in_drain),
    .expired(drain_expired)
  );

  // core handshake, each request drops when its ack is seen
  assign core_left = core_req_q & ~core_ack_q;
  assign cores_done = core_left == 32'd0;
  assign core_give_up = in_core & ~cores_done & core_expired;

  // Column done after the token has been high for 16 cycles of a walk. CORE_FLUSH clears the count, so that
  // a software walk's token cannot stand for updates that the cores deliver later.
  assign hold_enable = walk_q & ~in_core;

  always_ff @(posedge clk) begin
    if (!rst_n || !hold_enable || !token[0]) begin
      hold_left_q <= 5'd0;
    end else if (!hold_left_q[4]) begin
      hold_left_q <= hold_left_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !hold_enable || !token[1]) begin
      hold_right_q <= 5'd0;
    end else if (!hold_right_q[4]) begin
      hold_right_q <= hold_right_q + 5'd1;
    end
  end

  assign column_done = {hold_right_q[4], hold_left_q[4]};
  assign columns_done = &column_done;
  assign walk_give_up = in_walk & ~columns_done & walk_expired;

  // drain handshake
  assign dram_acked = &dram_ack_q;
  assign acks_low = (core_ack_q == 32'd0) & (dram_ack_q == 8'd0);
  assign token_fell = ~final_q & ~retreat_q & ~(&token);
  assign drain_complete = ~retreat_q & dram_acked & (final_q | (&token));
  assign drain_give_up = in_drain & ~drain_complete & drain_expired;

  // next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (warn) begin
          state_d = CORE_FLUSH;
        end
      end
      CORE_FLUSH: begin
        if (cores_done || core_expired) begin
          state_d = LLC_WALK;
        end
      end
      LLC_WALK: begin
        if (columns_done || walk_expired) begin
          state_d = DRAM_DRAIN;
        end
      end
      DRAM_DRAIN: begin
        if (drain_complete || drain_expired) begin
          state_d = DONE;
        end else if (retreat_q && acks_low) begin
          state_d = LLC_WALK;
        end
      end
      DONE: begin
        if (!warn && acks_low) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // a fallen token drops the drain requests until the acks are low again
  assign retreat_d = in_drain & (state_d == DRAM_DRAIN) & (retreat_q | token_fell);

  always_comb begin
    core_req_d = 32'd0;
    if (start) begin
      core_req_d = core_mask;
    end else if (in_core && state_d == CORE_FLUSH) begin
      core_req_d = core_left;
    end
  end

  // the walk command stays high from LLC_WALK to DONE, and for a software walk outside DONE
  assign walk_want = (state_d == LLC_WALK) | (state_d == DRAM_DRAIN) | (sw_walk & (state_d != DONE))
                   | (walk_q & (state_d == CORE_FLUSH));

  // After a fall the walk command rests, so that the scrub clears every mark
  // before the next walk freezes them.
  assign walk_d = walk_want & (walk_q | (rest_q == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_q <= '0;
    end else if (walk_q & ~walk_d) begin
      rest_q <= 8'(pst_pkg::WALK_REST);
    end else if (rest_q != '0) begin
      rest_q <= rest_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      core_req_q <= 32'd0;
      drain_req_q <= 1'b0;
      retreat_q <= 1'b0;
      walk_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      state_q <= state_d;
      core_req_q <= core_req_d;
      drain_req_q <= (state_d == DRAM_DRAIN) & ~retreat_d;
      retreat_q <= retreat_d;
      walk_q <= walk_d;
      running_q <= (state_d == CORE_FLUSH) | (state_d == LLC_WALK) | (state_d == DRAM_DRAIN);
      done_q <= state_d == DONE;
    end
  end

  // outcome, cleared when a sequence starts
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      core_timeout_q <= 1'b0;
      core_miss_q <= 32'd0;
    end else if (core_give_up) begin
      core_timeout_q <= 1'b1;
      core_miss_q <= core_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      walk_timeout_q <= 1'b0;
      final_q <= 1'b0;
      drain_miss_q[9:8] <= 2'd0;
    end else if (walk_give_up) begin
      walk_timeout_q <= 1'b1;
      final_q <= 1'b1;
      drain_miss_q[9:8] <= ~column_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drain_timeout_q <= 1'b0;
      drain_miss_q[7:0] <= 8'd0;
    end else if (drain_give_up) begin
      drain_timeout_q <= 1'b1;
      drain_miss_q[7:0] <= ~(dram_ack_q & {8{drain_req_q}});
    end
  end

  assign core_req = core_req_q;
  assign drain_req = drain_req_q;
  assign walk = walk_q;
  assign running = running_q;
  assign state = state_q;
  assign core_timeout = core_timeout_q;
  assign walk_timeout = walk_timeout_q;
  assign drain_timeout = drain_timeout_q;
  assign final_drain = final_q;
  assign core_miss = core_miss_q;
  assign drain_miss = drain_miss_q;
  assign pf_done = done_q;

endmodule
