// Receive lane
module gse_rx_lane (
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_frame,
  input  logic        rx_parity,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic [2:0]  beat_valid,
  output logic [95:0] beat_data,
  output logic [2:0]  beat_frame,
  output logic [2:0]  beat_perr,
  output logic        lane_reset
);

  logic        lane_clk;
  logic        lane_reset_in_n;
  logic        lane_reset_n;

  logic [33:0] capture_rise;
  logic [33:0] capture_fall;
  logic [33:0] pair_early;
  logic [33:0] pair_late;
  logic        pair_valid;
  logic        early_perr;
  logic        late_perr;

  logic        second_half;
  logic        group_odd;
  logic [21:0] held_beat;
  logic        held_perr;
  logic [45:0] word_first;
  logic [45:0] word_second;
  logic [45:0] word_third;
  logic        even_write;
  logic        odd_write;
  logic [4:0]  even_address;
  logic [4:0]  odd_address;
  logic        write_even_enable;
  logic [4:0]  write_even_address;
  logic [45:0] write_even_data;
  logic        write_odd_enable;
  logic [4:0]  write_odd_address;
  logic [45:0] write_odd_data;
  logic [5:0]  write_pair;
  logic [5:0]  write_pair_next;
  logic [5:0]  write_gray;

  logic [5:0]  pair_gray;
  logic        rx_reset_seen_n;
  logic [5:0]  read_pair;
  logic [5:0]  read_pair_next;
  logic [5:0]  read_gray;
  logic        read_now;
  logic        read_valid;
  logic [45:0] read_even;
  logic [45:0] read_odd;
  logic [1:0]  unpack_phase;
  logic [21:0] residue;
  logic [32:0] unpack_beat [3];
  logic [2:0]  unpack_perr;
  logic [2:0]  unpack_valid;
  logic        unpack_clk;

  // Select the lane clock
  gse_clock_mux u_clock_mux (
    .clk0    (rx_fclk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (lane_clk)
  );

  // Reset the lane side from either reset pin
  assign lane_reset_in_n = rx_rst_n & core_rst_n;

  gse_reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .reset_in_n  (lane_reset_in_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_n)
  );

  // Capture the pins at the rising edge. Each capture register stands in its
  // own block, so that layout can place it by the pins on its own clock tree.
  always_ff @(posedge lane_clk) begin
    capture_rise <= {rx_parity, rx_frame, rx_data};
  end

  // Capture the pins at the falling edge
  always_ff @(negedge lane_clk) begin
    capture_fall <= {rx_parity, rx_frame, rx_data};
  end

  // Pair the two beats of one period, the rising-edge beat first
  always_ff @(posedge lane_clk) begin
    pair_early <= capture_rise;
    pair_late <= capture_fall;
  end

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= 1'b1;
    end
  end

  // Check odd parity over data, frame and parity
  assign early_perr = ~^pair_early;
  assign late_perr = ~^pair_late;

  // Pack four beats into three words, two beats a cycle
  assign word_first = {1'b0, early_perr, pair_late[10:0], pair_early[32:0]};
  assign word_second = {1'b0, held_perr, pair_early[21:0], held_beat};
  assign word_third = {late_perr, early_perr, pair_late[32:0], pair_early[32:22]};

  // Word j goes to buffer j mod 2, so the group parity picks the buffer
  assign even_write = pair_valid & (second_half | ~group_odd);
  assign odd_write = pair_valid & (second_half | group_odd);

  always_ff @(posedge lane_clk) begin
    if (pair_valid & ~second_half) begin
      held_beat <= pair_late[32:11];
      held_perr <= late_perr;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (even_write) begin
      write_even_address <= even_address;
      write_even_data <= !second_half ? word_first : (group_odd ? word_second : word_third);
    end
    if (odd_write) begin
      write_odd_address <= odd_address;
      write_odd_data <= !second_half ? word_first : (group_odd ? word_third : word_second);
    end
  end

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      second_half <= 1'b0;
      group_odd <= 1'b0;
      even_address <= '0;
      odd_address <= '0;
      write_even_enable <= 1'b0;
      write_odd_enable <= 1'b0;
    end else begin
      if (pair_valid) begin
        second_half <= ~second_half;
      end
      if (pair_valid & second_half) begin
        group_odd <= ~group_odd;
      end
      if (even_write) begin
        even_address <= even_address + 5'd1;
      end
      if (odd_write) begin
        odd_address <= odd_address + 5'd1;
      end
      write_even_enable <= even_write;
      write_odd_enable <= odd_write;
    end
  end

  // Count a pair at the edge that writes its odd word
  assign write_pair_next = write_pair + 6'd1;

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      write_pair <= '0;
      write_gray <= '0;
    end else if (write_odd_enable) begin
      write_pair <= write_pair_next;
      write_gray <= write_pair_next ^ (write_pair_next >> 1);
    end
  end

  // Buffer the even and odd words
  gse_rf_elastic u_buffer_even (
    .write_clk     (lane_clk),
    .write_enable  (write_even_enable),
    .write_address (write_even_address),
    .write_data    (write_even_data),
    .read_clk      (core_clk),
    .read_enable   (read_now),
    .read_address  (read_pair[4:0]),
    .read_data     (read_even),
    .scan_mode     (scan_mode)
  );

  gse_rf_elastic u_buffer_odd (
    .write_clk     (lane_clk),
    .write_enable  (write_odd_enable),
    .write_address (write_odd_address),
    .write_data    (write_odd_data),
    .read_clk      (core_clk),
    .read_enable   (read_now),
    .read_address  (read_pair[4:0]),
    .read_data     (read_odd),
    .scan_mode     (scan_mode)
  );

  // Bring the pair pointer into the core clock
  gse_sync #(
    .STAGES (3),
    .WIDTH  (6)
  ) u_pair_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (pair_gray)
  );

  // Bring the lane reset into the core clock. Two stages against the
  // pointer's three make the reset arrive no later than the pointer jump
  // it causes.
  gse_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_rx_reset_sync (
    .clk      (core_clk),
    .data_in  (rx_rst_n),
    .data_out (rx_reset_seen_n)
  );

  // Pass the pin through while scan shifts
  assign lane_reset = scan_mode ? ~rx_rst_n : ~rx_reset_seen_n;

  // Read one pair a cycle while the buffer holds one
  assign read_now = (pair_gray != read_gray) & ~lane_reset;
  assign read_pair_next = read_pair + 6'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pair <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (lane_reset) begin
      read_pair <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (read_now) begin
        read_pair <= read_pair_next;
        read_gray <= read_pair_next ^ (read_pair_next >> 1);
      end
      read_valid <= read_now;
    end
  end

  // Unpack the pair by its place in the six-word cycle
  always_comb begin
    case (unpack_phase)
      2'd1: begin
        unpack_beat[0] = {read_even[10:0], residue};
        unpack_beat[1] = read_even[43:11];
        unpack_beat[2] = read_odd[32:0];
        unpack_perr = {read_odd[44], read_even[45], read_even[44]};
        unpack_valid = 3'b111;
      end
      2'd2: begin
        unpack_beat[0] = {read_even[21:0], residue[10:0]};
        unpack_beat[1] = {read_odd[10:0], read_even[43:22]};
        unpack_beat[2] = read_odd[43:11];
        unpack_perr = {read_odd[45], read_odd[44], read_even[44]};
        unpack_valid = 3'b111;
      end
      default: begin
        unpack_beat[0] = read_even[32:0];
        unpack_beat[1] = {read_odd[21:0], read_even[43:33]};
        unpack_beat[2] = read_odd[43:11];
        unpack_perr = {1'b0, read_odd[44], read_even[44]};
        unpack_valid = 3'b011;
      end
    endcase
  end

  gse_clock_gate u_unpack_gate (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    residue <= (unpack_phase == 2'd1) ? {11'd0, read_odd[43:33]} : read_odd[43:22];
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      unpack_phase <= 2'd0;
      beat_valid <= 3'b000;
    end else if (lane_reset) begin
      unpack_phase <= 2'd0;
      beat_valid <= 3'b000;
    end else begin
      if (read_valid) begin
        unpack_phase <= (unpack_phase == 2'd2) ? 2'd0 : unpack_phase + 2'd1;
      end
      beat_valid <= read_valid ? unpack_valid : 3'b000;
    end
  end

  // Hand the beats to the frame unit, oldest in slot 0
  always_ff @(posedge unpack_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      beat_data[32*slot +: 32] <= unpack_beat[slot][31:0];
      beat_frame[slot] <= unpack_beat[slot][32];
      beat_perr[slot] <= unpack_perr[slot];
    end
  end

endmodule
