// Waiter register file wrapper
module gse_rf_waiter (
  input  logic        core_clk,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write;
  logic macro_read;

  // Block every access while scan shifts
  assign macro_write = write & ~scan_mode;
  assign macro_read = read & ~scan_mode;

  // Both ports run on the core clock, and every write is a whole word
  fakeregfile_128x64 u_macro (
    .wclk      (core_clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (core_clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
