// Reset synchronizer
module gse_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] stage;
  logic       scan_mode_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Pass the reset pin through while scan shifts, so no shifted bit can clear a register.
  // The bypass is built from kit cells because a synthesized mux adds a consensus term
  // that lets the raw pin reach the resets even with scan_mode held low.
  INVx2_ASAP7_75t_R bypass_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R bypass_cell (
    .A1 (stage[1]),
    .A2 (scan_mode_n),
    .B1 (reset_in_n),
    .B2 (scan_mode),
    .Y  (reset_out_n)
  );

endmodule
