// Lane error counts, as added to the 1.0 layout
module gse_lane_errors_delta (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        busy_n,
  input  logic        request_write_n,
  input  logic [7:0]  request_address_n,
  input  logic [3:0]  lane_bad_n,
  input  logic [31:0] read_data,
  output logic [31:0] read_data_next
);

  localparam logic [7:0] ADDRESS_LANE_ERRORS = 8'h30;

  logic        access;
  logic        lane_errors_clear;
  logic        lane_errors_read;
  logic [3:0]  lane_error_step;
  logic [31:0] lane_errors;

  // Decode the access from the inverted register outputs of the layout
  assign access = ~busy_n & (~request_address_n == ADDRESS_LANE_ERRORS);
  assign lane_errors_clear = access & ~request_write_n;
  assign lane_errors_read = access & request_write_n;

  // Align each lane's bad frame with its step in DROPS
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_error_step <= '0;
    end else begin
      lane_error_step <= ~lane_bad_n;
    end
  end

  // Count up to 255, clear on write
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_errors
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_errors[8*lane +: 8] <= '0;
      end else if (lane_errors_clear) begin
        lane_errors[8*lane +: 8] <= {7'd0, lane_error_step[lane]};
      end else if (lane_error_step[lane] & (lane_errors[8*lane +: 8] != 8'hFF)) begin
        lane_errors[8*lane +: 8] <= lane_errors[8*lane +: 8] + 8'd1;
      end
    end
  end

  // Add the counts to the read data, which is 0 at this address in the 1.0 logic
  assign read_data_next = read_data | (lane_errors & {32{lane_errors_read}});

endmodule
