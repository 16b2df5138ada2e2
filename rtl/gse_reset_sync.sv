// Reset synchronizer
module gse_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Pass the reset pin through while scan shifts, so no shifted bit can clear a register
  assign reset_out_n = scan_mode ? reset_in_n : stage[1];

endmodule
