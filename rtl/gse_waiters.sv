// Waiter chain storage and free list
module gse_waiters
  import gse_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // Prefetched free slot
  output logic                  spare_valid,
  output logic [SLOT_WIDTH-1:0] spare_slot,

  // Waiter word written by a join or an allocation
  input  logic                  take,
  input  logic [WORD_BITS-1:0]  word,

  // Chain walk
  input  logic                  read,
  input  logic [SLOT_WIDTH-1:0] read_address,
  output logic [WORD_BITS-1:0]  read_data,

  // Slot given back after its tuple is pushed
  input  logic                  give,
  input  logic [SLOT_WIDTH-1:0] given_slot,

  output logic [7:0]            free_count
);

  logic [WAITERS-1:0]    free_slots;
  logic [WAITERS-1:0]    given_onehot;
  logic [WAITERS-1:0]    first_free;
  logic                  spare_load;
  logic                  free_change;
  logic                  free_clk;
  logic                  spare_clk;
  logic                  write_valid;
  logic [SLOT_WIDTH-1:0] write_address;
  logic [WORD_BITS-1:0]  write_word;
  logic [63:0]           macro_data;
  (* keep *) logic [7:0] count_up;
  (* keep *) logic [7:0] count_down;

  // Decode the returned slot
  always_comb begin
    given_onehot = '0;
    given_onehot[given_slot] = give;
  end

  // Find the next free slot from registered state only
  assign first_free = lowest_one(free_slots);
  assign spare_load = take | ~spare_valid;

  // Track free slots other than the spare
  // Open the gate during reset too. The reset needs no clock, but a simulation that starts with the
  // reset already low applies it only at a clock edge.
  assign free_change = spare_load | give | ~core_reset_n;

  gse_clock_gate u_free_gate (
    .clk         (core_clk),
    .enable      (free_change),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      free_slots <= '1;
    end else begin
      free_slots <= (take ? (free_slots & ~first_free) : (free_slots & ~(first_free & {WAITERS{~spare_valid}}))) | given_onehot;
    end
  end

  // Count free slots, with both steps formed ahead of the late take
  assign count_up = free_count + 8'd1;
  assign count_down = free_count - 8'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      free_count <= 8'(WAITERS);
    end else begin
      free_count <= (give == take) ? free_count : (give ? count_up : count_down);
    end
  end

  // Refill the spare when it is taken or empty
  gse_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      spare_valid <= 1'b0;
      spare_slot <= '0;
    end else begin
      spare_valid <= |free_slots;
      spare_slot <= encode_one(first_free);
    end
  end

  // Register the waiter write, one edge after the decision
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address <= spare_slot;
    write_word <= word;
  end

  gse_rf_waiter u_waiter (
    .core_clk      (core_clk),
    .scan_mode     (scan_mode),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    ({{(64 - WORD_BITS){1'b0}}, write_word}),
    .read          (read),
    .read_address  (read_address),
    .read_data     (macro_data)
  );

  // Use the low bits of the word, the rest are written as zero
  assign read_data = macro_data[WORD_BITS-1:0];

endmodule
