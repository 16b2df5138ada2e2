// Frame units and fill, for the equivalence proof
module gse_frame_fill_proof
  import gse_pkg::*;
#(
  parameter int ENTRIES = 44
) (
  input  logic                          core_clk,
  input  logic                          core_reset_n,
  input  logic                          scan_en,
  input  logic [3:0]                    lane_reset,
  input  logic [3:0][2:0]               beat_valid,
  input  logic [3:0][95:0]              beat_data,
  input  logic [3:0][2:0]               beat_frame,
  input  logic [3:0][2:0]               beat_perr,
  input  logic                          init_busy,
  input  logic [ENTRIES-1:0][31:0]      entry_line,
  input  logic [ENTRIES-1:0]            entry_bank,
  input  logic [ENTRIES-1:0][7:0]       entry_gen,
  input  logic [ENTRIES-1:0]            entry_wait,
  input  logic [ENTRIES-1:0]            entry_pend,
  input  logic                          failing,
  input  logic [ENTRY_WIDTH-1:0]        failing_entry,
  input  logic                          fill_grant,
  output logic [1:0]                    hit_hold,
  output logic                          fill_request,
  output logic                          fill_bank,
  output logic [7:0]                    fill_set,
  output logic [22:0]                   fill_tag,
  output logic [511:0]                  fill_data,
  output logic                          fill_done,
  output logic [ENTRY_WIDTH-1:0]        fill_entry,
  output logic                          ev_fill,
  output logic [2:0]                    ev_drops,
  output logic [3:0]                    ev_bad,
  output logic [3:0]                    ev_lost
);

  logic [3:0]                    hof_valid;
  logic [3:0][7:0]               hof_entry;
  logic [3:0][(ENTRIES+7)/8-1:0] hof_row;
  logic [3:0][7:0]               hof_column;
  logic [3:0][7:0]               hof_gen;
  logic [3:0][511:0]             hof_data;
  logic [3:0]                    hof_take;
  logic                          write_bank;
  logic [7:0]                    write_set;
  logic [22:0]                   write_tag;
  logic [511:0]                  write_data;
  logic [ENTRY_WIDTH-1:0]        done_entry;

  // Connect the frame units as the top does
  for (genvar lane = 0; lane < 4; lane++) begin : g_frame
`ifdef HOF_PREDECODE
    gse_rx_frame #(
      .ENTRIES (ENTRIES)
    ) u_rx_frame (
      .hof_row      (hof_row[lane]),
      .hof_column   (hof_column[lane]),
`else
    gse_rx_frame u_rx_frame (
`endif
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .scan_en      (scan_en),
      .lane_reset   (lane_reset[lane]),
      .beat_valid   (beat_valid[lane]),
      .beat_data    (beat_data[lane]),
      .beat_frame   (beat_frame[lane]),
      .beat_perr    (beat_perr[lane]),
      .hof_valid    (hof_valid[lane]),
      .hof_entry    (hof_entry[lane]),
      .hof_gen      (hof_gen[lane]),
      .hof_data     (hof_data[lane]),
      .hof_take     (hof_take[lane]),
      .ev_bad       (ev_bad[lane]),
      .ev_lost      (ev_lost[lane])
    );
  end

  gse_fill #(
    .ENTRIES (ENTRIES)
  ) u_fill (
`ifdef HOF_PREDECODE
    .hof_row       (hof_row),
    .hof_column    (hof_column),
`endif
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .init_busy     (init_busy),
    .hof_valid     (hof_valid),
    .hof_entry     (hof_entry),
    .hof_gen       (hof_gen),
    .hof_data      (hof_data),
    .hof_take      (hof_take),
    .lane_bad      (ev_bad),
    .lane_lost     (ev_lost),
    .entry_line    (entry_line),
    .entry_bank    (entry_bank),
    .entry_gen     (entry_gen),
    .entry_wait    (entry_wait),
    .entry_pend    (entry_pend),
    .failing       (failing),
    .failing_entry (failing_entry),
    .hit_hold      (hit_hold),
    .fill_request  (fill_request),
    .fill_bank     (write_bank),
    .fill_set      (write_set),
    .fill_tag      (write_tag),
    .fill_data     (write_data),
    .fill_grant    (fill_grant),
    .fill_done     (fill_done),
    .fill_entry    (done_entry),
    .ev_fill       (ev_fill),
    .ev_drops      (ev_drops)
  );

  // Show the write fields only with a request and the entry only with its completion
  // The line buffer, the lookup, the coalescer and the release read them under these flags alone, so a
  // value between requests is never seen.
  assign fill_bank = write_bank & fill_request;
  assign fill_set = write_set & {8{fill_request}};
  assign fill_tag = write_tag & {23{fill_request}};
  assign fill_data = write_data & {512{fill_request}};
  assign fill_entry = done_entry & {ENTRY_WIDTH{fill_done}};

endmodule
