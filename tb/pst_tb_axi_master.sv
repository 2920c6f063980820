`timescale 1ns/1ps

module pst_tb_axi_master (
  input  logic        axi_clk,
  input  logic        reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import pst_tb_pkg::*;

  // random handshake delays, in axi_clk cycles
  int max_delay;

  // axi_clk cycles that one transfer may take
  int timeout;

  bit write_busy;
  bit read_busy;
  longint write_response_edge;

  // the last write whose address and data have both been accepted, and the edge of that
  int writes_accepted;
  bit [11:0] accepted_addr;
  bit [31:0] accepted_data;
  bit [3:0] accepted_strobe;
  longint write_accept_edge;

  // one process runs each kind of transfer, so that callers stay small
  bit write_requested;
  bit [11:0] write_addr;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  bit write_done;
  bit read_requested;
  bit [11:0] read_addr;
  bit [31:0] read_data;
  bit read_done;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    max_delay = 0;
    timeout = 200;
    write_busy = 0;
    read_busy = 0;
    write_response_edge = 0;
    write_accept_edge = 0;
    writes_accepted = 0;
    accepted_addr = '0;
    accepted_data = '0;
    accepted_strobe = '0;
    write_requested = 0;
    write_addr = '0;
    write_data = '0;
    write_strobe = '1;
    write_done = 0;
    read_requested = 0;
    read_addr = '0;
    read_data = '0;
    read_done = 0;
  end

  initial forever begin
    wait (write_requested);
    run_write(write_addr, write_data, write_strobe, write_done);
    write_requested = 0;
  end

  initial forever begin
    wait (read_requested);
    run_read(read_addr, read_data, read_done);
    read_requested = 0;
  end

  // done stays 0 when a reset aborts the transfer
  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit done, input bit [3:0] strobe = 4'hF);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    write_busy = 1;
    write_requested = 1;
    wait (!write_requested);
    done = write_done;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit done);
    read_addr = addr;
    read_busy = 1;
    read_requested = 1;
    wait (!read_requested);
    data = read_data;
    done = read_done;
  endtask

  // a master in reset drives no valid
  always @(negedge reset_n) begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  end

  task automatic run_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe, output bit done);
    int aw_wait = random_range(0, max_delay, STREAM_AXI_WRITE);
    int w_wait = random_range(0, max_delay, STREAM_AXI_WRITE);
    int b_wait = random_range(0, max_delay, STREAM_AXI_WRITE);
    bit aw_done = 0;
    bit w_done = 0;
    int waited = 0;
    done = 0;
    write_busy = 1;
    forever begin
      if (!reset_n) break;
      awvalid = !aw_done && aw_wait == 0;
      awaddr = awvalid ? addr : 12'(random_below(4096, STREAM_AXI_WRITE));
      wvalid = !w_done && w_wait == 0;
      wdata = wvalid ? data : random_below(32'hFFFF_FFFF, STREAM_AXI_WRITE);
      wstrb = wvalid ? strobe : 4'(random_below(16, STREAM_AXI_WRITE));
      bready = aw_done && w_done && b_wait == 0;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if (aw_done && w_done && b_wait > 0) b_wait--;
      @(posedge axi_clk);
      if (!reset_n) break;
      if (!(aw_done && w_done)) begin
        if (awvalid && awready) aw_done = 1;
        if (wvalid && wready) w_done = 1;
        if (aw_done && w_done) begin
          write_accept_edge = cycle;
          accepted_addr = addr;
          accepted_data = data;
          accepted_strobe = strobe;
          writes_accepted++;
        end
      end
      if (bready && bvalid) begin
        if (bresp != 2'b00) fail($sformatf("AXI write to 0x%03h answered with BRESP %0d", addr, bresp));
        write_response_edge = cycle;
        done = 1;
        break;
      end
      waited++;
      if (waited > timeout) begin
        fail($sformatf("AXI write to 0x%03h not answered in %0d cycles", addr, timeout));
        break;
      end
      #(drive_delay_ns);
    end
    #(drive_delay_ns);
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    write_busy = 0;
  endtask

  task automatic run_read(input bit [11:0] addr, output bit [31:0] data, output bit done);
    int ar_wait = random_range(0, max_delay, STREAM_AXI_READ);
    int r_wait = random_range(0, max_delay, STREAM_AXI_READ);
    bit ar_done = 0;
    int waited = 0;
    done = 0;
    data = '0;
    read_busy = 1;
    forever begin
      if (!reset_n) break;
      arvalid = !ar_done && ar_wait == 0;
      araddr = arvalid ? addr : 12'(random_below(4096, STREAM_AXI_READ));
      rready = ar_done && r_wait == 0;
      if (ar_wait > 0) ar_wait--;
      if (ar_done && r_wait > 0) r_wait--;
      @(posedge axi_clk);
      if (!reset_n) break;
      if (arvalid && arready) ar_done = 1;
      if (rready && rvalid) begin
        if (rresp != 2'b00) fail($sformatf("AXI read of 0x%03h answered with RRESP %0d", addr, rresp));
        data = rdata;
        done = 1;
        break;
      end
      waited++;
      if (waited > timeout) begin
        fail($sformatf("AXI read of 0x%03h not answered in %0d cycles", addr, timeout));
        break;
      end
      #(drive_delay_ns);
    end
    #(drive_delay_ns);
    arvalid = 0;
    rready = 0;
    read_busy = 0;
  endtask

endmodule
