// Index ingress FIFO
module gse_ingress
  import gse_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset_n,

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
  localparam int ITEM_BITS = 32 + ROWTAG_WIDTH + BATCH_WIDTH + 1;

  logic [ITEM_BITS-1:0]   store [DEPTH];
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             stored;
  logic [BATCH_WIDTH-1:0] batch;
  logic                   batch_started;

  logic [ITEM_BITS-1:0]   incoming;
  logic [ITEM_BITS-1:0]   outgoing;
  logic                   incoming_bank;
  logic                   head_free;
  logic                   store_empty;
  logic                   store_push;
  logic                   store_pop;
  logic [4:0]             held;
  logic                   room_without_pop;
  logic                   batch_ready;
  logic                   ready_next;
  logic [BATCH_WIDTH-1:0] batch_after;

  // Accept an index
  assign accept = idx_tvalid & idx_tready;
  assign accept_batch = batch;
  assign accept_last = idx_tlast;

  // Form the stored item with its bank
  assign incoming_bank = ^idx_tdata[8:0];
  assign incoming = {incoming_bank, batch, idx_tdata[47:32], idx_tdata[31:0]};
  assign outgoing = store[read_pointer];

  // Route the index to the head or into the store
  assign head_free = ~head_valid | head_advance;
  assign store_empty = (stored == 4'd0);
  assign store_push = accept & ~(store_empty & head_free);
  assign store_pop = head_free & ~store_empty;

  // Write the pins into the place at the write pointer every cycle, unless the store is full.
  // The place is kept only when the pointer moves, so the wide enable needs no handshake.
  always_ff @(posedge core_clk) begin
    if (stored != 4'(DEPTH)) begin
      store[write_pointer] <= incoming;
    end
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
      stored <= stored + 4'(store_push) - 4'(store_pop);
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

  always_ff @(posedge core_clk) begin
    if (head_free) begin
      {head_bank, head_batch, head_rowtag, head_line} <= store_empty ? incoming : outgoing;
    end
  end

  // Number the batches
  assign batch_after = batch + BATCH_WIDTH'(1);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      batch <= '0;
      batch_started <= 1'b0;
    end else if (accept) begin
      batch <= idx_tlast ? batch_after : batch;
      batch_started <= ~idx_tlast;
    end
  end

  // Decide ready for the next cycle
  // A batch still open from the previous round blocks its number. Open flags are taken
  // before this edge, which can only hold ready low one cycle longer than needed.
  assign held = 5'(stored) + 5'(head_valid) + 5'(accept);
  assign room_without_pop = (held <= 5'd15);

  always_comb begin
    if (accept && idx_tlast) begin
      batch_ready = ~batch_open[batch_after];
    end else if (accept) begin
      batch_ready = 1'b1;
    end else begin
      batch_ready = batch_started | ~batch_open[batch];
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
