module kaikoura_pst (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          pwr_fail_warn,

  input  logic [63:0]   tp_upd_valid,
  output logic [63:0]   tp_upd_ready,
  input  logic [1023:0] tp_upd_data,
  output logic [63:0]   tp_flush_valid,
  input  logic [63:0]   tp_flush_ready,
  output logic [959:0]  tp_flush_data,

  output logic [31:0]   core_flush_req,
  input  logic [31:0]   core_flush_ack,
  output logic [7:0]    dram_drain_req,
  input  logic [7:0]    dram_drain_ack,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          axi_clk_out,

  output logic          pf_active,
  output logic          pf_done,
  output logic          pf_miss,

  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out
);

  logic [7:0]   part_rst_n;
  logic [1:0]   stage_rst_n;
  logic [63:0]  part_upd_valid;
  logic [63:0]  part_upd_ready;
  logic [1023:0] part_upd_data;
  logic [63:0]  part_flush_valid;
  logic [63:0]  part_flush_ready;
  logic [959:0] part_flush_data;
  logic [63:0]  part_flush_empty;
  logic [7:0]   part_walk;
  logic [127:0] part_drops;
  logic [31:0]  hop_left_out;
  logic [31:0]  hop_right_out;
  logic [31:0]  hop_out [8];
  logic         scan_link [8];

  pst_spine u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .pwr_fail_warn(pwr_fail_warn),
    .scan_en(scan_en),
    .axi_clk_out(axi_clk_out),
    .core_flush_req(core_flush_req),
    .core_flush_ack(core_flush_ack),
    .dram_drain_req(dram_drain_req),
    .dram_drain_ack(dram_drain_ack),
    .pf_active(pf_active),
    .pf_done(pf_done),
    .pf_miss(pf_miss),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .part_rst_n(part_rst_n),
    .stage_rst_n(stage_rst_n),
    .part_walk(part_walk),
    .part_drops(part_drops),
    .hop_left_out(hop_left_out),
    .hop_left_in(hop_out[3]),
    .hop_right_out(hop_right_out),
    .hop_right_in(hop_out[7])
  );

  // tag-pipe slices at the die edge, pipes 0 to 31 west and 32 to 63 east
  for (genvar n = 0; n < 64; n++) begin : g_stage
    pst_tag_stage u_stage (
      .clk(clk),
      .rst_n(stage_rst_n[n / 32]),
      .pin_upd_valid(tp_upd_valid[n]),
      .pin_upd_ready(tp_upd_ready[n]),
      .pin_upd_data(tp_upd_data[16*n +: 16]),
      .pin_flush_valid(tp_flush_valid[n]),
      .pin_flush_ready(tp_flush_ready[n]),
      .pin_flush_data(tp_flush_data[15*n +: 15]),
      .part_upd_valid(part_upd_valid[n]),
      .part_upd_ready(part_upd_ready[n]),
      .part_upd_data(part_upd_data[16*n +: 16]),
      .part_flush_valid(part_flush_valid[n]),
      .part_flush_ready(part_flush_ready[n]),
      .part_flush_data(part_flush_data[15*n +: 15]),
      .part_flush_empty(part_flush_empty[n])
    );
  end

  // left column, north to south, on scan chain 0
  pst_partition u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .upd_valid(part_upd_valid[7:0]),
    .upd_ready(part_upd_ready[7:0]),
    .upd_data(part_upd_data[127:0]),
    .flush_valid(part_flush_valid[7:0]),
    .flush_ready(part_flush_ready[7:0]),
    .flush_data(part_flush_data[119:0]),
    .flush_empty(part_flush_empty[7:0]),
    .spine_walk(part_walk[0]),
    .spine_drops(part_drops[15:0]),
    .hop_in(hop_left_out),
    .hop_out(hop_out[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_link[0])
  );

  pst_partition u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .upd_valid(part_upd_valid[15:8]),
    .upd_ready(part_upd_ready[15:8]),
    .upd_data(part_upd_data[255:128]),
    .flush_valid(part_flush_valid[15:8]),
    .flush_ready(part_flush_ready[15:8]),
    .flush_data(part_flush_data[239:120]),
    .flush_empty(part_flush_empty[15:8]),
    .spine_walk(part_walk[1]),
    .spine_drops(part_drops[31:16]),
    .hop_in(hop_out[0]),
    .hop_out(hop_out[1]),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1])
  );

  pst_partition u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .upd_valid(part_upd_valid[23:16]),
    .upd_ready(part_upd_ready[23:16]),
    .upd_data(part_upd_data[383:256]),
    .flush_valid(part_flush_valid[23:16]),
    .flush_ready(part_flush_ready[23:16]),
    .flush_data(part_flush_data[359:240]),
    .flush_empty(part_flush_empty[23:16]),
    .spine_walk(part_walk[2]),
    .spine_drops(part_drops[47:32]),
    .hop_in(hop_out[1]),
    .hop_out(hop_out[2]),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2])
  );

  pst_partition u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .upd_valid(part_upd_valid[31:24]),
    .upd_ready(part_upd_ready[31:24]),
    .upd_data(part_upd_data[511:384]),
    .flush_valid(part_flush_valid[31:24]),
    .flush_ready(part_flush_ready[31:24]),
    .flush_data(part_flush_data[479:360]),
    .flush_empty(part_flush_empty[31:24]),
    .spine_walk(part_walk[3]),
    .spine_drops(part_drops[63:48]),
    .hop_in(hop_out[2]),
    .hop_out(hop_out[3]),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3])
  );

  // right column, north to south, on scan chain 1
  pst_partition u_part4 (
    .clk(clk),
    .rst_n(part_rst_n[4]),
    .upd_valid(part_upd_valid[39:32]),
    .upd_ready(part_upd_ready[39:32]),
    .upd_data(part_upd_data[639:512]),
    .flush_valid(part_flush_valid[39:32]),
    .flush_ready(part_flush_ready[39:32]),
    .flush_data(part_flush_data[599:480]),
    .flush_empty(part_flush_empty[39:32]),
    .spine_walk(part_walk[4]),
    .spine_drops(part_drops[79:64]),
    .hop_in(hop_right_out),
    .hop_out(hop_out[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_link[4])
  );

  pst_partition u_part5 (
    .clk(clk),
    .rst_n(part_rst_n[5]),
    .upd_valid(part_upd_valid[47:40]),
    .upd_ready(part_upd_ready[47:40]),
    .upd_data(part_upd_data[767:640]),
    .flush_valid(part_flush_valid[47:40]),
    .flush_ready(part_flush_ready[47:40]),
    .flush_data(part_flush_data[719:600]),
    .flush_empty(part_flush_empty[47:40]),
    .spine_walk(part_walk[5]),
    .spine_drops(part_drops[95:80]),
    .hop_in(hop_out[4]),
    .hop_out(hop_out[5]),
    .scan_en(scan_en),
    .scan_in(scan_link[4]),
    .scan_out(scan_link[5])
  );

  pst_partition u_part6 (
    .clk(clk),
    .rst_n(part_rst_n[6]),
    .upd_valid(part_upd_valid[55:48]),
    .upd_ready(part_upd_ready[55:48]),
    .upd_data(part_upd_data[895:768]),
    .flush_valid(part_flush_valid[55:48]),
    .flush_ready(part_flush_ready[55:48]),
    .flush_data(part_flush_data[839:720]),
    .flush_empty(part_flush_empty[55:48]),
    .spine_walk(part_walk[6]),
    .spine_drops(part_drops[111:96]),
    .hop_in(hop_out[5]),
    .hop_out(hop_out[6]),
    .scan_en(scan_en),
    .scan_in(scan_link[5]),
    .scan_out(scan_link[6])
  );

  pst_partition u_part7 (
    .clk(clk),
    .rst_n(part_rst_n[7]),
    .upd_valid(part_upd_valid[63:56]),
    .upd_ready(part_upd_ready[63:56]),
    .upd_data(part_upd_data[1023:896]),
    .flush_valid(part_flush_valid[63:56]),
    .flush_ready(part_flush_ready[63:56]),
    .flush_data(part_flush_data[959:840]),
    .flush_empty(part_flush_empty[63:56]),
    .spine_walk(part_walk[7]),
    .spine_drops(part_drops[127:112]),
    .hop_in(hop_out[6]),
    .hop_out(hop_out[7]),
    .scan_en(scan_en),
    .scan_in(scan_link[6]),
    .scan_out(scan_link[7])
  );

  assign scan_out = {scan_link[7], scan_link[3]};

endmodule
