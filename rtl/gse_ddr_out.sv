// DDR output cell
module gse_ddr_out (
  input  logic clk,
  input  logic high_phase_data,
  input  logic low_phase_data,
  output logic pad
);

  logic clk_n;

  // Invert the clock locally, so every output cell has the same path
  INVx2_ASAP7_75t_R clock_inverter (
    .A (clk),
    .Y (clk_n)
  );

  // Drive high_phase_data while clk is high and low_phase_data while it is low.
  // Each input must change only in the phase that does not select it.
  AO22x2_ASAP7_75t_R output_cell (
    .A1 (clk),
    .A2 (high_phase_data),
    .B1 (clk_n),
    .B2 (low_phase_data),
    .Y  (pad)
  );

endmodule
