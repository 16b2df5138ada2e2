// Multi-stage synchronizer
module gse_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The stages have no reset. Every source that crosses here is held at its
  // reset value for the minimum reset length, which flushes the stages before
  // the receiving logic leaves reset, and a flop without reset resolves faster.
  logic [WIDTH-1:0] stage [STAGES];

  // Shift towards the output
  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
