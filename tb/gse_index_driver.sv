// Index stream driver

`timescale 1ns/1ps

module gse_index_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  output logic        idx_tvalid,
  output logic        idx_tlast,
  output logic [63:0] idx_tdata,
  input  logic        idx_tready
);

  import gse_tb_pkg::*;

  typedef struct {
    logic [31:0] line;
    bit tlast;
  } item_t;

  // Controls
  int unsigned gap_percent = 0;
  int unsigned spacing = 1;
  bit paused = 0;

  // State seen by tests
  item_t queue [$];
  bit presenting = 0;
  item_t current;
  int current_tag = 0;
  int next_tag = 0;
  longint last_accept_cycle = 0;
  longint first_ready_cycle = -1;
  bit watch_ready = 0;
  bit ready_seen_in_reset = 0;

  // Judge reset values from the second edge, because the reset may fall at the first
  logic reset_seen = 1'b0;

  always @(negedge core_clk)
    reset_seen <= (core_rst_n !== 1'b1);

  initial begin
    idx_tvalid = 1'b0;
    idx_tlast = 1'b0;
    idx_tdata = '0;
  end

  function automatic void push(logic [31:0] line, bit tlast = 0);
    item_t item;
    item.line = line;
    item.tlast = tlast;
    queue.push_back(item);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting;
  endfunction

  function automatic void clear();
    queue.delete();
    presenting = 0;
    idx_tvalid = 1'b0;
  endfunction

  function automatic int free_tag();
    int tag;
    tag = next_tag;
    while (gse_score_pkg::tag_live(tag))
      tag = (tag + 1) % 65536;
    next_tag = (tag + 1) % 65536;
    return tag;
  endfunction

  // Drive indices at the falling edge
  always @(negedge core_clk) begin
    if (gse_score_pkg::scan_active) begin
      presenting = 0;
      idx_tvalid = 1'b0;
    end else if (core_rst_n !== 1'b1 && idx_tready !== 1'b0 && reset_seen) begin
      if (!ready_seen_in_reset)
        gse_score_pkg::fault("idx_tready high while core_rst_n is low");
      ready_seen_in_reset = 1;
    end
    if (core_rst_n === 1'b1 && idx_tready === 1'bx && !gse_score_pkg::scan_active)
      gse_score_pkg::fault("idx_tready unknown");
    if (watch_ready && idx_tready === 1'b1 && first_ready_cycle < 0)
      first_ready_cycle = cycle;

    if (!presenting && queue.size() > 0 && !paused && !gse_score_pkg::scan_active && cycle - last_accept_cycle >= spacing
        && !chance(gap_percent)) begin
      current = queue.pop_front();
      current_tag = free_tag();
      presenting = 1;
      idx_tvalid = 1'b1;
      idx_tlast = current.tlast;
      idx_tdata = {16'(random32()), 16'(current_tag), current.line};
    end else if (!presenting) begin
      idx_tvalid = 1'b0;
      idx_tlast = 1'(random32());
      idx_tdata = {random32(), random32()};
    end

    // Drive random indices while scan_mode is 1
    if (gse_score_pkg::scan_active && gse_score_pkg::scan_traffic) begin
      idx_tvalid = 1'(random32());
      idx_tlast = chance(20);
      idx_tdata = {random32(), 20'h00000, 12'(random32())};
    end

    // Watch batch starts held back
    if (core_rst_n === 1'b1 && idx_tready === 1'b1 && !gse_score_pkg::scan_active)
      gse_score_pkg::ready_since_reset = 1;
    gse_score_pkg::watch_start(presenting && idx_tready === 1'b0 && core_rst_n === 1'b1
                               && !gse_score_pkg::scan_active, cycle);

    if (presenting && idx_tready === 1'b1 && core_rst_n === 1'b1) begin
      gse_score_pkg::accept(current_tag, current.line, current.tlast, cycle);
      last_accept_cycle = cycle;
      presenting = 0;
    end
  end

endmodule
