// Release invariants
  localparam int STORE = 43;

  // Track the rows written and the loads of the walker registers since the last reset
  // The reset stays a free input after the first eight edges, so every flag clears while it is low.
  reg [STORE-1:0] written_held;
  reg [3:0] loads_held;
  wire [STORE-1:0] written = written_held & {STORE{core_reset_n}};
  wire walked = loads_held[0] & core_reset_n;
  wire lined = loads_held[1] & core_reset_n;
  wire read_seen = loads_held[2] & core_reset_n;
  wire pushed = loads_held[3] & core_reset_n;
  always @(posedge core_clk) begin
    if (!started) begin
      written_held <= '0;
      loads_held <= '0;
    end else begin
      written_held <= written | (gold_store_push ? STORE'(1) << gold_queue_write : STORE'(0));
      loads_held <= {pushed | gold_push_valid, read_seen | gold_waiter_read, lined | gold_line_load,
                     walked | gold_start};
    end
  end
  wire all_written = &written;

  // Relate the binary read pointer of 1.3 to the one-hot one
  always @* if (started) begin
    assert (gold_queue_read < STORE);
    assert (gold_queue_write < STORE);
    assert (gate_read_select == STORE'(1) << gold_queue_read);
    assert (gate_queue_write == gold_queue_write);
    assert (gate_queue_count == gold_queue_count);
    assert (gate_head_valid == gold_head_valid);
    assert (gate_head_entry == gold_head_entry);
    if (gold_head_valid) assert (gold_head_entry < 44);
    if (!all_written) begin
      assert (gold_queue_count < STORE);
      assert (gold_queue_write == (7'(gold_queue_read) + 7'(gold_queue_count)) % STORE);
    end
  end

  // Keep the written rows equal, and every row of the queue written
  for (genvar row = 0; row < STORE; row++) begin : g_row
    wire [6:0] distance = (7'(row) + 7'(STORE) - 7'(gold_queue_read)) % STORE;
    always @* if (started) begin
      if (written[row]) assert (gold_queue[row*6 +: 6] == gate_queue[row*6 +: 6] && gold_queue[row*6 +: 6] < 44);
      if (!all_written && distance < 7'(gold_queue_count)) assert (written[row]);
    end
  end

  // Match the next-line stage and the walker
  always @* if (started) begin
    assert (gate_next_valid == gold_next_valid);
    if (gold_next_valid) begin
      assert (gate_next_entry == gold_next_entry);
      assert (gate_next_head == gold_next_head);
      assert (gate_next_count == gold_next_count);
      assert (gate_next_index == gold_next_index);
      assert (gate_next_bank == gold_next_bank);
      assert (gate_next_failed == gold_next_failed);
    end
    assert (gate_walk_count == gold_walk_count);
    assert (gate_walk_first == gold_walk_first);
    assert (gate_push_valid == gold_push_valid);
    assert (gate_line_load == gold_line_load);
    assert (gate_ev_fail == gold_ev_fail);
    if (walked) begin
      assert (gate_walk_head == gold_walk_head);
      assert (gate_walk_error == gold_walk_error);
      assert (gate_line_zero == gold_line_zero);
      assert (gate_line_load_bank == gold_line_load_bank);
      assert (lined || gold_line_load);
    end
    if (lined) assert (gate_line_register == gold_line_register);
    if (read_seen) begin
      assert (gate_read_error == gold_read_error);
      assert (gate_slot_given == gold_slot_given);
    end
    if (pushed) assert (gate_walk_next == gold_walk_next);
    if (gold_walk_count != 0 || gold_walk_first || gold_line_load) assert (walked);
    if (gold_walk_count != 0 && !gold_walk_first) assert (pushed || gold_push_valid);
    if (gold_push_valid) assert (lined && read_seen);
  end
