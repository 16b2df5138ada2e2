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
  logic [23:0]              tag_hold;

  // Newest allocation
  logic [ENTRIES-1:0]       recent_onehot;
  logic                     head_same;

  // Stage 2 decision
  logic [23:0]              tag_current;
  logic                     tag_hit;
  logic                     recent_same;
  logic [ENTRIES-1:0]       match;
  logic [ENTRIES-1:0]       join_match;
  logic                     join_open;
  logic                     join_valid;
  logic                     join_found;
  logic                     filled_found;
  logic [SLOT_WIDTH-1:0]    join_head;
  logic                     wants_hit;
  logic                     wants_alloc;
  logic                     held;
  logic                     advance;
  logic                     fill_same_set;
  logic                     tag_load;
  logic                     head_clk;
  logic                     tag_clk;

  // Compare the head with every entry line
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign head_match[entry] = (entry_line[entry] == head_line);
  end

  // Advance stage 1 when its tag port is free and stage 2 takes it
  assign head_advance = head_valid & ~tag_port_busy[head_bank] & (~decide_valid | advance);

  // Take the tag word from the macro in the first cycle, then from the hold register
  assign tag_current = decide_first ? (decide_bank ? tag_word1 : tag_word0) : tag_hold;
  assign tag_hit = tag_current[23] & (tag_current[22:0] == decide_line[31:9]);

  // Correct the match of the entry allocated at the previous edge
  assign match = (decide_match & ~recent_onehot) | (recent_onehot & {ENTRIES{recent_same}});

  // Classify against the live entry states
  assign join_match = match & (entry_wait | entry_pend);
  assign join_found = |join_match;
  assign filled_found = |(match & entry_filled);
  assign wants_hit = ~join_found & (filled_found | tag_hit);
  assign wants_alloc = ~join_found & ~filled_found & ~tag_hit;

  // Decide
  assign held = ~decide_valid | bank_busy[decide_bank];
  assign join_open = ~held & spare_slot_valid;
  assign join_valid = join_open & join_found;
  assign join_target = join_match & {ENTRIES{join_open}};
  assign hit = ~held & wants_hit & egress_room & ~walker_active & ~hit_hold[decide_bank];
  assign alloc = ~held & wants_alloc & spare_entry_valid & spare_slot_valid;
  assign advance = join_valid | hit | alloc;

  // Form the waiter word, linked to the old head on a join
  always_comb begin
    join_head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      join_head = join_head | (entry_head[entry] & {SLOT_WIDTH{join_match[entry]}});
    end
  end

  assign waiter_take = join_valid | alloc;
  assign waiter_word = {(join_found ? join_head : SLOT_WIDTH'(0)), decide_batch, decide_rowtag};
  assign alloc_line = decide_line;
  assign alloc_bank = decide_bank;

  // Load stage 2, or keep the corrected match and the current tag while it waits
  assign fill_same_set = fill_grant & (fill_bank == decide_bank) & (fill_set == decide_line[8:1]);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decide_valid <= 1'b0;
      decide_first <= 1'b0;
    end else begin
      decide_valid <= head_advance | (decide_valid & ~advance);
      decide_first <= head_advance;
    end
  end

  gse_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_advance),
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
    decide_match <= head_advance ? head_match : match;
  end

  assign tag_load = fill_same_set | decide_first;

  gse_clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_hold <= fill_same_set ? {1'b1, fill_tag} : tag_current;
  end

  // Remember the allocation for the bypass in the next cycle
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      recent_onehot <= '0;
    end else begin
      recent_onehot <= spare_onehot & {ENTRIES{alloc}};
    end
  end

  // Compare the allocated line with the next one in the cycle before
  // A lookup that stays in stage 2 matches its own allocation, so the flag is set then.
  assign head_same = (head_line == decide_line);

  always_ff @(posedge core_clk) begin
    recent_same <= head_advance ? head_same : 1'b1;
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
