// Fill invariants
  localparam int ENTRIES = 44;

  // Keep the hand-off fields of the cycle before
  reg [31:0] entry_before;
  reg [23:0] row_before;
  reg [31:0] column_before;
  reg [3:0] valid_before;
  always @(posedge core_clk) begin
    entry_before <= hof_entry;
    row_before <= hof_row;
    column_before <= hof_column;
    valid_before <= hof_valid;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    wire [7:0] entry = hof_entry[lane*8 +: 8];
    wire [5:0] row = hof_row[lane*6 +: 6];
    wire [7:0] column = hof_column[lane*8 +: 8];
    wire [5:0] row_decoded = (entry[7:3] < 5'd6) ? 6'd1 << entry[7:3] : 6'd0;
    wire [7:0] column_decoded = 8'd1 << entry[2:0];
    wire [ENTRIES-1:0] select;
    for (genvar index = 0; index < ENTRIES; index++) begin : g_select
      assign select[index] = row[index / 8] & column[index % 8];
    end

    // Take the data of each form's frame units alike while a hand-off is offered and one cycle after (frame_pair)
    always @* if (started && (hof_valid[lane] || valid_before[lane]))
      assume (hof_data_new[lane*512 +: 512] == hof_data[lane*512 +: 512]);

    // Take the frame unit's hand-off as proved for release 2.0 (frame_handoff)
    always @* if (started && hof_valid[lane]) begin
      assume (entry == entry_before[lane*8 +: 8]);
      assume (row == row_before[lane*6 +: 6]);
      assume (column == column_before[lane*8 +: 8]);
      assume (row == row_decoded);
      assume (column == column_decoded);
    end

    // Match the lane's checks and the 1.3 select copy while its hand-off is offered
    always @* if (started && hof_valid[lane]) begin
      assert (gate_lane_check[lane] == gold_lane_check[lane]);
      assert (gate_lane_bank_hold[lane*2 +: 2] == gold_lane_bank_hold[lane*2 +: 2]);
      assert (gold_lane_select[lane*ENTRIES +: ENTRIES] == select);
    end
  end

  // Match the choice and the write
  always @* if (started) begin
    assert (gate_hof_take == gold_hof_take);
    assert (gate_write_valid == gold_write_valid);
    assert (gate_write_lane == gold_write_lane);
    assert (gate_last_lane == gold_last_lane);
    assert (gate_stale_late == gold_stale_late);
    assert (gate_write_entry == gold_write_entry);
    assert (gate_ev_fill == gold_ev_fill);
    assert (gate_ev_drops == gold_ev_drops);
    if (gold_write_valid) begin
      assert (gate_write_select == gold_write_select);
      assert (gate_write_bank == gold_write_bank);
    end
  end
