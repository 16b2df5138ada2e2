// Lookup invariants

  // Compare the held 1.3 tag word with the stage 2 line, as 2.0 keeps it
  wire gold_hold_hit = gold_tag_hold[23] & (gold_tag_hold[22:0] == gold_decide_line[31:9]);

  // Match stage 2, its tag result and stage 3
  always @* if (started) begin
    assert (gate_decide_valid == gold_decide_valid);
    assert (gate_decide_first == gold_decide_first);
    if (gold_decide_first) assert (gold_decide_valid);
    if (gold_decide_valid) begin
      assert (gate_decide_line == gold_decide_line);
      assert (gate_decide_rowtag == gold_decide_rowtag);
      assert (gate_decide_batch == gold_decide_batch);
      assert (gate_decide_bank == gold_decide_bank);
      assert (gate_decide_match == gold_decide_match);
      if (!gold_decide_first) assert (gate_hold_hit == gold_hold_hit);
    end
    assert (gate_recent_onehot == gold_recent_onehot);
    if (gold_recent_onehot != 0) assert (gate_recent_same == gold_recent_same);
    assert (gate_read_valid == gold_read_valid);
    if (gold_read_valid) begin
      assert (gate_read_bank == gold_read_bank);
      assert (gate_read_set == gold_read_set);
      assert (gate_read_rowtag == gold_read_rowtag);
      assert (gate_read_batch == gold_read_batch);
    end
  end
