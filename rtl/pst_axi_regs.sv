module pst_axi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         axi_rst_async_n,
  input  logic         axi_edge_next,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         sw_walk,
  output logic [31:0]  core_mask,
  output logic [31:0]  core_limit,
  output logic [31:0]  walk_limit,
  output logic [31:0]  drain_limit,
  output logic [31:0]  deadline,

  input  logic [9:0]   status,
  input  logic [31:0]  elapsed,
  input  logic [31:0]  core_miss,
  input  logic [9:0]   drain_miss,
  input  logic [30:0]  flush_left,
  input  logic [30:0]  flush_right,
  input  logic [127:0] drops
);

  localparam logic [31:0] ID_VALUE = 32'h5053_5401;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CORE_MASK_WORD = 10'h003;
  localparam logic [9:0] CORE_LIMIT_WORD = 10'h004;
  localparam logic [9:0] WALK_LIMIT_WORD = 10'h005;
  localparam logic [9:0] DRAIN_LIMIT_WORD = 10'h006;
  localparam logic [9:0] DEADLINE_WORD = 10'h007;
  localparam logic [9:0] ELAPSED_WORD = 10'h008;
  localparam logic [9:0] CORE_MISS_WORD = 10'h009;
  localparam logic [9:0] DRAIN_MISS_WORD = 10'h00A;
  localparam logic [9:0] FLUSH_LEFT_WORD = 10'h00B;
  localparam logic [9:0] FLUSH_RIGHT_WORD = 10'h00C;
  localparam logic [6:0] DROPS_BLOCK = 7'h002;

  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic        ar_held_q;
  logic [20:0] read_select_d;
  logic [20:0] read_select_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        commit;

  logic        write_strobe;
  logic [31:0] write_mask;
  logic        ctrl_q;
  logic [31:0] core_mask_q;
  logic [31:0] core_limit_q;
  logic [31:0] walk_limit_q;
  logic [31:0] drain_limit_q;
  logic [31:0] deadline_q;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        read_strobe;

  // No transfer is accepted while the slave is in reset. The readies follow the synchronous reset alone, so
  // that every flop here and the master see one handshake on each edge; the asynchronously asserted reset
  // reaches only the valid outputs, which fall as soon as it is asserted.

  // write address and data, in either order
  assign awready = axi_rst_n & ~aw_held_q & ~bvalid_q;
  assign wready = axi_rst_n & ~w_held_q & ~bvalid_q;
  assign commit = aw_held_q & w_held_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || commit) begin
      aw_held_q <= 1'b0;
    end else if (s_axi_awvalid && awready) begin
      aw_held_q <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || commit) begin
      w_held_q <= 1'b0;
    end else if (s_axi_wvalid && wready) begin
      w_held_q <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && awready) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && wready) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
    end else if (commit) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // A committed write is held for one axi_clk cycle, which spans two clk edges. Only the edge between
  // two axi_clk edges writes, so the register takes it exactly once.
  assign write_strobe = commit & ~axi_edge_next;
  assign write_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= 1'b0;
    end else if (write_strobe && aw_word_q == CTRL_WORD && w_strb_q[0]) begin
      ctrl_q <= w_data_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_mask_q <= 32'hFFFF_FFFF;
    end else if (write_strobe && aw_word_q == CORE_MASK_WORD) begin
      core_mask_q <= (core_mask_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_limit_q <= 32'h0000_4000;
    end else if (write_strobe && aw_word_q == CORE_LIMIT_WORD) begin
      core_limit_q <= (core_limit_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_limit_q <= 32'h0010_0000;
    end else if (write_strobe && aw_word_q == WALK_LIMIT_WORD) begin
      walk_limit_q <= (walk_limit_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_limit_q <= 32'h0000_4000;
    end else if (write_strobe && aw_word_q == DRAIN_LIMIT_WORD) begin
      drain_limit_q <= (drain_limit_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deadline_q <= 32'h0020_0000;
    end else if (write_strobe && aw_word_q == DEADLINE_WORD) begin
      deadline_q <= (deadline_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  // read address
  assign arready = axi_rst_n & ~ar_held_q & ~rvalid_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || ar_held_q) begin
      ar_held_q <= 1'b0;
    end else if (s_axi_arvalid && arready) begin
      ar_held_q <= 1'b1;
    end
  end

  // The address is decoded as it is accepted, so that the clk side of the read is a single AND-OR level.
  always_comb begin
    read_select_d = '0;
    case (s_axi_araddr[11:2])
      ID_WORD: read_select_d[0] = 1'b1;
      CTRL_WORD: read_select_d[1] = 1'b1;
      STATUS_WORD: read_select_d[2] = 1'b1;
      CORE_MASK_WORD: read_select_d[3] = 1'b1;
      CORE_LIMIT_WORD: read_select_d[4] = 1'b1;
      WALK_LIMIT_WORD: read_select_d[5] = 1'b1;
      DRAIN_LIMIT_WORD: read_select_d[6] = 1'b1;
      DEADLINE_WORD: read_select_d[7] = 1'b1;
      ELAPSED_WORD: read_select_d[8] = 1'b1;
      CORE_MISS_WORD: read_select_d[9] = 1'b1;
      DRAIN_MISS_WORD: read_select_d[10] = 1'b1;
      FLUSH_LEFT_WORD: read_select_d[11] = 1'b1;
      FLUSH_RIGHT_WORD: read_select_d[12] = 1'b1;
      default: begin
        if (s_axi_araddr[11:5] == DROPS_BLOCK) begin
          read_select_d[13 + s_axi_araddr[4:2]] = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && arready) begin
      read_select_q <= read_select_d;
    end
  end

  // read mux
  always_comb begin
    read_value = {32{read_select_q[0]}} & ID_VALUE;
    read_value = read_value | {31'd0, read_select_q[1] & ctrl_q};
    read_value = read_value | ({32{read_select_q[2]}} & {22'd0, status});
    read_value = read_value | ({32{read_select_q[3]}} & core_mask_q);
    read_value = read_value | ({32{read_select_q[4]}} & core_limit_q);
    read_value = read_value | ({32{read_select_q[5]}} & walk_limit_q);
    read_value = read_value | ({32{read_select_q[6]}} & drain_limit_q);
    read_value = read_value | ({32{read_select_q[7]}} & deadline_q);
    read_value = read_value | ({32{read_select_q[8]}} & elapsed);
    read_value = read_value | ({32{read_select_q[9]}} & core_miss);
    read_value = read_value | ({32{read_select_q[10]}} & {22'd0, drain_miss});
    read_value = read_value | ({32{read_select_q[11]}} & {1'b0, flush_left});
    read_value = read_value | ({32{read_select_q[12]}} & {1'b0, flush_right});
    for (int k = 0; k < 8; k++) begin
      read_value = read_value | ({32{read_select_q[13 + k]}} & {16'd0, drops[16 * k +: 16]});
    end
  end

  // The read is sampled on clk between two axi_clk edges and handed to axi_clk at the next one. This keeps
  // every path from clk into axi_clk off the edges that both clocks share.
  assign read_strobe = ar_held_q & ~axi_edge_next;

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_data_q <= read_value;
    end
  end

  // read response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (ar_held_q) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rdata_q <= 32'd0;
    end else if (ar_held_q) begin
      rdata_q <= read_data_q;
    end
  end

  assign s_axi_awready = awready;
  assign s_axi_wready = wready;
  assign s_axi_bvalid = bvalid_q & axi_rst_async_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = arready;
  assign s_axi_rvalid = rvalid_q & axi_rst_async_n;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;

  assign sw_walk = ctrl_q;
  assign core_mask = core_mask_q;
  assign core_limit = core_limit_q;
  assign walk_limit = walk_limit_q;
  assign drain_limit = drain_limit_q;
  assign deadline = deadline_q;

endmodule
