// Pianola-GSE feature gather engine
module pianola_gse
  import gse_pkg::*;
#(
  parameter int ENTRIES = 44
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Index stream
  input  logic         idx_tvalid,
  output logic         idx_tready,
  input  logic [63:0]  idx_tdata,
  input  logic         idx_tlast,

  // Tuple stream
  output logic         tup_tvalid,
  input  logic         tup_tready,
  output logic [511:0] tup_tdata,
  output logic [22:0]  tup_tuser,
  output logic         tup_tlast,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Pass-through bus
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out,

  // Receive lanes
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,
  input  logic         rx_frame0,
  input  logic         rx_frame1,
  input  logic         rx_frame2,
  input  logic         rx_frame3,
  input  logic         rx_parity0,
  input  logic         rx_parity1,
  input  logic         rx_parity2,
  input  logic         rx_parity3,
  input  logic         rx_fclk0,
  input  logic         rx_fclk1,
  input  logic         rx_fclk2,
  input  logic         rx_fclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  // Transmit lane
  output logic [31:0]  tx_data,
  output logic         tx_fclk
);

  logic                               core_reset_n;

  // Ingress and stage 1
  logic                               head_advance;
  logic                               head_valid;
  logic [31:0]                        head_line;
  logic [ROWTAG_WIDTH-1:0]            head_rowtag;
  logic [BATCH_WIDTH-1:0]             head_batch;
  logic                               head_bank;
  logic                               accept;
  logic [BATCH_WIDTH-1:0]             accept_batch;
  logic                               accept_last;
  logic [BATCHES-1:0]                 batch_open;

  // Line buffer
  logic                               init_busy;
  logic [1:0]                         tag_port_busy;
  logic [23:0]                        tag_word0;
  logic [23:0]                        tag_word1;
  logic [1:0]                         bank_busy;
  logic [1:0]                         hit_hold;
  logic [511:0]                       data_word0;
  logic [511:0]                       data_word1;

  // Decisions and stage 3
  logic                               alloc;
  logic [31:0]                        alloc_line;
  logic                               alloc_bank;
  logic [ENTRIES-1:0]                 join_target;
  logic                               waiter_take;
  logic [WORD_BITS-1:0]               waiter_word;
  logic                               hit;
  logic                               read_valid;
  logic                               read_bank;
  logic [7:0]                         read_set;
  logic [ROWTAG_WIDTH-1:0]            read_rowtag;
  logic [BATCH_WIDTH-1:0]             read_batch;

  // Entry table
  logic                               spare_entry_valid;
  logic [ENTRIES-1:0]                 spare_onehot;
  logic [ENTRIES-1:0][31:0]           entry_line;
  logic [ENTRIES-1:0]                 entry_bank;
  logic [ENTRIES-1:0][7:0]            entry_gen;
  logic [ENTRIES-1:0][SLOT_WIDTH-1:0] entry_head;
  logic [ENTRIES-1:0][7:0]            entry_count;
  logic [ENTRIES-1:0]                 entry_wait;
  logic [ENTRIES-1:0]                 entry_pend;
  logic [ENTRIES-1:0]                 entry_filled;
  logic [ENTRIES-1:0]                 entry_failed;
  logic [7:0]                         entries_busy;
  logic                               failing;
  logic [ENTRY_WIDTH-1:0]             failing_entry;
  logic                               fail_valid;
  logic [ENTRY_WIDTH-1:0]             fail_entry;
  logic                               fail_taken;

  // Requests
  logic                               req_valid;
  logic [7:0]                         req_entry;
  logic [7:0]                         req_gen;
  logic [31:0]                        req_line;

  // Waiters
  logic                               spare_slot_valid;
  logic [SLOT_WIDTH-1:0]              spare_slot;
  logic                               waiter_read;
  logic [SLOT_WIDTH-1:0]              waiter_address;
  logic [WORD_BITS-1:0]               waiter_data;
  logic                               slot_give;
  logic [SLOT_WIDTH-1:0]              slot_given;
  logic [7:0]                         waiters_free;

  // Fill
  logic                               fill_request;
  logic                               fill_bank;
  logic [7:0]                         fill_set;
  logic [22:0]                        fill_tag;
  logic [511:0]                       fill_data;
  logic                               fill_grant;
  logic                               fill_done;
  logic [ENTRY_WIDTH-1:0]             fill_entry;

  // Release
  logic                               line_request;
  logic                               line_bank;
  logic [7:0]                         line_set;
  logic                               line_grant;
  logic                               retire;
  logic [ENTRY_WIDTH-1:0]             retire_entry;
  logic [8:0]                         retire_index;
  logic                               walker_active;
  logic                               walk_push;
  logic [511:0]                       walk_line;
  logic [ROWTAG_WIDTH-1:0]            walk_rowtag;
  logic [BATCH_WIDTH-1:0]             walk_batch;
  logic                               walk_error;
  logic                               egress_room;

  // Receive lanes
  logic [3:0][2:0]                    beat_valid;
  logic [3:0][95:0]                   beat_data;
  logic [3:0][2:0]                    beat_frame;
  logic [3:0][2:0]                    beat_perr;
  logic [3:0]                         lane_reset;
  logic [3:0]                         hof_valid;
  logic [3:0][7:0]                    hof_entry;
  logic [3:0][(ENTRIES+7)/8-1:0]      hof_row;
  logic [3:0][7:0]                    hof_column;
  logic [3:0][7:0]                    hof_gen;
  logic [3:0][511:0]                  hof_data;
  logic [3:0]                         hof_take;
  logic [3:0]                         ev_bad;
  logic [3:0]                         ev_lost;

  // Events and settings
  logic                               ev_hit;
  logic                               ev_alloc;
  logic                               ev_join;
  logic                               ev_request;
  logic                               ev_replay;
  logic                               ev_fill;
  logic [2:0]                         ev_drops;
  logic                               ev_fail;
  logic [5:0]                         replay_timeout;
  logic [2:0]                         retry_limit;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  gse_reset_sync u_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  gse_ingress u_ingress (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .idx_tvalid   (idx_tvalid),
    .idx_tready   (idx_tready),
    .idx_tdata    (idx_tdata),
    .idx_tlast    (idx_tlast),
    .init_busy    (init_busy),
    .batch_open   (batch_open),
    .head_advance (head_advance),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_rowtag  (head_rowtag),
    .head_batch   (head_batch),
    .head_bank    (head_bank),
    .accept       (accept),
    .accept_batch (accept_batch),
    .accept_last  (accept_last)
  );

  gse_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_rowtag       (head_rowtag),
    .head_batch        (head_batch),
    .head_bank         (head_bank),
    .head_advance      (head_advance),
    .tag_port_busy     (tag_port_busy),
    .tag_word0         (tag_word0),
    .tag_word1         (tag_word1),
    .fill_grant        (fill_grant),
    .fill_bank         (fill_bank),
    .fill_set          (fill_set),
    .fill_tag          (fill_tag),
    .entry_line        (entry_line),
    .entry_head        (entry_head),
    .entry_wait        (entry_wait),
    .entry_pend        (entry_pend),
    .entry_filled      (entry_filled),
    .spare_entry_valid (spare_entry_valid),
    .spare_onehot      (spare_onehot),
    .spare_slot_valid  (spare_slot_valid),
    .bank_busy         (bank_busy),
    .hit_hold          (hit_hold),
    .egress_room       (egress_room),
    .walker_active     (walker_active),
    .alloc             (alloc),
    .alloc_line        (alloc_line),
    .alloc_bank        (alloc_bank),
    .join_target       (join_target),
    .waiter_take       (waiter_take),
    .waiter_word       (waiter_word),
    .hit               (hit),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_set          (read_set),
    .read_rowtag       (read_rowtag),
    .read_batch        (read_batch),
    .ev_hit            (ev_hit),
    .ev_alloc          (ev_alloc),
    .ev_join           (ev_join)
  );

  gse_coalescer #(
    .ENTRIES (ENTRIES)
  ) u_coalescer (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .alloc_line     (alloc_line),
    .alloc_bank     (alloc_bank),
    .join_target    (join_target),
    .slot           (spare_slot),
    .spare_valid    (spare_entry_valid),
    .spare_onehot   (spare_onehot),
    .fill_done      (fill_done),
    .fill_entry     (fill_entry),
    .retire         (retire),
    .retire_entry   (retire_entry),
    .retire_index   (retire_index),
    .failing        (failing),
    .failing_entry  (failing_entry),
    .fail_valid     (fail_valid),
    .fail_entry     (fail_entry),
    .fail_taken     (fail_taken),
    .replay_timeout (replay_timeout),
    .retry_limit    (retry_limit),
    .req_valid      (req_valid),
    .req_entry      (req_entry),
    .req_gen        (req_gen),
    .req_line       (req_line),
    .entry_line     (entry_line),
    .entry_bank     (entry_bank),
    .entry_gen      (entry_gen),
    .entry_head     (entry_head),
    .entry_count    (entry_count),
    .entry_wait     (entry_wait),
    .entry_pend     (entry_pend),
    .entry_filled   (entry_filled),
    .entry_failed   (entry_failed),
    .entries_busy   (entries_busy),
    .ev_request     (ev_request),
    .ev_replay      (ev_replay)
  );

  gse_linebuf u_linebuf (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_mode     (scan_mode),
    .init_busy     (init_busy),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_set      (head_line[8:1]),
    .tag_port_busy (tag_port_busy),
    .tag_word0     (tag_word0),
    .tag_word1     (tag_word1),
    .fill_request  (fill_request),
    .fill_bank     (fill_bank),
    .fill_set      (fill_set),
    .fill_tag      (fill_tag),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_set      (read_set),
    .line_request  (line_request),
    .line_bank     (line_bank),
    .line_set      (line_set),
    .line_grant    (line_grant),
    .bank_busy     (bank_busy),
    .data_word0    (data_word0),
    .data_word1    (data_word1)
  );

  gse_waiters u_waiters (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .spare_valid  (spare_slot_valid),
    .spare_slot   (spare_slot),
    .take         (waiter_take),
    .word         (waiter_word),
    .read         (waiter_read),
    .read_address (waiter_address),
    .read_data    (waiter_data),
    .give         (slot_give),
    .given_slot   (slot_given),
    .free_count   (waiters_free)
  );

  gse_fill #(
    .ENTRIES (ENTRIES)
  ) u_fill (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .init_busy     (init_busy),
    .hof_valid     (hof_valid),
    .hof_entry     (hof_entry),
    .hof_row       (hof_row),
    .hof_column    (hof_column),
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
    .fill_bank     (fill_bank),
    .fill_set      (fill_set),
    .fill_tag      (fill_tag),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant),
    .fill_done     (fill_done),
    .fill_entry    (fill_entry),
    .ev_fill       (ev_fill),
    .ev_drops      (ev_drops)
  );

  gse_release #(
    .ENTRIES (ENTRIES)
  ) u_release (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .fill_done      (fill_done),
    .fill_entry     (fill_entry),
    .fail_valid     (fail_valid),
    .fail_entry     (fail_entry),
    .fail_taken     (fail_taken),
    .entry_line     (entry_line),
    .entry_bank     (entry_bank),
    .entry_head     (entry_head),
    .entry_count    (entry_count),
    .entry_failed   (entry_failed),
    .line_request   (line_request),
    .line_bank      (line_bank),
    .line_set       (line_set),
    .line_grant     (line_grant),
    .data_word0     (data_word0),
    .data_word1     (data_word1),
    .hit_read       (read_valid),
    .egress_room    (egress_room),
    .waiter_read    (waiter_read),
    .waiter_address (waiter_address),
    .waiter_data    (waiter_data),
    .slot_give      (slot_give),
    .slot_given     (slot_given),
    .retire         (retire),
    .retire_entry   (retire_entry),
    .retire_index   (retire_index),
    .walker_active  (walker_active),
    .push_valid     (walk_push),
    .push_line      (walk_line),
    .push_rowtag    (walk_rowtag),
    .push_batch     (walk_batch),
    .push_error     (walk_error),
    .ev_fail        (ev_fail)
  );

  gse_egress u_egress (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .accept_batch (accept_batch),
    .accept_last  (accept_last),
    .batch_open   (batch_open),
    .hit_reserve  (hit),
    .walk_reserve (waiter_read),
    .room         (egress_room),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_rowtag  (read_rowtag),
    .read_batch   (read_batch),
    .data_word0   (data_word0),
    .data_word1   (data_word1),
    .walk_push    (walk_push),
    .walk_line    (walk_line),
    .walk_rowtag  (walk_rowtag),
    .walk_batch   (walk_batch),
    .walk_error   (walk_error),
    .tup_tvalid   (tup_tvalid),
    .tup_tready   (tup_tready),
    .tup_tdata    (tup_tdata),
    .tup_tuser    (tup_tuser),
    .tup_tlast    (tup_tlast)
  );

  gse_link_tx u_link_tx (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .req_valid    (req_valid),
    .req_entry    (req_entry),
    .req_gen      (req_gen),
    .req_line     (req_line),
    .tx_data      (tx_data),
    .tx_fclk      (tx_fclk)
  );

  gse_passthrough u_passthrough (
    .core_clk (core_clk),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  // Receive lanes and frame units
  gse_rx_lane u_rx_lane0 (
    .rx_fclk      (rx_fclk0),
    .rx_rst_n     (rx_rst_n0),
    .rx_data      (rx_data0),
    .rx_frame     (rx_frame0),
    .rx_parity    (rx_parity0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[0]),
    .beat_data    (beat_data[0]),
    .beat_frame   (beat_frame[0]),
    .beat_perr    (beat_perr[0]),
    .lane_reset   (lane_reset[0])
  );

  gse_rx_lane u_rx_lane1 (
    .rx_fclk      (rx_fclk1),
    .rx_rst_n     (rx_rst_n1),
    .rx_data      (rx_data1),
    .rx_frame     (rx_frame1),
    .rx_parity    (rx_parity1),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[1]),
    .beat_data    (beat_data[1]),
    .beat_frame   (beat_frame[1]),
    .beat_perr    (beat_perr[1]),
    .lane_reset   (lane_reset[1])
  );

  gse_rx_lane u_rx_lane2 (
    .rx_fclk      (rx_fclk2),
    .rx_rst_n     (rx_rst_n2),
    .rx_data      (rx_data2),
    .rx_frame     (rx_frame2),
    .rx_parity    (rx_parity2),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[2]),
    .beat_data    (beat_data[2]),
    .beat_frame   (beat_frame[2]),
    .beat_perr    (beat_perr[2]),
    .lane_reset   (lane_reset[2])
  );

  gse_rx_lane u_rx_lane3 (
    .rx_fclk      (rx_fclk3),
    .rx_rst_n     (rx_rst_n3),
    .rx_data      (rx_data3),
    .rx_frame     (rx_frame3),
    .rx_parity    (rx_parity3),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[3]),
    .beat_data    (beat_data[3]),
    .beat_frame   (beat_frame[3]),
    .beat_perr    (beat_perr[3]),
    .lane_reset   (lane_reset[3])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_frame
    gse_rx_frame #(
      .ENTRIES (ENTRIES)
    ) u_rx_frame (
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
      .hof_row      (hof_row[lane]),
      .hof_column   (hof_column[lane]),
      .hof_gen      (hof_gen[lane]),
      .hof_data     (hof_data[lane]),
      .hof_take     (hof_take[lane]),
      .ev_bad       (ev_bad[lane]),
      .ev_lost      (ev_lost[lane])
    );
  end

  gse_regs u_regs (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .ev_hit         (ev_hit),
    .ev_alloc       (ev_alloc),
    .ev_join        (ev_join),
    .ev_request     (ev_request),
    .ev_replay      (ev_replay),
    .ev_fill        (ev_fill),
    .ev_drops       (ev_drops),
    .ev_fail        (ev_fail),
    .ev_lane_bad    (ev_bad),
    .init_busy      (init_busy),
    .entries_busy   (entries_busy),
    .waiters_free   (waiters_free),
    .replay_timeout (replay_timeout),
    .retry_limit    (retry_limit)
  );

endmodule
