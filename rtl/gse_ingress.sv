// Index ingress FIFO
module gse_ingress
  import gse_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   scan_en,

  // Index stream
  input  logic                   idx_tvalid,
  output logic                   idx_tready,
  input  logic [63:0]            idx_tdata,
  input  logic                   idx_tlast,

  // Start-up sweep and open batches
  input  logic                   init_busy,
  input  logic [BATCHES-1:0]     batch_open,

  // Stage 1 head
  input  logic                   head_advance,
  output logic                   head_valid,
  output logic [31:0]            head_line,
  output logic [ROWTAG_WIDTH-1:0] head_rowtag,
  output logic [BATCH_WIDTH-1:0] head_batch,
  output logic                   head_bank,

  // Accepted index for batch accounting
  output logic                   accept,
  output logic [BATCH_WIDTH-1:0] accept_batch,
  output logic                   accept_last
);

  // The head register is the sixteenth FIFO place
  localparam int DEPTH = 15;
  localparam int ITEM_BITS = 32 + ROWTAG_WIDTH + BATCH_WIDTH;

  logic [ITEM_BITS-1:0]   store [DEPTH];
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             stored;
  logic [BATCH_WIDTH-1:0] batch;
  logic                   batch_numbered;
  logic [BATCH_WIDTH:0]   hold_result;
  logic [BATCH_WIDTH:0]   take_result;
  logic                   took;
  logic [BATCH_WIDTH-1:0] previous_batch;
  logic                   previous_fresh;

  logic [ITEM_BITS-1:0]   incoming;
  logic [ITEM_BITS-1:0]   outgoing;
  logic [ITEM_BITS-1:0]   head_next;
  logic                   head_free;
  logic                   head_clk;
  logic                   store_empty;
  logic                   store_push;
  logic                   store_pop;
  logic [4:0]             held;
  logic                   room_without_pop;
  logic                   batch_ready;
  logic                   ready_next;
  logic                   batch_closing;
  logic                   take_next;
  logic                   closing_take;
  logic [BATCH_WIDTH-1:0] next_batch;
  logic                   next_found;
  logic [BATCHES-1:0]     free_now;
  logic [BATCHES-1:0]     free_after;
  logic [BATCH_WIDTH:0]   search_hold;
  logic [BATCH_WIDTH:0]   search_take;

  // Find the lowest set bit as a tree of pairs
  function automatic logic [BATCH_WIDTH-1:0] lowest_index(input logic [BATCHES-1:0] vector);
    logic [BATCHES-1:0]     found;
    logic [BATCH_WIDTH-1:0] index [BATCHES];
    for (int position = 0; position < BATCHES; position++) begin
      found[position] = vector[position];
      index[position] = '0;
    end
    for (int level = 0; level < BATCH_WIDTH; level++) begin
      for (int node = 0; node < (BATCHES >> (level + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | BATCH_WIDTH'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    lowest_index = index[0];
  endfunction

  // Find the first free number counting up from the one after last, with a found flag
  function automatic logic [BATCH_WIDTH:0] first_free(input logic [BATCHES-1:0] free,
                                                      input logic [BATCH_WIDTH-1:0] last);
    logic [BATCHES-1:0]   above;
    logic [BATCH_WIDTH:0] result;
    above = free & ((~BATCHES'(0) << last) << 1);
    if (above != '0) begin
      result = {1'b1, lowest_index(above)};
    end else begin
      result = {free != '0, lowest_index(free)};
    end
    first_free = result;
  endfunction

  // Accept an index
  assign accept = idx_tvalid & idx_tready;
  assign accept_batch = batch;
  assign accept_last = idx_tlast;

  // Form the stored item
  assign incoming = {batch, idx_tdata[47:32], idx_tdata[31:0]};
  assign outgoing = store[read_pointer];

  // Route the index to the head or into the store
  assign head_free = ~head_valid | head_advance;
  assign store_empty = (stored == 4'd0);
  assign store_push = accept & ~(store_empty & head_free);
  assign store_pop = head_free & ~store_empty;

  // Write the pins into the place at the write pointer every cycle, unless the store is full.
  // The place is kept only when the pointer moves, so the wide enable needs no handshake. Each place has
  // its own clock gate, so only the place at the write pointer takes the clock.
  for (genvar place = 0; place < DEPTH; place++) begin : g_store
    logic                 place_clk;
    logic [ITEM_BITS-1:0] item;

    gse_clock_gate u_place_gate (
      .clk         (core_clk),
      .enable      ((write_pointer == 4'(place)) & (stored != 4'(DEPTH))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      item <= incoming;
    end

    assign store[place] = item;
  end

  // Move the store pointers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored <= head_free ? ((accept | store_empty) ? stored : stored - 4'd1) : (accept ? stored + 4'd1 : stored);
    end
  end

  // Load the head register
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~store_empty | accept;
    end
  end

  // Load the head fields behind a clock gate, so the late head advance drives one enable, not 54 selects
  gse_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Form the bank from the line as it enters the head, so the store keeps no bank bit
  assign head_next = store_empty ? incoming : outgoing;

  always_ff @(posedge head_clk) begin
    {head_batch, head_rowtag, head_line} <= head_next;
    head_bank <= ^head_next[8:0];
  end

  // Mark the free numbers
  // Egress shows a number open two edges after its first index is accepted, so the current
  // number and the one closed at the edge before are taken out here.
  assign free_now = ~batch_open & ~(BATCHES'(batch_numbered) << batch) & ~(BATCHES'(previous_fresh) << previous_batch);
  assign free_after = free_now & ~(BATCHES'(1) << next_batch);

  // Search the next number one cycle ahead
  assign search_hold = first_free(free_now, batch);
  assign search_take = first_free(free_after, next_batch);

  // Choose the search result after its register
  // Both results are registered and chosen after the registers. A choice in front of them
  // lets synthesis share one search with the choice at its inputs, behind idx_tvalid.
  assign {next_found, next_batch} = took ? take_result : hold_result;

  // Number the batches
  assign batch_closing = accept & idx_tlast;
  assign closing_take = next_found & idx_tready;
  assign take_next = (next_found & ~batch_numbered) | (closing_take & idx_tvalid & idx_tlast);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      batch <= '0;
      batch_numbered <= 1'b1;
      hold_result <= '0;
      take_result <= '0;
      took <= 1'b0;
      previous_batch <= '0;
      previous_fresh <= 1'b0;
    end else begin
      if (take_next) begin
        batch <= next_batch;
      end
      batch_numbered <= next_found | (batch_numbered & ~batch_closing);
      hold_result <= search_hold;
      take_result <= search_take;
      took <= take_next;
      previous_batch <= batch;
      previous_fresh <= batch_closing;
    end
  end

  // Decide ready for the next cycle
  // A new batch waits only while no number is free. Open flags are taken before this
  // edge and the free number one edge later, so ready can rise two cycles after a number closes.
  assign held = 5'(stored) + 5'(head_valid) + 5'(accept);
  assign room_without_pop = (held <= 5'd15);

  always_comb begin
    if (batch_closing) begin
      batch_ready = next_found;
    end else if (accept) begin
      batch_ready = 1'b1;
    end else begin
      batch_ready = batch_numbered | next_found;
    end
  end

  assign ready_next = ~init_busy & batch_ready & (room_without_pop | head_advance);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      idx_tready <= 1'b0;
    end else begin
      idx_tready <= ready_next;
    end
  end

endmodule
