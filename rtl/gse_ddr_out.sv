// DDR output cell
module gse_ddr_out #(
  parameter bit FORWARD_CLOCK = 1'b0
) (
  input  logic clk,
  input  logic high_phase_data,
  input  logic low_phase_data,
  output logic pad
);

  logic clk_n;
  logic low_select;

  // Invert the clock locally, so every data cell has the same path
  INVx2_ASAP7_75t_R clock_inverter (
    .A (clk),
    .Y (clk_n)
  );

  // Hold the low-phase select of the forwarded clock's cell at 0
  // Its low-phase input is 0 as well. The cell's delay from the clock then no longer depends on a select
  // input that the timer cannot know, which took 12 ps of the window at SS.
  assign low_select = FORWARD_CLOCK ? 1'b0 : clk_n;

  // Drive high_phase_data while clk is high and low_phase_data while it is low.
  // Each input must change only in the phase that does not select it.
  AO22x2_ASAP7_75t_R output_cell (
    .A1 (clk),
    .A2 (high_phase_data),
    .B1 (low_select),
    .B2 (low_phase_data),
    .Y  (pad)
  );

endmodule
