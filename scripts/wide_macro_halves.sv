// Wide data macro as two narrow halves
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Hold bits 127:0 in the low half and bits 255:128 in the high half
  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[127:0]),
    .rd_out  (rd_out[127:0])
  );

  fakeram_256x128 u_high (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[255:128]),
    .rd_out  (rd_out[255:128])
  );

endmodule
