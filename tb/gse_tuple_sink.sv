// Tuple stream sink

`timescale 1ns/1ps

module gse_tuple_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  input  logic         tup_tvalid,
  output logic         tup_tready,
  input  logic         tup_tlast,
  input  logic [511:0] tup_tdata,
  input  logic [22:0]  tup_tuser
);

  import gse_tb_pkg::*;

  // Controls
  int unsigned ready_percent = 100;
  bit hold_low = 0;

  // State seen by tests
  longint first_valid_cycle = -1;
  bit watch_valid = 0;

  logic         stalled = 1'b0;
  logic [511:0] stalled_data;
  logic [22:0]  stalled_user;
  logic         stalled_last;

  // Judge reset values from the second edge, because the reset may fall at the first
  logic reset_seen = 1'b0;

  always @(negedge core_clk)
    reset_seen <= (core_rst_n !== 1'b1);

  initial tup_tready = 1'b0;

  // Take tuples at the falling edge
  always @(negedge core_clk) begin
    if (gse_score_pkg::scan_active) begin
      tup_tready = gse_score_pkg::scan_traffic && chance(70);
      stalled = 1'b0;
    end else if (core_rst_n !== 1'b1) begin
      if (tup_tvalid !== 1'b0 && tup_tvalid !== 1'bx && reset_seen)
        gse_score_pkg::fault("tup_tvalid high while core_rst_n is low");
      stalled = 1'b0;
    end else begin
      if (tup_tvalid !== 1'b0 && tup_tvalid !== 1'b1)
        gse_score_pkg::fault("tup_tvalid unknown");

      // Check that a stalled tuple holds
      if (stalled) begin
        if (tup_tvalid !== 1'b1)
          gse_score_pkg::fault("tup_tvalid fell before the handshake");
        else if (tup_tdata !== stalled_data || tup_tuser !== stalled_user || tup_tlast !== stalled_last)
          gse_score_pkg::fault("tuple changed before the handshake");
      end

      if (watch_valid && tup_tvalid === 1'b1 && first_valid_cycle < 0)
        first_valid_cycle = cycle;

      tup_tready = !hold_low && chance(ready_percent);

      if (tup_tvalid === 1'b1 && tup_tready) begin
        gse_score_pkg::tuple(int'(tup_tuser[15:0]), tup_tdata, tup_tuser[21:16], tup_tuser[22],
                             tup_tlast, cycle);
        stalled = 1'b0;
      end else if (tup_tvalid === 1'b1) begin
        stalled = 1'b1;
        stalled_data = tup_tdata;
        stalled_user = tup_tuser;
        stalled_last = tup_tlast;
      end else begin
        stalled = 1'b0;
      end
    end
  end

endmodule
