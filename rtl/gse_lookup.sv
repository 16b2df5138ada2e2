// Lookup compare and decide stages
module gse_lookup
  import gse_pkg::*;
#(
  parameter int ENTRIES = 44
) (
  input  logic                               core_clk,
  input  logic                               core_reset_n,
  input  logic                               scan_en,

  // Stage 1 head from ingress
  input  logic                               head_valid,
  input  logic [31:0]                        head_line,
  input  logic [ROWTAG_WIDTH-1:0]            head_rowtag,
  input  logic [BATCH_WIDTH-1:0]             head_batch,
  input  logic                               head_bank,
  output logic                               head_advance,

  // Tag port and tag words
  input  logic [1:0]                         tag_port_busy,
  input  logic [23:0]                        tag_word0,
  input  logic [23:0]                        tag_word1,

  // Fill write, for the stage 2 tag bypass
  input  logic                               fill_grant,
  input  logic                               fill_bank,
  input  logic [7:0]                         fill_set,
  input  logic [22:0]                        fill_tag,

  // Entry table
  input  logic [ENTRIES-1:0][31:0]           entry_line,
  input  logic [ENTRIES-1:0][SLOT_WIDTH-1:0] entry_head,
  input  logic [ENTRIES-1:0]                 entry_wait,
  input  logic [ENTRIES-1:0]                 entry_pend,
  input  logic [ENTRIES-1:0]                 entry_filled,
  input  logic                               spare_entry_valid,
  input  logic [ENTRIES-1:0]                 spare_onehot,
  input  logic                               spare_slot_valid,

  // Stage 2 holds
  input  logic [1:0]                         bank_busy,
  input  logic [1:0]                         hit_hold,
  input  logic                               egress_room,
  input  logic                               walker_active,

  // Decisions
  output logic                               alloc,
  output logic [31:0]                        alloc_line,
  output logic                               alloc_bank,
  output logic [ENTRIES-1:0]                 join_target,
  output logic                               waiter_take,
  output logic [WORD_BITS-1:0]               waiter_word,
  output logic                               hit,

  // Stage 3 hit read
  output logic                               read_valid,
  output logic                               read_bank,
  output logic [7:0]                         read_set,
  output logic [ROWTAG_WIDTH-1:0]            read_rowtag,
  output logic [BATCH_WIDTH-1:0]             read_batch,

  output logic                               ev_hit,
  output logic                               ev_alloc,
  output logic                               ev_join
);

  // Stage 1
  logic [ENTRIES-1:0]       head_match;

  // Stage 2 registers
  logic                     decide_valid;
  logic                     decide_first;
  logic [31:0]              decide_line;
  logic [ROWTAG_WIDTH-1:0]  decide_rowtag;
  logic [BATCH_WIDTH-1:0]   decide_batch;
  logic                     decide_bank;
  logic [ENTRIES-1:0]       decide_match;
  logic                     hold_hit;

  // Newest allocation
  logic [ENTRIES-1:0]       recent_onehot;
  logic                     head_same;

  // Stage 2 decision
  logic                     word0_hit;
  logic                     word1_hit;
  logic                     word_hit;
  logic                     fill_hit;
  (* keep *) logic          tag_hit;
  logic                     recent_same;
  logic [ENTRIES-1:0]       match;
  logic [ENTRIES-1:0]       join_match;
  logic [ENTRIES-1:0]       entry_open;
  logic [ENTRIES-1:0]       older_match;
  logic                     join_older;
  logic                     join_recent;
  logic                     filled_older;
  logic                     filled_recent;
  logic                     join_open;
  logic                     join_valid;
  logic                     join_found;
  logic                     filled_found;
  logic [SLOT_WIDTH-1:0]    join_head;
  logic                     wants_hit;
  (* keep *) logic          bank_held;
  logic                     held;
  logic                     join_ready;
  logic                     hit_ready;
  logic                     alloc_ready;
  logic                     join_seen;
  logic                     hit_tag;
  logic                     hit_no_tag;
  (* keep *) logic          alloc_no_tag;
  (* keep *) logic          advance_tag;
  (* keep *) logic          advance_no_tag;
  logic                     take_no_tag;
  (* keep *) logic          head_ready;
  (* dont_touch *) logic    stage_load;
  (* dont_touch *) logic    recent_alloc;
  logic                     advance;
  logic                     fill_same_set;
  logic                     head_clk;

  // Compare the head with every entry line
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign head_match[entry] = (entry_line[entry] == head_line);
  end

  // Compare each tag word, then choose the result
  // The macro words arrive late, so each goes straight into its own compare and the bank and
  // first-cycle selects act on the one-bit results.
  assign word0_hit = tag_word0[23] & (tag_word0[22:0] == decide_line[31:9]);
  assign word1_hit = tag_word1[23] & (tag_word1[22:0] == decide_line[31:9]);
  assign word_hit = decide_bank ? word1_hit : word0_hit;
  assign tag_hit = decide_first ? word_hit : hold_hit;

  // Correct the match of the entry allocated at the previous edge
  assign match = (decide_match & ~recent_onehot) | (recent_onehot & {ENTRIES{recent_same}});
  assign entry_open = entry_wait | entry_pend;
  assign join_match = match & entry_open;

  // Reduce the older entries and the newest one apart, and apply the bypass after the reduction
  assign older_match = decide_match & ~recent_onehot;
  assign join_older = |(older_match & entry_open);
  assign filled_older = |(older_match & entry_filled);
  assign join_recent = |(recent_onehot & entry_open);
  assign filled_recent = |(recent_onehot & entry_filled);
  assign join_found = join_older | (recent_same & join_recent);
  assign filled_found = filled_older | (recent_same & filled_recent);

  // Gather the conditions that do not depend on the lookup result
  // The bank hold comes late from the line buffer arbitration, so it stays out of these and meets the
  // tag result in the last gate.
  assign bank_held = bank_busy[decide_bank];
  assign held = ~decide_valid | bank_held;
  assign join_open = ~held & spare_slot_valid;
  assign join_ready = decide_valid & spare_slot_valid;
  assign hit_ready = decide_valid & egress_room & ~walker_active & ~hit_hold[decide_bank];
  assign alloc_ready = decide_valid & spare_entry_valid & spare_slot_valid;
  assign head_ready = head_valid & ~tag_port_busy[head_bank];

  // Decide for a tag hit and for a tag miss
  assign wants_hit = ~join_found & (filled_found | tag_hit);
  assign join_valid = join_open & join_found;
  assign join_target = join_match & {ENTRIES{join_open}};
  assign join_seen = join_ready & join_found;
  assign hit_tag = ~join_found & hit_ready;
  assign hit_no_tag = ~join_found & filled_found & hit_ready;
  assign alloc_no_tag = ~join_found & ~filled_found & alloc_ready;
  assign advance_tag = join_seen | hit_tag;
  assign advance_no_tag = join_seen | hit_no_tag | alloc_no_tag;
  assign take_no_tag = join_seen | alloc_no_tag;

  // Choose with the tag result and the bank hold last
  assign hit = ~bank_held & (tag_hit ? hit_tag : hit_no_tag);
  assign alloc = ~bank_held & ~tag_hit & alloc_no_tag;
  assign advance = ~bank_held & (tag_hit ? advance_tag : advance_no_tag);
  assign waiter_take = ~bank_held & (tag_hit ? join_seen : take_no_tag);
  assign head_advance = head_ready & (~decide_valid | (~bank_held & (tag_hit ? advance_tag : advance_no_tag)));

  // Copy the last gates for the stage 2 registers
  // The attributes hold the copies apart, so the ports and the stage 2 registers each have their own
  // driver after the tag result rather than one net through a large buffer tree.
  assign stage_load = head_ready & (~decide_valid | (~bank_held & (tag_hit ? advance_tag : advance_no_tag)));
  assign recent_alloc = ~bank_held & ~tag_hit & alloc_no_tag;

  // Form the waiter word, linked to the old head on a join
  always_comb begin
    join_head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      join_head = join_head | (entry_head[entry] & {SLOT_WIDTH{join_match[entry]}});
    end
  end

  assign waiter_word = {(join_found ? join_head : SLOT_WIDTH'(0)), decide_batch, decide_rowtag};
  assign alloc_line = decide_line;
  assign alloc_bank = decide_bank;

  // Load stage 2, or keep the corrected match and the tag result while it waits
  assign fill_same_set = fill_grant & (fill_bank == decide_bank) & (fill_set == decide_line[8:1]);
  assign fill_hit = (fill_tag == decide_line[31:9]);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decide_valid <= 1'b0;
      decide_first <= 1'b0;
    end else begin
      decide_valid <= stage_load | (decide_valid & ~advance);
      decide_first <= stage_load;
    end
  end

  gse_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    decide_line <= head_line;
    decide_rowtag <= head_rowtag;
    decide_batch <= head_batch;
    decide_bank <= head_bank;
  end

  always_ff @(posedge core_clk) begin
    decide_match <= stage_load ? head_match : match;
  end

  // Keep the compare result rather than the tag word
  // The stage 2 line changes only at a head advance, and the first cycle after it loads this flag
  // again, so a fill's tag can be compared as it is written. This keeps the fill's late set and tag
  // off 24 selects.
  always_ff @(posedge core_clk) begin
    if (fill_same_set) begin
      hold_hit <= fill_hit;
    end else if (decide_first) begin
      hold_hit <= word_hit;
    end
  end

  // Remember the allocation for the bypass in the next cycle
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      recent_onehot <= '0;
    end else begin
      recent_onehot <= spare_onehot & {ENTRIES{recent_alloc}};
    end
  end

  // Compare the allocated line with the next one in the cycle before
  // A lookup that stays in stage 2 matches its own allocation, so the flag is set then.
  assign head_same = (head_line == decide_line);

  always_ff @(posedge core_clk) begin
    recent_same <= stage_load ? head_same : 1'b1;
  end

  // Pass a hit to the data read
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
      ev_hit <= 1'b0;
      ev_alloc <= 1'b0;
      ev_join <= 1'b0;
    end else begin
      read_valid <= hit;
      ev_hit <= hit;
      ev_alloc <= alloc;
      ev_join <= join_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= decide_bank;
    read_set <= decide_line[8:1];
    read_rowtag <= decide_rowtag;
    read_batch <= decide_batch;
  end

endmodule
