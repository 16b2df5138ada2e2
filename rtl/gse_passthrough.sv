// Pass-through bus
module gse_passthrough (
  input  logic         core_clk,
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out
);

  logic [511:0] stage_one;
  logic [511:0] stage_two;

  // Keep both stages free of reset, so a core reset never disturbs the bus
  always_ff @(posedge core_clk) begin
    stage_one <= pt_in;
    stage_two <= stage_one;
  end

  assign pt_out = stage_two;

endmodule
