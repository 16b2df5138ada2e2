// Register port
module gse_regs (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // Only the REPLAY fields of the write data are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        ev_hit,
  input  logic        ev_alloc,
  input  logic        ev_join,
  input  logic        ev_request,
  input  logic        ev_replay,
  input  logic        ev_fill,
  input  logic [2:0]  ev_drops,
  input  logic        ev_fail,
  input  logic [3:0]  ev_lane_bad,
  input  logic        init_busy,
  input  logic [7:0]  entries_busy,
  input  logic [7:0]  waiters_free,
  output logic [5:0]  replay_timeout,
  output logic [2:0]  retry_limit
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_REPLAY = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_HITS = 8'h10;
  localparam logic [7:0] ADDRESS_ALLOCS = 8'h14;
  localparam logic [7:0] ADDRESS_JOINS = 8'h18;
  localparam logic [7:0] ADDRESS_REQUESTS = 8'h1C;
  localparam logic [7:0] ADDRESS_REPLAYS = 8'h20;
  localparam logic [7:0] ADDRESS_FILLS = 8'h24;
  localparam logic [7:0] ADDRESS_DROPS = 8'h28;
  localparam logic [7:0] ADDRESS_FAILS = 8'h2C;
  localparam logic [7:0] ADDRESS_LANE_ERRORS = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h47534501;
  localparam int COUNTERS = 8;

  logic        idle;
  logic        take;
  logic        busy;
  logic        request_write;
  logic [7:0]  request_address;
  logic [5:0]  request_timeout;
  logic [2:0]  request_retry;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [7:0]  counter_address [COUNTERS];
  logic [31:0] counter_step [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic        replay_write;
  logic        replay_load;
  logic        replay_clk;
  logic [3:0]  lane_error_step;
  logic        lane_errors_clear;
  logic [31:0] lane_errors;
  logic        status_clear;
  logic        error_event;
  logic        error_next;
  logic        error_seen;

  // Add one with the carries formed four bits at a time
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [7:0]  group_all;
    logic [7:0]  group_carry;
    logic [31:0] carry;
    for (int group = 0; group < 8; group++) begin
      group_all[group] = &value[4*group +: 4];
    end
    group_carry[0] = 1'b1;
    for (int group = 1; group < 8; group++) begin
      group_carry[group] = group_carry[group-1] & group_all[group-1];
    end
    for (int position = 0; position < 32; position++) begin
      carry[position] = group_carry[position / 4];
      for (int below = 4 * (position / 4); below < position; below++) begin
        carry[position] = carry[position] & value[below];
      end
    end
    increment = value ^ carry;
  endfunction

  // Take a request while no access is in progress
  assign idle = ~reg_ack & ~busy;
  assign take = reg_req & idle;

  // Capture the request fields in every idle cycle
  // reg_req arrives late from the port, so it reaches only busy. The fields are read only while busy,
  // and busy follows a take, whose fields are the ones captured at that edge.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_timeout <= '0;
      request_retry <= '0;
    end else begin
      busy <= take;
      if (idle) begin
        request_write <= reg_write;
        request_address <= reg_addr;
        request_timeout <= reg_wdata[5:0];
        request_retry <= reg_wdata[10:8];
      end
    end
  end

  assign write_strobe = busy & request_write;

  // Map the counters
  assign counter_address[0] = ADDRESS_HITS;
  assign counter_address[1] = ADDRESS_ALLOCS;
  assign counter_address[2] = ADDRESS_JOINS;
  assign counter_address[3] = ADDRESS_REQUESTS;
  assign counter_address[4] = ADDRESS_REPLAYS;
  assign counter_address[5] = ADDRESS_FILLS;
  assign counter_address[6] = ADDRESS_DROPS;
  assign counter_address[7] = ADDRESS_FAILS;

  assign counter_step[0] = {31'd0, ev_hit};
  assign counter_step[1] = {31'd0, ev_alloc};
  assign counter_step[2] = {31'd0, ev_join};
  assign counter_step[3] = {31'd0, ev_request};
  assign counter_step[4] = {31'd0, ev_replay};
  assign counter_step[5] = {31'd0, ev_fill};
  assign counter_step[6] = {29'd0, ev_drops};
  assign counter_step[7] = {31'd0, ev_fail};

  // Count events. A write clears the counter, and an event in the same cycle
  // is counted after the clear.
  // Open the gates during reset too. The reset needs no clock, but a simulation that starts with the
  // reset already low applies it only at a clock edge.
  // Form the increment ahead of the late event, which then only selects it.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        load;
    logic        counter_clk;
    logic [31:0] counter_next;

    assign clear = write_strobe & (request_address == counter_address[index]);
    assign load = clear | (|counter_step[index]) | ~core_reset_n;

    // Add the DROPS step to the low bits and carry into an increment of the rest
    if (index == 6) begin : g_add
      logic [4:0]  low_sum;
      logic [31:0] high_step;

      assign low_sum = {1'b0, counter[index][3:0]} + 5'(counter_step[index]);
      assign high_step = increment({counter[index][31:4], 4'hF});
      assign counter_next = {low_sum[4] ? high_step[31:4] : counter[index][31:4], low_sum[3:0]};
    end else begin : g_step
      assign counter_next = counter_step[index][0] ? increment(counter[index]) : counter[index];
    end

    gse_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= counter_step[index];
      end else begin
        counter[index] <= counter_next;
      end
    end
  end

  // Count bad frames of each lane
  // The step is registered once, so that a lane's count moves in the same cycle as DROPS for that frame.
  // A write clears all four counts, and an error in the same cycle is counted after the clear.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_error_step <= '0;
    end else begin
      lane_error_step <= ev_lane_bad;
    end
  end

  assign lane_errors_clear = write_strobe & (request_address == ADDRESS_LANE_ERRORS);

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

  // Note an error since STATUS was last written
  // An error in the cycle of a STATUS write wins over the clear.
  assign status_clear = write_strobe & (request_address == ADDRESS_STATUS);
  assign error_event = (|lane_error_step) | ev_fail;
  assign error_next = error_event | (error_seen & ~status_clear);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= error_next;
    end
  end

  // Hold the replay settings
  assign replay_write = write_strobe & (request_address == ADDRESS_REPLAY);
  assign replay_load = replay_write | ~core_reset_n;

  gse_clock_gate u_replay_gate (
    .clk         (core_clk),
    .enable      (replay_load),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      replay_timeout <= 6'h10;
      retry_limit <= 3'd3;
    end else begin
      replay_timeout <= request_timeout;
      retry_limit <= request_retry;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_REPLAY: read_value = {21'd0, retry_limit, 2'd0, replay_timeout};
      ADDRESS_STATUS: read_value = {7'd0, error_seen, waiters_free, entries_busy, 7'd0, init_busy};
      ADDRESS_LANE_ERRORS: read_value = lane_errors;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (request_address == counter_address[index]) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  // Acknowledge one cycle after the request is taken
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= busy;
      reg_rdata <= (busy & ~request_write) ? read_value : 32'd0;
    end
  end

endmodule
