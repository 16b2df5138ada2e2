// Line release and waiter chain walk
module gse_release
  import gse_pkg::*;
#(
  parameter int ENTRIES = 44
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset_n,
  input  logic                                  scan_en,

  // Ready queue pushes
  input  logic                                  fill_done,
  input  logic [ENTRY_WIDTH-1:0]                fill_entry,
  input  logic                                  fail_valid,
  input  logic [ENTRY_WIDTH-1:0]                fail_entry,
  output logic                                  fail_taken,

  // Entry table
  input  logic [ENTRIES-1:0][31:0]              entry_line,
  input  logic [ENTRIES-1:0]                    entry_bank,
  input  logic [ENTRIES-1:0][SLOT_WIDTH-1:0]    entry_head,
  input  logic [ENTRIES-1:0][7:0]               entry_count,
  input  logic [ENTRIES-1:0]                    entry_failed,

  // Line read
  output logic                                  line_request,
  output logic                                  line_bank,
  output logic [7:0]                            line_set,
  input  logic                                  line_grant,
  input  logic [511:0]                          data_word0,
  input  logic [511:0]                          data_word1,

  // Walk conditions
  input  logic                                  hit_read,
  input  logic                                  egress_room,

  // Waiter reads and returned slots
  output logic                                  waiter_read,
  output logic [SLOT_WIDTH-1:0]                 waiter_address,
  input  logic [WORD_BITS-1:0]                  waiter_data,
  output logic                                  slot_give,
  output logic [SLOT_WIDTH-1:0]                 slot_given,

  // Retire
  output logic                                  retire,
  output logic [ENTRY_WIDTH-1:0]                retire_entry,
  output logic [8:0]                            retire_index,

  // Tuples to egress
  output logic                                  walker_active,
  output logic                                  push_valid,
  output logic [511:0]                          push_line,
  output logic [ROWTAG_WIDTH-1:0]               push_rowtag,
  output logic [BATCH_WIDTH-1:0]                push_batch,
  output logic                                  push_error,

  output logic                                  ev_fail
);

  // Ready queue: a head register and a store behind it
  localparam int STORE = ENTRIES - 1;

  logic [ENTRY_WIDTH-1:0] queue [STORE];
  logic [ENTRY_WIDTH-1:0] queue_write;
  logic [STORE-1:0]       read_select;
  logic [ENTRY_WIDTH-1:0] store_head;
  logic [ENTRY_WIDTH-1:0] queue_count;
  logic [ENTRY_WIDTH-1:0] count_up;
  logic [ENTRY_WIDTH-1:0] count_down;
  logic [ENTRY_WIDTH-1:0] count_held;
  logic [ENTRY_WIDTH-1:0] count_taken;
  logic                   head_idle;
  logic                   queue_push;
  logic [ENTRY_WIDTH-1:0] queue_push_entry;
  logic                   queue_empty;
  logic                   store_push;
  logic                   store_pop;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   head_load;

  // Next-line stage
  logic                   next_valid;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [SLOT_WIDTH-1:0]  next_head;
  logic [7:0]             next_count;
  logic [8:0]             next_index;
  logic                   next_bank;
  logic                   next_failed;
  logic                   next_load;
  logic                   start;

  // Walker
  logic [7:0]             walk_count;
  logic                   walk_first;
  logic [SLOT_WIDTH-1:0]  walk_head;
  logic [SLOT_WIDTH-1:0]  walk_next;
  logic                   walk_error;
  logic                   walk_free_next;
  logic                   read_error;
  logic                   line_load;
  logic                   line_zero;
  logic                   line_load_bank;
  logic [511:0]           line_register;
  logic [SLOT_WIDTH-1:0]  word_next;

  // Gated clocks
  logic                   queue_clk;
  logic                   next_clk;
  logic                   start_clk;
  logic                   read_clk;
  logic                   line_clk;

  // Push the filled entry first and a failed entry when the fill is idle
  assign queue_push = fill_done | fail_valid;
  assign queue_push_entry = fill_done ? fill_entry : fail_entry;
  assign fail_taken = fail_valid & ~fill_done;

  // Keep the oldest entry number in a register, so the next-line stage reads the entry
  // table from a flop. A push into an empty queue goes straight to the head.
  assign queue_empty = (queue_count == '0);
  assign head_idle = ~head_valid | ~next_valid;
  assign head_load = head_idle | start;
  assign store_pop = head_load & ~queue_empty;
  assign store_push = queue_push & ~(head_load & queue_empty);

  gse_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (store_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_write] <= queue_push_entry;
  end

  // Read the store with a one-hot pointer, so no decode lies ahead of the head
  always_comb begin
    store_head = '0;
    for (int row = 0; row < STORE; row++) begin
      store_head = store_head | (queue[row] & {ENTRY_WIDTH{read_select[row]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_entry <= queue_empty ? queue_push_entry : store_head;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      queue_write <= '0;
      read_select <= STORE'(1);
      queue_count <= '0;
    end else begin
      if (head_load) begin
        head_valid <= ~queue_empty | queue_push;
      end
      if (store_push) begin
        queue_write <= (queue_write == ENTRY_WIDTH'(STORE - 1)) ? '0 : queue_write + 1'b1;
      end
      if (store_pop) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      queue_count <= head_load ? count_taken : count_held;
    end
  end

  // Form the count for both head outcomes, so the late start only selects
  // An empty store passes a push straight to a loading head and stays empty.
  assign count_up = queue_count + 1'b1;
  assign count_down = queue_count - 1'b1;
  assign count_held = queue_push ? count_up : queue_count;
  assign count_taken = (queue_push | queue_empty) ? queue_count : count_down;

  // Start a line when the walker is free next cycle
  assign walk_free_next = (walk_count == 8'd0) | ((walk_count == 8'd1) & waiter_read);
  assign line_request = next_valid & ~next_failed & walk_free_next;
  assign line_bank = next_bank;
  assign line_set = next_index[8:1];
  assign start = (line_request & line_grant) | (next_valid & next_failed & walk_free_next);

  // Retire the entry as its line is read
  assign retire = start;
  assign retire_entry = next_entry;
  assign retire_index = next_index;

  // Read the entry fields as the head is taken
  assign next_load = ~next_valid | start;

  gse_clock_gate u_next_gate (
    .clk         (core_clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= head_valid;
    end
  end

  always_ff @(posedge next_clk) begin
    next_entry <= head_entry;
    next_head <= entry_head[head_entry];
    next_count <= entry_count[head_entry];
    next_index <= entry_line[head_entry][8:0];
    next_bank <= entry_bank[head_entry];
    next_failed <= entry_failed[head_entry];
  end

  // Walk one waiter a cycle, never beside a hit read
  assign waiter_read = (walk_count != 8'd0) & ~hit_read & egress_room;
  assign walker_active = (walk_count != 8'd0);
  assign word_next = waiter_data[WORD_NEXT +: SLOT_WIDTH];
  assign waiter_address = walk_first ? walk_head : (push_valid ? word_next : walk_next);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_count <= '0;
      walk_first <= 1'b0;
      push_valid <= 1'b0;
      line_load <= 1'b0;
      ev_fail <= 1'b0;
    end else begin
      if (start) begin
        walk_count <= next_count;
      end else begin
        walk_count <= walk_count - 8'(waiter_read);
      end
      walk_first <= start | (walk_first & ~waiter_read);
      push_valid <= waiter_read;
      line_load <= start;
      ev_fail <= start & next_failed;
    end
  end

  gse_clock_gate u_start_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    walk_head <= next_head;
    walk_error <= next_failed;
    line_zero <= next_failed;
    line_load_bank <= next_bank;
  end

  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      walk_next <= word_next;
    end
  end

  gse_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (waiter_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    slot_given <= waiter_address;
    read_error <= walk_error;
  end

  // Load the line register one edge after the read
  gse_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_register <= line_zero ? '0 : (line_load_bank ? data_word1 : data_word0);
  end

  // Form the tuple from the line and the waiter word
  assign slot_give = push_valid;
  assign push_line = line_register;
  assign push_rowtag = waiter_data[WORD_ROWTAG +: ROWTAG_WIDTH];
  assign push_batch = waiter_data[WORD_BATCH +: BATCH_WIDTH];
  assign push_error = read_error;

endmodule
