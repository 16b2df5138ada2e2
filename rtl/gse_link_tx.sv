// Link transmit
module gse_link_tx (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  input  logic        req_valid,
  input  logic [7:0]  req_entry,
  input  logic [7:0]  req_gen,
  input  logic [31:0] req_line,
  output logic [31:0] tx_data,
  output logic        tx_fclk
);

  logic        request_valid;
  logic [7:0]  request_entry;
  logic [7:0]  request_gen;
  logic [31:0] request_line;
  logic [55:0] word_body;
  logic [7:0]  word_check;
  logic [63:0] word;
  logic [31:0] launch_high_phase;
  logic [31:0] launch_low_phase;
  logic        high_phase_open;
  logic        send_enable;
  logic        send_high_enable;
  logic [31:0] send_high_phase;
  logic [31:0] send_low_phase;

  // Register the request near the pins
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_valid <= 1'b0;
      request_entry <= '0;
      request_gen <= '0;
      request_line <= '0;
    end else begin
      request_valid <= req_valid;
      request_entry <= req_valid ? req_entry : 8'd0;
      request_gen <= req_valid ? req_gen : 8'd0;
      request_line <= req_valid ? req_line : 32'd0;
    end
  end

  // Form the word and its check byte
  assign word_body = {7'd0, request_line, request_gen, request_entry, request_valid};
  assign word_check = word_body[7:0] ^ word_body[15:8] ^ word_body[23:16] ^ word_body[31:24]
                    ^ word_body[39:32] ^ word_body[47:40] ^ word_body[55:48];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word <= '0;
    end else begin
      word <= {word_check, word_body};
    end
  end

  // Launch the low half at the falling edge, ahead of the high phase that
  // shows it, and the high half at the rising edge, ahead of the low phase.
  always_ff @(negedge core_clk) begin
    launch_high_phase <= word[31:0];
  end

  always_ff @(posedge core_clk) begin
    launch_low_phase <= word[63:32];
  end

  // Close the high phase during reset
  // The launch registers have no reset, so a half loaded at the falling edge before a core reset would
  // still reach the pins in the next high phase. This gate closes with the reset at once and opens at the
  // first rising edge after the release, while the high-phase register still holds the cleared word, so
  // it never moves a pin that carries data. The low-phase register loads the cleared word at the first
  // rising edge of the reset and needs no gate.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      high_phase_open <= 1'b0;
    end else begin
      high_phase_open <= 1'b1;
    end
  end

  // Hold the pins low in scan mode
  // The cells select with core_clk itself. With both data inputs held at 0 the pins stay still in shift, so
  // their path from the core_clk pin, far shorter than the tree, never meets the port budgets of that mode.
  assign send_enable = ~scan_mode;
  assign send_high_enable = send_enable & high_phase_open;
  assign send_high_phase = launch_high_phase & {32{send_high_enable}};
  assign send_low_phase = launch_low_phase & {32{send_enable}};

  // Drive the data pins
  for (genvar pin = 0; pin < 32; pin++) begin : g_data
    gse_ddr_out u_ddr_out (
      .clk             (core_clk),
      .high_phase_data (send_high_phase[pin]),
      .low_phase_data  (send_low_phase[pin]),
      .pad             (tx_data[pin])
    );
  end

  // Forward the clock through the same output cell, so it matches the data pins
  gse_ddr_out #(
    .FORWARD_CLOCK (1'b1)
  ) u_ddr_clock (
    .clk             (core_clk),
    .high_phase_data (send_enable),
    .low_phase_data  (1'b0),
    .pad             (tx_fclk)
  );

endmodule
