// Frame unit invariants

  // Number the set bit of the one-hot position
  function automatic int position_index(input [17:0] position);
    position_index = 0;
    for (int index = 0; index < 18; index++) if (position[index]) position_index = index;
  endfunction
  wire [4:0] gold_index = 5'(position_index(gold_position));

  // Match the registers with a reset
  always @* if (started) begin
    assert ($onehot0(gold_position));
    assert (gate_in_frame == gold_in_frame);
    assert (gate_position == gold_position);
    assert (gate_third == gold_third);
    assert (gate_frame_bad == gold_frame_bad);
    assert (gate_group_valid == gold_group_valid);
    assert (gate_check_loaded == gold_check_loaded);
    assert (gate_deferred == gold_deferred);
    assert (gate_check_bad == gold_check_bad);
    assert (gate_truncated_seen == gold_truncated_seen);
    assert (gate_verdict_pending == gold_verdict_pending);
    assert (gate_verdict_loaded == gold_verdict_loaded);
    assert (gate_verdict_bad == gold_verdict_bad);
    assert (gate_truncated_late == gold_truncated_late);
    assert (gate_drops_pending == gold_drops_pending);
    assert (gate_hof_valid == gold_hof_valid);
    assert (gate_hof_entry == gold_hof_entry);
    assert (gate_hof_gen == gold_hof_gen);
    assert (gate_ev_bad == gold_ev_bad);
    assert (gate_ev_lost == gold_ev_lost);
  end

  // Match the open frame: header fields, the words written so far and the beats of the open group
  always @* if (started && gold_in_frame) begin
    assert (gold_position != 0 && !gold_position[0]);
    assert (gold_third == ((gold_index % 3 == 1) ? 3'b010 : (gold_index % 3 == 2) ? 3'b100 : 3'b001));
    assert (gate_frame_entry == gold_frame_entry);
    assert (gate_frame_gen == gold_frame_gen);
    if (gold_third[1] || gold_third[2]) assert (gate_hold_first == gold_hold_first);
    if (gold_third[2]) assert (gate_hold_second == gold_hold_second);
    if (gold_index >= 3 && !(gold_group_valid && gold_group_first)) assert (gate_crc == gold_crc);
  end
  for (genvar word = 0; word < 16; word++) begin : g_word
    always @* if (started) begin
      if (gold_in_frame && gold_index >= word + 2)
        assert (gate_g_line_word_value[word*32 +: 32] == gold_g_line_word_value[word*32 +: 32]);
      if (gold_deferred && word >= 1)
        assert (gate_g_line_word_value[word*32 +: 32] == gold_g_line_word_value[word*32 +: 32]);
    end
  end

  // Match the CRC group, the waiting load and the hand-off, which the fill reads one cycle after the take
  reg valid_before;
  always @(posedge core_clk) valid_before <= gold_hof_valid;
  always @* if (started) begin
    if (gold_group_valid) begin
      assert (gate_group_first == gold_group_first);
      assert (gate_group_last == gold_group_last);
      assert (gate_group_a == gold_group_a);
      assert (gate_group_b == gold_group_b);
      assert (gate_group_c == gold_group_c);
      if (!gold_group_first) assert (gate_crc == gold_crc);
    end
    if (gold_verdict_pending) assert (gate_crc == gold_crc);
    if (gold_deferred) begin
      assert (gate_saved_first == gold_saved_first);
      assert (gate_saved_entry == gold_saved_entry);
      assert (gate_saved_gen == gold_saved_gen);
    end
    if (gold_hof_valid || valid_before || gold_check_loaded || gold_verdict_loaded)
      assert (gate_hof_data == gold_hof_data);
  end
