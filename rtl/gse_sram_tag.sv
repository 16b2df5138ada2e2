// Line tag macro wrapper
module gse_sram_tag (
  input  logic        core_clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Block every access while scan shifts
  assign macro_enable = enable & ~scan_mode;
  assign macro_write = write & ~scan_mode;

  fakeram7_256x32 u_macro (
    .clk     (core_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
