// Gather engine shared definitions
package gse_pkg;

  // Sizes
  localparam int ENTRY_WIDTH = 6;
  localparam int WAITERS = 128;
  localparam int SLOT_WIDTH = 7;
  localparam int BATCHES = 64;
  localparam int BATCH_WIDTH = 6;
  localparam int ROWTAG_WIDTH = 16;

  // Miss-status entry states
  typedef enum logic [2:0] {
    ENTRY_FREE = 3'd0,
    ENTRY_WAIT = 3'd1,
    ENTRY_PEND = 3'd2,
    ENTRY_FILLED = 3'd3,
    ENTRY_FAILED = 3'd4
  } entry_state_t;

  // Waiter word fields
  localparam int WORD_ROWTAG = 0;
  localparam int WORD_BATCH = 16;
  localparam int WORD_NEXT = 22;
  localparam int WORD_BITS = 29;

  // Keep the lowest set bit, using a log-depth prefix OR
  function automatic logic [127:0] lowest_one(input logic [127:0] vector);
    logic [127:0] below;
    below = vector << 1;
    for (int shift = 1; shift < 128; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_one = vector & ~below;
  endfunction

  // Mark every bit above the set bit of a one-hot vector
  function automatic logic [127:0] above_one(input logic [127:0] onehot);
    logic [127:0] above;
    above = onehot << 1;
    for (int shift = 1; shift < 128; shift = shift * 2) begin
      above = above | (above << shift);
    end
    above_one = above;
  endfunction

  // Encode a one-hot vector into its bit position
  function automatic logic [6:0] encode_one(input logic [127:0] onehot);
    logic [6:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (onehot[bit_index]) begin
        position = position | 7'(bit_index);
      end
    end
    encode_one = position;
  endfunction

endpackage
