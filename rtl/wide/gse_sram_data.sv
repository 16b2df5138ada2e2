// Wide line data macro wrapper

// Line bits held by one data macro
package gse_data_pkg;
  localparam int SLICE_BITS = 256;
endpackage

module gse_sram_data (
  input  logic         core_clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Block every access while scan shifts
  assign macro_enable = enable & ~scan_mode;
  assign macro_write = write & ~scan_mode;

  fakeram7_256x256 u_macro (
    .clk     (core_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
