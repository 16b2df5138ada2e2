// Elastic buffer register file wrapper
module gse_rf_elastic (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        scan_mode
);

  logic macro_write;
  logic macro_read;

  // Block every access while scan shifts
  assign macro_write = write_enable & ~scan_mode;
  assign macro_read = read_enable & ~scan_mode;

  // Write whole words only
  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
