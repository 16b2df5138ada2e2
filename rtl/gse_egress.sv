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
  logic                    hit_bank;
  logic [ROWTAG_WIDTH-1:0] hit_rowtag;
  logic [BATCH_WIDTH-1:0]  hit_batch;

  // Push into the queue
  logic                    push;
  logic [511:0]            push_data;
  logic [22:0]             push_user;
  logic [BATCH_WIDTH-1:0]  push_batch;
  logic                    push_last;
  logic [TUPLE_BITS-1:0]   push_tuple;

  // Queue behind the output register
  logic [TUPLE_BITS-1:0]   skid [SKID];
  logic [1:0]              skid_write;
  logic [1:0]              skid_read;
  logic [1:0]              skid_count;
  logic                    skid_empty;
  logic                    output_free;
  logic                    skid_push;
  logic                    skid_pop;
  logic                    output_load;
  logic [511:0]            next_data;
  logic                    pop;
  logic [2:0]              used;
  logic                    data_clk;

  // Batch accounting
  logic                    counted;
  logic [BATCH_WIDTH-1:0]  counted_batch;
  logic                    counted_last;
  logic [7:0]              batch_count [BATCHES];
  logic [BATCHES-1:0]      batch_closed;
  logic [BATCHES-1:0]      batch_up;
  logic [BATCHES-1:0]      batch_down;

  // Carry a hit to the cycle its data leaves the macros
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= read_valid;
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
  assign push_data = hit_valid ? (hit_bank ? data_word1 : data_word0) : walk_line;
  assign push_user = hit_valid ? {1'b0, hit_batch, hit_rowtag} : {walk_error, walk_batch, walk_rowtag};

  // Mark the last tuple of a closed batch
  assign push_last = batch_closed[push_batch] & (batch_count[push_batch] == 8'd1);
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
    assign batch_down[batch] = push & (push_batch == BATCH_WIDTH'(batch));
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
        end else if (batch_down[batch] && push_last) begin
          open <= 1'b0;
        end
      end
    end

    assign batch_count[batch] = count;
    assign batch_open[batch] = open;
    assign batch_closed[batch] = closed;
  end

  // Count used and reserved places, at most four
  assign pop = tup_tvalid & tup_tready;
  assign room = (used != 3'd4);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      used <= '0;
    end else begin
      used <= used + 3'(hit_reserve) + 3'(walk_reserve) - 3'(pop);
    end
  end

  // Route the push to the output register or behind it
  assign skid_empty = (skid_count == 2'd0);
  assign output_free = ~tup_tvalid | tup_tready;
  assign skid_push = push & ~(output_free & skid_empty);
  assign skid_pop = output_free & ~skid_empty;
  assign output_load = ~skid_empty | push;

  // Keep each entry a register of its own, because the entries load on separate gated clocks
  // An entry loads only with a tuple that waits behind the output register. Only such a tuple is read out
  // of it, so a push that passes straight into the output register leaves the entries as they are.
  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic skid_load;
    logic skid_clk;
    logic [TUPLE_BITS-1:0] skid_tuple;

    assign skid_load = skid_push & (skid_write == 2'(entry));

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

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // Load the output register
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tup_tvalid <= 1'b0;
      tup_tlast <= 1'b0;
      tup_tuser <= '0;
    end else if (output_free) begin
      tup_tvalid <= output_load;
      if (output_load) begin
        {tup_tlast, tup_tuser} <= skid_empty ? push_tuple[TUPLE_BITS-1:512] : skid[skid_read][TUPLE_BITS-1:512];
      end
    end
  end

  // The line data has no reset and loads only with a tuple, behind a clock gate
  // Between tuples it holds the last one, which tup_tvalid low marks as unused.
  assign next_data = skid_empty ? push_data : skid[skid_read][511:0];

  gse_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (output_free & output_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tup_tdata <= next_data;
  end

endmodule
