// Frame hand-off invariants

  // Keep the hand-off fields of the cycle before
  reg [7:0] entry_before;
  reg [5:0] row_before;
  reg [7:0] column_before;
  always @(posedge core_clk) begin
    entry_before <= gate_hof_entry;
    row_before <= gate_hof_row;
    column_before <= gate_hof_column;
  end

  // Decode the entry as the fill of 1.3 does
  wire [5:0] row_decoded = (gate_hof_entry[7:3] < 5'd6) ? 6'd1 << gate_hof_entry[7:3] : 6'd0;
  wire [7:0] column_decoded = 8'd1 << gate_hof_entry[2:0];

  // Hold the fields from the cycle before hof_valid on, with the row and column the entry decoded
  always @* if (started && gate_hof_valid) begin
    assert (gate_hof_entry == entry_before);
    assert (gate_hof_row == row_before);
    assert (gate_hof_column == column_before);
    assert (gate_hof_row == row_decoded);
    assert (gate_hof_column == column_decoded);
  end
