// Tuple egress queue and batch completion
module gse_egress
  import gse_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,

  // Accepted indices
  input  logic                    accept,
  input  logic [BATCH_WIDTH-1:0]  accept_batch,
  input  logic                    accept_last,
  output logic [BATCHES-1:0]      batch_open,

  // Slot reservations
  input  logic                    hit_reserve,
  input  logic                    walk_reserve,
  output logic                    room,

  // Hit read in stage 3
  input  logic                    read_valid,
  input  logic                    read_bank,
  input  logic [ROWTAG_WIDTH-1:0] read_rowtag,
  input  logic [BATCH_WIDTH-1:0]  read_batch,
  input  logic [511:0]            data_word0,
  input  logic [511:0]            data_word1,

  // Released tuple
  input  logic                    walk_push,
  input  logic [511:0]            walk_line,
  input  logic [ROWTAG_WIDTH-1:0] walk_rowtag,
  input  logic [BATCH_WIDTH-1:0]  walk_batch,
  input  logic                    walk_error,

  // Tuple stream
  output logic                    tup_tvalid,
  input  logic                    tup_tready,
  output logic [511:0]            tup_tdata,
  output logic [22:0]             tup_tuser,
  output logic                    tup_tlast
);

  localparam int SKID = 3;
  localparam int TUPLE_BITS = 512 + 23 + 1;

  // Stage 4 of a hit
  logic                    hit_valid;
  logic                    hit_line;
  logic                    hit_bank;
  logic [ROWTAG_WIDTH-1:0] hit_rowtag;
  logic [BATCH_WIDTH-1:0]  hit_batch;

  // Push into the queue
  logic                    push;
  logic [511:0]            push_data;
  logic [22:0]             push_user;
  logic [BATCH_WIDTH-1:0]  push_batch;
  logic [BATCHES-1:0]      push_select;
  logic                    push_last;
  logic [TUPLE_BITS-1:0]   push_tuple;

  // Queue behind the output register
  logic [TUPLE_BITS-1:0]   skid [SKID];
  logic [1:0]              skid_write;
  logic [1:0]              skid_read;
  logic [1:0]              skid_count;
  logic                    skid_empty;
  logic                    skid_push_ready;
  logic                    skid_push_stall;
  logic                    skid_pop_ready;
  logic                    skid_pop_stall;
  logic [1:0]              skid_write_step;
  logic [1:0]              skid_read_step;
  logic [1:0]              skid_write_ready;
  logic [1:0]              skid_write_stall;
  logic [1:0]              skid_read_ready;
  logic [1:0]              skid_read_stall;
  logic [1:0]              skid_count_ready;
  logic [1:0]              skid_count_stall;
  logic                    output_load;
  logic                    output_take_stall;
  logic                    output_take;
  logic [23:0]             next_side;
  logic                    side_clk;
  logic [1:0]              skid_count_up;
  logic [1:0]              skid_count_down;
  logic [511:0]            next_data;
  logic [2:0]              used;
  logic [2:0]              used_walk;
  logic [2:0]              used_hit;
  logic [2:0]              used_pop;
  logic [2:0]              used_hit_pop;
  logic [2:0]              used_ready;
  logic [2:0]              used_stall;
  logic                    data_clk;

  // Batch accounting
  logic                    counted;
  logic [BATCH_WIDTH-1:0]  counted_batch;
  logic                    counted_last;
  logic [7:0]              batch_count [BATCHES];
  logic [BATCHES-1:0]      batch_closed;
  logic [BATCHES-1:0]      batch_last;
  logic [BATCHES-1:0]      batch_up;
  logic [BATCHES-1:0]      batch_down;

  // Carry a hit to the cycle its data leaves the macros
  // hit_line is a copy of hit_valid that only selects the line data, so the wide data select
  // does not load the flag that the batch counts wait for.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_valid <= 1'b0;
      hit_line <= 1'b0;
    end else begin
      hit_valid <= read_valid;
      hit_line <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_bank <= read_bank;
    hit_rowtag <= read_rowtag;
    hit_batch <= read_batch;
  end

  // Select the pushed tuple: a hit and a released waiter never push together
  assign push = hit_valid | walk_push;
  assign push_batch = hit_valid ? hit_batch : walk_batch;
  assign push_data = hit_line ? (hit_bank ? data_word1 : data_word0) : walk_line;
  assign push_user = hit_valid ? {1'b0, hit_batch, hit_rowtag} : {walk_error, walk_batch, walk_rowtag};

  // Decode the pushed batch
  always_comb begin
    push_select = '0;
    push_select[push_batch] = 1'b1;
  end

  // Mark the last tuple of a closed batch
  // Each batch keeps its own last flag from its registers, so the late batch number of a released
  // waiter only selects one flag.
  for (genvar batch = 0; batch < BATCHES; batch++) begin : g_last
    assign batch_last[batch] = batch_closed[batch] & (batch_count[batch] == 8'd1);
  end

  assign push_last = |(push_select & batch_last);
  assign push_tuple = {push_last, push_user, push_data};

  // Register the accepted index, which still counts three edges before its own tuple
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      counted <= 1'b0;
      counted_batch <= '0;
      counted_last <= 1'b0;
    end else begin
      counted <= accept;
      counted_batch <= accept_batch;
      counted_last <= accept_last;
    end
  end

  // Count tuples per batch
  for (genvar batch = 0; batch < BATCHES; batch++) begin : g_batch
    assign batch_up[batch] = counted & (counted_batch == BATCH_WIDTH'(batch));
    assign batch_down[batch] = push & push_select[batch];
  end

  // Keep each batch's count and flags behind a clock gate of its own, open while the batch counts up or down
  // and during reset
  for (genvar batch = 0; batch < BATCHES; batch++) begin : g_count
    logic       count_clk;
    logic [7:0] count;
    logic       open;
    logic       closed;

    gse_clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (batch_up[batch] | batch_down[batch] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        count <= '0;
        closed <= 1'b0;
        open <= 1'b0;
      end else begin
        if (batch_up[batch] && !batch_down[batch]) begin
          count <= count + 8'd1;
        end else if (batch_down[batch] && !batch_up[batch]) begin
          count <= count - 8'd1;
        end
        if (batch_up[batch]) begin
          open <= 1'b1;
          closed <= counted_last;
        end else if (batch_down[batch] && batch_last[batch]) begin
          open <= 1'b0;
        end
      end
    end

    assign batch_count[batch] = count;
    assign batch_open[batch] = open;
    assign batch_closed[batch] = closed;
  end

  // Count used and reserved places, at most four
  // A hit reservation and tup_tready both arrive late, so the four counts are formed ahead and they
  // select at the end.
  assign room = (used != 3'd4);
  assign used_walk = used + 3'(walk_reserve);
  assign used_hit = used_walk + 3'd1;
  assign used_pop = used_walk - 3'(tup_tvalid);
  assign used_hit_pop = used_hit - 3'(tup_tvalid);
  assign used_ready = hit_reserve ? used_hit_pop : used_pop;
  assign used_stall = hit_reserve ? used_hit : used_walk;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      used <= '0;
    end else begin
      used <= tup_tready ? used_ready : used_stall;
    end
  end

  // Route the push to the output register or behind it
  // Each control is formed for tup_tready high and low, and the port selects between them at the last gate.
  assign skid_empty = (skid_count == 2'd0);
  assign output_load = ~skid_empty | push;
  assign output_take_stall = ~tup_tvalid & output_load;

  assign skid_push_ready = push & ~skid_empty;
  assign skid_push_stall = push & (tup_tvalid | ~skid_empty);
  assign skid_pop_ready = ~skid_empty;
  assign skid_pop_stall = ~tup_tvalid & ~skid_empty;

  // Keep each entry a register of its own, because the entries load on separate gated clocks
  // An entry loads only with a tuple that waits behind the output register. Only such a tuple is read out
  // of it, so a push that passes straight into the output register leaves the entries as they are.
  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic skid_at;
    logic skid_load;
    logic skid_clk;
    logic [TUPLE_BITS-1:0] skid_tuple;

    assign skid_at = (skid_write == 2'(entry));
    assign skid_load = tup_tready ? (skid_push_ready & skid_at) : (skid_push_stall & skid_at);

    gse_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_tuple <= push_tuple;
    end

    assign skid[entry] = skid_tuple;
  end

  // Step the queue pointers and count
  assign skid_write_step = (skid_write == 2'(SKID - 1)) ? 2'd0 : skid_write + 2'd1;
  assign skid_read_step = (skid_read == 2'(SKID - 1)) ? 2'd0 : skid_read + 2'd1;
  assign skid_write_ready = skid_push_ready ? skid_write_step : skid_write;
  assign skid_write_stall = skid_push_stall ? skid_write_step : skid_write;
  assign skid_read_ready = skid_pop_ready ? skid_read_step : skid_read;
  assign skid_read_stall = skid_pop_stall ? skid_read_step : skid_read;
  assign skid_count_up = skid_count + 2'd1;
  assign skid_count_down = skid_count - 2'd1;
  assign skid_count_ready = (skid_push_ready == skid_pop_ready) ? skid_count
                          : (skid_push_ready ? skid_count_up : skid_count_down);
  assign skid_count_stall = (skid_push_stall == skid_pop_stall) ? skid_count
                          : (skid_push_stall ? skid_count_up : skid_count_down);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      skid_write <= tup_tready ? skid_write_ready : skid_write_stall;
      skid_read <= tup_tready ? skid_read_ready : skid_read_stall;
      skid_count <= tup_tready ? skid_count_ready : skid_count_stall;
    end
  end

  // Load the output register
  assign output_take = tup_tready ? output_load : output_take_stall;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tup_tvalid <= 1'b0;
    end else begin
      tup_tvalid <= tup_tready ? output_load : (tup_tvalid | output_load);
    end
  end

  // Load the side fields behind a clock gate, so tup_tready reaches only the gate
  // Open the gate during reset too. The reset needs no clock, but a simulation that starts with the
  // reset already low applies it only at a clock edge.
  assign next_side = skid_empty ? push_tuple[TUPLE_BITS-1:512] : skid[skid_read][TUPLE_BITS-1:512];

  gse_clock_gate u_side_gate (
    .clk         (core_clk),
    .enable      (~core_reset_n | output_take),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tup_tlast <= 1'b0;
      tup_tuser <= '0;
    end else begin
      {tup_tlast, tup_tuser} <= next_side;
    end
  end

  // The line data has no reset and loads only with a tuple, behind a clock gate
  // Between tuples it holds the last one, which tup_tvalid low marks as unused.
  assign next_data = skid_empty ? push_data : skid[skid_read][511:0];

  gse_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (output_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tup_tdata <= next_data;
  end

endmodule
