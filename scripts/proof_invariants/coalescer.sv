// Coalescer invariants
  localparam int ENTRIES = 44;
  wire [ENTRIES-1:0] gold_entry_free = ~(gold_entry_wait | gold_entry_pend | gold_entry_filled | gold_entry_failed);

  // Match the spare, the candidate and the counters
  always @* if (started) begin
    assert (gate_spare_valid == gold_spare_valid);
    assert (gate_spare_onehot == gold_spare_onehot);
    assert (gate_candidate_valid == gold_candidate_valid);
    assert (gate_candidate_onehot == gold_candidate_onehot);
    assert (gate_candidate == gold_candidate);
    assert (gate_candidate_above == gold_candidate_above);
    assert (gate_candidate_index == gold_candidate_index);
    assert (gate_prescale == gold_prescale);
    assert (gate_entries_busy == gold_entries_busy);
    assert (gate_fail_valid == gold_fail_valid);
    assert (gate_fail_entry == gold_fail_entry);
    assert (gate_req_valid == gold_req_valid);
    assert (gate_req_entry == gold_req_entry);
    assert (gate_req_gen == gold_req_gen);
    assert (gate_req_line == gold_req_line);
    assert (gate_ev_request == gold_ev_request);
    assert (gate_ev_replay == gold_ev_replay);

    // Keep the spare free and single
    if (gold_spare_valid) begin
      assert ($onehot(gold_spare_onehot));
      assert ((gold_spare_onehot & ~gold_entry_free) == '0);
    end else begin
      assert (gold_spare_onehot == '0);
    end

    // Relate the candidate number of 1.3 to the one-hot pick
    if (gold_candidate_valid) begin
      assert (gold_candidate < ENTRIES);
      assert (gold_candidate_onehot == ENTRIES'(1) << gold_candidate);
    end else begin
      assert (gold_candidate_onehot == '0);
    end
  end

  // Match every entry, and its line and chain fields while it is in use
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    always @* if (started) begin
      assert (gate_g_state_entry_state[entry*3 +: 3] == gold_g_state_entry_state[entry*3 +: 3]);
      assert (gate_g_state_entry_retries[entry*3 +: 3] == gold_g_state_entry_retries[entry*3 +: 3]);
      assert (gate_g_state_entry_age[entry*6 +: 6] == gold_g_state_entry_age[entry*6 +: 6]);
      assert (gate_g_state_entry_due[entry] == gold_g_state_entry_due[entry]);
      assert (gate_g_state_entry_blocked[entry] == gold_g_state_entry_blocked[entry]);
      assert (gate_entry_gen[entry*8 +: 8] == gold_entry_gen[entry*8 +: 8]);
      if (gold_g_state_entry_blocked[entry]) assert (gold_g_state_entry_state[entry*3 +: 3] == 3'd1);
      if (gold_g_state_entry_state[entry*3 +: 3] != 3'd0) begin
        assert (gate_entry_line[entry*32 +: 32] == gold_entry_line[entry*32 +: 32]);
        assert (gate_entry_bank[entry] == gold_entry_bank[entry]);
        assert (gate_entry_head[entry*7 +: 7] == gold_entry_head[entry*7 +: 7]);
        assert (gate_entry_count[entry*8 +: 8] == gold_entry_count[entry*8 +: 8]);
      end
    end
  end
