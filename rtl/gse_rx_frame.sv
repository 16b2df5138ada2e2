// Receive frame unit
module gse_rx_frame #(
  parameter int ENTRIES = 44,
  parameter int ROWS = (ENTRIES + 7) / 8
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         lane_reset,
  input  logic [2:0]   beat_valid,
  input  logic [95:0]  beat_data,
  input  logic [2:0]   beat_frame,
  input  logic [2:0]   beat_perr,
  output logic         hof_valid,
  output logic [7:0]   hof_entry,
  output logic [ROWS-1:0] hof_row,
  output logic [7:0]   hof_column,
  output logic [7:0]   hof_gen,
  output logic [511:0] hof_data,
  input  logic         hof_take,
  output logic         ev_bad,
  output logic         ev_lost
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;
  localparam logic [31:0] CRC_PRESET = 32'hFFFFFFFF;

  // Advance the CRC by one beat, bit 31 first
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int index = 31; index >= 0; index--) begin
      feedback = value[31] ^ data[index];
      value = {value[30:0], 1'b0};
      if (feedback) begin
        value = value ^ CRC_POLYNOMIAL;
      end
    end
    crc_beat = value;
  endfunction

  // Build the row of one CRC bit over {crc, beat a, beat b, beat c}
  function automatic logic [127:0] group_row(input logic [4:0] bit_index);
    logic [127:0] row;
    logic [127:0] unit;
    logic [31:0]  value;
    for (int column = 0; column < 128; column++) begin
      unit = 128'd1 << column;
      value = crc_beat(crc_beat(crc_beat(unit[127:96], unit[95:64]), unit[63:32]), unit[31:0]);
      row[column] = value[bit_index];
    end
    group_row = row;
  endfunction

  logic         in_frame;
  logic [17:0]  position;
  logic [2:0]   third;
  logic         frame_bad;
  logic [7:0]   frame_entry;
  logic [7:0]   frame_gen;
  logic [511:0] line;
  logic [511:0] line_next;
  logic [31:0]  hold_first;
  logic [31:0]  hold_second;

  logic [31:0]  slot_data [3];
  logic [2:0]   frame_bit;
  logic [2:0]   header;
  logic [2:0]   data_beat;
  logic         fits_one;
  logic         fits_two;
  logic [2:0]   continuing;
  logic [2:0]   truncate;
  logic         first_at_one;
  logic         first_at_two;
  logic         second_at_two;
  logic [2:0]   complete_at;
  logic         complete;
  logic         complete_bad;
  logic [2:0]   group_end_at;
  logic         group_end;
  logic [1:0]   group_slot;
  logic         in_frame_next;
  logic [17:0]  position_next;
  logic [2:0]   third_next;
  logic         frame_bad_next;
  logic         hof_free;
  logic         deferred;
  logic         late_load;
  logic [31:0]  saved_first;
  logic [7:0]   saved_entry;
  logic [7:0]   saved_gen;
  logic [7:0]   entry_next;
  logic         hof_load;
  logic         hof_field_load;

  logic         group_valid;
  logic         group_first;
  logic         group_last;
  logic [31:0]  group_a;
  logic [31:0]  group_b;
  logic [31:0]  group_c;
  logic         check_loaded;
  logic         check_bad;
  logic [1:0]   truncated_seen;

  logic [31:0]  crc;
  logic [127:0] crc_input;
  logic [31:0]  crc_next;
  logic         verdict_pending;
  logic         verdict_loaded;
  logic         verdict_bad;
  logic [1:0]   truncated_late;
  logic [2:0]   drops_pending;
  logic [3:0]   drops_total;
  logic         drop_report;
  logic         frame_good;
  logic         frame_lost;
  logic         frame_dropped;

  logic [15:0]  line_write;
  logic         saved_clk;
  logic [31:0]  line_words [16];
  logic         hold_first_load;
  logic         hold_second_load;
  logic         header_load;
  logic         hold_first_clk;
  logic         hold_second_clk;
  logic         header_clk;
  logic         group_clk;
  logic         hof_clk;
  logic         hof_field_clk;
  logic         crc_clk;

  // Split the slots. Valid slots are always packed from slot 0.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign slot_data[slot] = beat_data[32*slot +: 32];
  end

  // Classify the beats. The open frame keeps its position one-hot and its
  // position mod 3 apart, so every slot decodes from flops and no adder
  // lies on the path.
  assign frame_bit = beat_valid & beat_frame;
  assign header = frame_bit & ~beat_perr;
  assign data_beat = beat_valid & ~beat_frame;

  // Continue the open frame in the slots ahead of any frame bit
  assign fits_one = ~position[17];
  assign fits_two = ~position[17] & ~position[16];
  assign continuing[0] = data_beat[0] & in_frame;
  assign continuing[1] = data_beat[1] & ~frame_bit[0] & in_frame & fits_one;
  assign continuing[2] = data_beat[2] & ~frame_bit[0] & ~frame_bit[1] & in_frame & fits_two;

  // Truncate an open frame at any frame bit, good parity or not
  assign truncate[0] = frame_bit[0] & in_frame;
  assign truncate[1] = frame_bit[1] & (frame_bit[0] ? header[0] : (in_frame & fits_one));
  assign truncate[2] = frame_bit[2] & (frame_bit[1] ? header[1] : (frame_bit[0] ? header[0] : (in_frame & fits_two)));

  // Place the beats that follow a header in the same cycle
  assign first_at_one = header[0] & data_beat[1];
  assign first_at_two = header[1] & data_beat[2];
  assign second_at_two = header[0] & data_beat[1] & data_beat[2];

  // Close the frame at beat 17
  assign complete_at = continuing & {position[15], position[16], position[17]};
  assign complete = |complete_at;
  assign complete_bad = frame_bad | |(continuing & beat_perr);

  // Find the slot that closes a CRC group of three beats
  assign group_end_at = continuing & {third[0], third[1], third[2]};
  assign group_end = (|group_end_at) | second_at_two;

  always_comb begin
    if (group_end_at[0]) begin
      group_slot = 2'd0;
    end else if (group_end_at[1]) begin
      group_slot = 2'd1;
    end else begin
      group_slot = 2'd2;
    end
  end

  // Step the frame state
  always_comb begin
    if (frame_bit[2]) begin
      in_frame_next = header[2];
      position_next = 18'd1 << 1;
      third_next = 3'b010;
      frame_bad_next = 1'b0;
    end else if (frame_bit[1]) begin
      in_frame_next = header[1];
      position_next = data_beat[2] ? (18'd1 << 2) : (18'd1 << 1);
      third_next = data_beat[2] ? 3'b100 : 3'b010;
      frame_bad_next = data_beat[2] & beat_perr[2];
    end else if (frame_bit[0]) begin
      in_frame_next = header[0];
      position_next = data_beat[2] ? (18'd1 << 3) : (data_beat[1] ? (18'd1 << 2) : (18'd1 << 1));
      third_next = data_beat[2] ? 3'b001 : (data_beat[1] ? 3'b100 : 3'b010);
      frame_bad_next = |(data_beat[2:1] & beat_perr[2:1]);
    end else begin
      in_frame_next = in_frame & ~complete;
      frame_bad_next = complete_bad;
      if (continuing[2]) begin
        position_next = position << 3;
        third_next = third;
      end else if (continuing[1]) begin
        position_next = position << 2;
        third_next = {third[0], third[2:1]};
      end else if (continuing[0]) begin
        position_next = position << 1;
        third_next = {third[1:0], third[2]};
      end else begin
        position_next = position;
        third_next = third;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_frame <= 1'b0;
      position <= '0;
      third <= '0;
      frame_bad <= 1'b0;
    end else if (lane_reset) begin
      in_frame <= 1'b0;
      position <= '0;
      third <= '0;
      frame_bad <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      position <= position_next;
      third <= third_next;
      frame_bad <= frame_bad_next;
    end
  end

  // Write data beats into the line, the beats behind a header last
  always_comb begin
    line_next = line;
    for (int beat = 0; beat < 16; beat++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (beat + 1 - slot >= 1 && continuing[slot] && position[beat+1-slot]) begin
          line_next[32*beat +: 32] = slot_data[slot];
        end
      end
    end
    if (first_at_one) begin
      line_next[31:0] = slot_data[1];
    end
    if (first_at_two) begin
      line_next[31:0] = slot_data[2];
    end
    if (second_at_two) begin
      line_next[63:32] = slot_data[2];
    end
  end

  // Mark the words that a beat writes
  always_comb begin
    line_write = '0;
    for (int beat = 0; beat < 16; beat++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (beat + 1 - slot >= 1 && continuing[slot] && position[beat+1-slot]) begin
          line_write[beat] = 1'b1;
        end
      end
    end
    if (first_at_one || first_at_two) begin
      line_write[0] = 1'b1;
    end
    if (second_at_two) begin
      line_write[1] = 1'b1;
    end
  end

  // Give each word of the line its own clock gate, so that only the words written take the clock
  for (genvar word = 0; word < 16; word++) begin : g_line
    logic        word_clk;
    logic [31:0] word_value;

    gse_clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (line_write[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= line_next[32*word +: 32];
    end

    assign line_words[word] = word_value;
  end

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = line_words[word];
    end
  end

  // Keep the first two beats of the open CRC group
  assign hold_first_load = (continuing[0] & third[0]) | (continuing[1] & third[2]) | (continuing[2] & third[1])
                         | (|header);
  assign hold_second_load = (continuing[0] & third[1]) | (continuing[1] & third[0]) | (continuing[2] & third[2])
                          | first_at_one | first_at_two;

  gse_clock_gate u_hold_first_gate (
    .clk         (core_clk),
    .enable      (hold_first_load),
    .test_enable (scan_en),
    .gated_clk   (hold_first_clk)
  );

  gse_clock_gate u_hold_second_gate (
    .clk         (core_clk),
    .enable      (hold_second_load),
    .test_enable (scan_en),
    .gated_clk   (hold_second_clk)
  );

  always_ff @(posedge hold_first_clk) begin
    if (continuing[0] & third[0]) begin
      hold_first <= slot_data[0];
    end
    if (continuing[1] & third[2]) begin
      hold_first <= slot_data[1];
    end
    if (continuing[2] & third[1]) begin
      hold_first <= slot_data[2];
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (header[slot]) begin
        hold_first <= slot_data[slot];
      end
    end
  end

  always_ff @(posedge hold_second_clk) begin
    if (continuing[0] & third[1]) begin
      hold_second <= slot_data[0];
    end
    if (continuing[1] & third[0]) begin
      hold_second <= slot_data[1];
    end
    if (continuing[2] & third[2]) begin
      hold_second <= slot_data[2];
    end
    if (first_at_one) begin
      hold_second <= slot_data[1];
    end
    if (first_at_two) begin
      hold_second <= slot_data[2];
    end
  end

  // Keep the header fields
  assign header_load = |header;

  gse_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (header[slot]) begin
        frame_entry <= slot_data[slot][7:0];
        frame_gen <= slot_data[slot][15:8];
      end
    end
  end

  // Gather a complete group for the CRC
  gse_clock_gate u_group_gate (
    .clk         (core_clk),
    .enable      (group_end),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_first <= second_at_two | (group_end_at[0] & position[2]) | (group_end_at[1] & position[1]);
    group_last <= complete;
    group_a <= (group_slot == 2'd2) ? slot_data[0] : hold_first;
    group_b <= (group_slot == 2'd0) ? hold_second : ((group_slot == 2'd1) ? slot_data[0] : slot_data[1]);
    group_c <= slot_data[group_slot];
  end

  // Load the hand-off register when the last beat arrives, before the CRC
  // verdict, because the next frame overwrites the line at once. If the register
  // is still full then, the load waits one cycle for the fill to take it.
  assign hof_free = ~hof_valid | hof_take;
  assign late_load = deferred & hof_free;
  assign hof_load = (complete & hof_free) | late_load;

  // Open the gate of the fields during reset too. The reset needs no clock, but a simulation that
  // starts with the reset already low applies it only at a clock edge.
  assign hof_field_load = hof_load | ~core_reset_n;

  // Keep the first beat and the header fields one cycle longer, since a header in
  // the last beat's cycle replaces them. The other beats stay in the line register.
  // Only a load that waits reads them, so they load only when the load has to wait.
  gse_clock_gate u_saved_gate (
    .clk         (core_clk),
    .enable      (complete & ~hof_free),
    .test_enable (scan_en),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_first <= line[31:0];
    saved_entry <= frame_entry;
    saved_gen <= frame_gen;
  end

  gse_clock_gate u_hof_gate (
    .clk         (core_clk),
    .enable      (hof_load),
    .test_enable (scan_en),
    .gated_clk   (hof_clk)
  );

  always_ff @(posedge hof_clk) begin
    if (complete & hof_free) begin
      hof_data <= {line_next[511:448], line[447:0]};
    end else begin
      hof_data <= {line[511:32], saved_first};
    end
  end

  gse_clock_gate u_hof_field_gate (
    .clk         (core_clk),
    .enable      (hof_field_load),
    .test_enable (scan_en),
    .gated_clk   (hof_field_clk)
  );

  always_ff @(posedge hof_field_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hof_entry <= '0;
      hof_gen <= '0;
    end else if (complete & hof_free) begin
      hof_entry <= frame_entry;
      hof_gen <= frame_gen;
    end else begin
      hof_entry <= saved_entry;
      hof_gen <= saved_gen;
    end
  end

  // Predecode the entry for the fill as the fields load
  // The fill decodes 8 * hof_row + hof_column with one AND gate, and an entry of ENTRIES or more sets no row.
  // The source follows the deferred register, because complete comes late from the lanes. A late load never
  // meets a completion, as a frame takes at least six cycles. The fill reads these only while hof_valid is
  // set, so they need no reset.
  assign entry_next = deferred ? saved_entry : frame_entry;

  always_ff @(posedge hof_field_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      hof_row[row] <= (entry_next[7:3] == 5'(row));
    end
    for (int column = 0; column < 8; column++) begin
      hof_column[column] <= (entry_next[2:0] == 3'(column));
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      group_valid <= 1'b0;
      check_loaded <= 1'b0;
      deferred <= 1'b0;
      check_bad <= 1'b0;
      truncated_seen <= '0;
    end else if (lane_reset) begin
      group_valid <= 1'b0;
      check_loaded <= 1'b0;
      deferred <= 1'b0;
      check_bad <= 1'b0;
      truncated_seen <= '0;
    end else begin
      group_valid <= group_end;
      check_loaded <= complete & hof_free;
      deferred <= complete & ~hof_free;
      check_bad <= complete_bad;
      truncated_seen <= {1'b0, truncate[0]} + {1'b0, truncate[1]} + {1'b0, truncate[2]};
    end
  end

  // Run the CRC over all 18 beats, three a cycle. Taking the check beat in
  // too leaves zero for a good frame, which is the same test as comparing
  // beat 17 with the CRC of beats 0 to 16.
  assign crc_input = {group_first ? CRC_PRESET : crc, group_a, group_b, group_c};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_crc
    localparam logic [127:0] ROW = group_row(5'(bit_index));
    assign crc_next[bit_index] = ^(crc_input & ROW);
  end

  gse_clock_gate u_crc_gate (
    .clk         (core_clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  // Hold the frame's flags while the last group passes the CRC
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      verdict_pending <= 1'b0;
      verdict_loaded <= 1'b0;
      verdict_bad <= 1'b0;
      truncated_late <= '0;
    end else if (lane_reset) begin
      verdict_pending <= 1'b0;
      verdict_loaded <= 1'b0;
      verdict_bad <= 1'b0;
      truncated_late <= '0;
    end else begin
      verdict_pending <= group_valid & group_last;
      verdict_loaded <= check_loaded | late_load;
      verdict_bad <= check_bad;
      truncated_late <= truncated_seen;
    end
  end

  // Decide on the frame
  assign frame_good = (crc == 32'd0) & ~verdict_bad;
  assign frame_lost = verdict_pending & frame_good & ~verdict_loaded;
  assign frame_dropped = verdict_pending & ~frame_good;

  // Report at most one drop a cycle. Frames shorter than three beats can
  // drop several at once, so the excess waits in a small saturating count.
  assign drops_total = {1'b0, drops_pending} + {3'd0, frame_dropped} + {2'd0, truncated_late};
  assign drop_report = (drops_total != 4'd0) & ~frame_lost;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hof_valid <= 1'b0;
      drops_pending <= '0;
      ev_bad <= 1'b0;
      ev_lost <= 1'b0;
    end else if (lane_reset) begin
      hof_valid <= 1'b0;
      drops_pending <= '0;
      ev_bad <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      if (verdict_pending & verdict_loaded) begin
        hof_valid <= frame_good;
      end else if (hof_take) begin
        hof_valid <= 1'b0;
      end
      if (drops_total - {3'd0, drop_report} > 4'd7) begin
        drops_pending <= 3'd7;
      end else begin
        drops_pending <= 3'(drops_total - {3'd0, drop_report});
      end
      ev_bad <= drop_report;
      ev_lost <= frame_lost;
    end
  end

endmodule
