module pst_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  // shift patterns must not reach the array
  logic write_allowed;

  assign write_allowed = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (write_allowed),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
