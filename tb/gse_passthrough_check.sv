// Pass-through bus checker

`timescale 1ns/1ps

module gse_passthrough_check (
  input  logic         core_clk,
  output logic [511:0] pt_in,
  input  logic [511:0] pt_out
);

  import gse_tb_pkg::*;

  logic [511:0] sent [2];
  int filled = 0;
  longint checked = 0;

  initial pt_in = '0;

  // Compare words two cycles apart
  always @(negedge core_clk) begin
    if (gse_score_pkg::scan_active)
      filled = 0;
    if (filled >= 2) begin
      if (pt_out !== sent[1]) begin
        gse_score_pkg::fault($sformatf("pt_out word 0 %08h expected %08h", pt_out[31:0], sent[1][31:0]));
      end
      checked++;
    end
    sent[1] = sent[0];
    pt_in = random512();
    sent[0] = pt_in;
    if (filled < 2)
      filled++;
  end

endmodule
