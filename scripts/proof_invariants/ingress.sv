// Ingress invariants
  localparam int DEPTH = 15;
  localparam int ITEM = 54;

  // Track the store places written since the last reset
  // A place takes the pins in every cycle that the write pointer rests on it and the store is not full.
  reg [DEPTH-1:0] written_held;
  wire [DEPTH-1:0] written = written_held & {DEPTH{core_reset_n}};
  wire [DEPTH-1:0] writing = (gold_stored != 4'(DEPTH)) ? DEPTH'(1) << gold_write_pointer : DEPTH'(0);
  always @(posedge core_clk) begin
    if (!started) written_held <= '0;
    else written_held <= written | writing;
  end

  // Match the pointers, the head and the batch numbering
  always @* if (started) begin
    assert (gold_write_pointer < DEPTH);
    assert (gold_read_pointer < DEPTH);
    assert (gold_stored <= DEPTH);
    if (!gold_head_valid) assert (gold_stored == 0);
    if (gold_idx_tready) assert (5'(gold_stored) + 5'(gold_head_valid) <= 5'(DEPTH));
    assert (gold_write_pointer == (5'(gold_read_pointer) + 5'(gold_stored)) % DEPTH);
    assert (gate_write_pointer == gold_write_pointer);
    assert (gate_read_pointer == gold_read_pointer);
    assert (gate_stored == gold_stored);
    assert (gate_head_valid == gold_head_valid);
    assert (gate_head_line == gold_head_line);
    assert (gate_head_rowtag == gold_head_rowtag);
    assert (gate_head_batch == gold_head_batch);
    assert (gate_head_bank == gold_head_bank);
    assert (gate_idx_tready == gold_idx_tready);
    assert (gate_batch == gold_batch);
    assert (gate_batch_numbered == gold_batch_numbered);
    assert (gate_hold_result == gold_hold_result);
    assert (gate_take_result == gold_take_result);
    assert (gate_took == gold_took);
    assert (gate_previous_batch == gold_previous_batch);
    assert (gate_previous_fresh == gold_previous_fresh);
  end

  // Relate each written place: the same item, and the 1.3 bank bit the parity of its line set
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    wire [4:0] distance = (5'(place) + 5'(DEPTH) - 5'(gold_read_pointer)) % DEPTH;
    wire [ITEM:0] gold_item = gold_g_store_item[place*(ITEM+1) +: ITEM+1];
    wire [ITEM-1:0] gate_item = gate_g_store_item[place*ITEM +: ITEM];
    always @* if (started) begin
      if (written[place]) begin
        assert (gold_item[ITEM-1:0] == gate_item);
        assert (gold_item[ITEM] == ^gold_item[8:0]);
      end
      if (distance < 5'(gold_stored)) assert (written[place]);
    end
  end
