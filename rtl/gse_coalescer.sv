// Miss-status entries and request select
module gse_coalescer
  import gse_pkg::*;
#(
  parameter int ENTRIES = 44
) (
  input  logic                               core_clk,
  input  logic                               core_reset_n,
  input  logic                               scan_en,

  // Allocation and join from stage 2
  input  logic                               alloc,
  input  logic [31:0]                        alloc_line,
  input  logic                               alloc_bank,
  input  logic [ENTRIES-1:0]                 join_target,
  input  logic [SLOT_WIDTH-1:0]              slot,
  output logic                               spare_valid,
  output logic [ENTRIES-1:0]                 spare_onehot,

  // Fill and retire
  input  logic                               fill_done,
  input  logic [ENTRY_WIDTH-1:0]             fill_entry,
  input  logic                               retire,
  input  logic [ENTRY_WIDTH-1:0]             retire_entry,
  input  logic [8:0]                         retire_index,

  // Entry failing at this edge, and the failed entry for the ready queue
  output logic                               failing,
  output logic [ENTRY_WIDTH-1:0]             failing_entry,
  output logic                               fail_valid,
  output logic [ENTRY_WIDTH-1:0]             fail_entry,
  input  logic                               fail_taken,

  // Replay settings
  input  logic [5:0]                         replay_timeout,
  input  logic [2:0]                         retry_limit,

  // Request to link transmit
  output logic                               req_valid,
  output logic [7:0]                         req_entry,
  output logic [7:0]                         req_gen,
  output logic [31:0]                        req_line,

  // Entry table
  output logic [ENTRIES-1:0][31:0]           entry_line,
  output logic [ENTRIES-1:0]                 entry_bank,
  output logic [ENTRIES-1:0][7:0]            entry_gen,
  output logic [ENTRIES-1:0][SLOT_WIDTH-1:0] entry_head,
  output logic [ENTRIES-1:0][7:0]            entry_count,
  output logic [ENTRIES-1:0]                 entry_wait,
  output logic [ENTRIES-1:0]                 entry_pend,
  output logic [ENTRIES-1:0]                 entry_filled,
  output logic [ENTRIES-1:0]                 entry_failed,

  output logic [7:0]                         entries_busy,
  output logic                               ev_request,
  output logic                               ev_replay
);

  entry_state_t           state [ENTRIES];
  logic [2:0]             retries [ENTRIES];
  logic [5:0]             age [ENTRIES];
  logic [ENTRIES-1:0]     due;
  logic [ENTRIES-1:0]     blocked;
  logic [ENTRIES-1:0]     entry_free;
  logic [ENTRIES-1:0]     owner;

  // Spare entry
  logic [ENTRIES-1:0]     spare_candidates;
  logic [ENTRIES-1:0]     spare_first;
  logic                   spare_load;
  logic                   spare_clk;

  // Candidate pick
  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     eligible_above;
  logic [ENTRIES-1:0]     seen_above;
  logic [ENTRIES-1:0]     seen_all;
  logic [ENTRIES-1:0]     first_above;
  logic [ENTRIES-1:0]     first_all;
  logic                   any_above;
  logic [ENTRIES-1:0]     picked;
  logic                   candidate_valid;
  logic [ENTRY_WIDTH-1:0] candidate;
  logic [ENTRIES-1:0]     candidate_onehot;
  logic [ENTRIES-1:0]     candidate_above;
  logic [8:0]             candidate_index;
  logic [31:0]            candidate_line;
  logic [7:0]             candidate_gen;
  logic [8:0]             picked_index;

  // Candidate check
  entry_state_t           candidate_state;
  logic [2:0]             candidate_retries;
  logic [ENTRIES-1:0]     spent;
  logic                   candidate_wait;
  logic                   candidate_due;
  logic                   candidate_spent;
  logic                   candidate_filling;
  logic                   set_owned;
  logic                   owner_retiring;
  logic                   send_first;
  logic                   send_again;
  logic                   fail;
  logic                   block;
  logic                   send;

  // Replay timer and entry count
  (* keep *) logic [7:0]  busy_up;
  (* keep *) logic [7:0]  busy_down;
  logic [3:0]             prescale;
  logic                   tick;

  // Decode states
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_decode
    assign entry_free[entry] = (state[entry] == ENTRY_FREE);
    assign entry_wait[entry] = (state[entry] == ENTRY_WAIT);
    assign entry_pend[entry] = (state[entry] == ENTRY_PEND);
    assign entry_filled[entry] = (state[entry] == ENTRY_FILLED);
    assign entry_failed[entry] = (state[entry] == ENTRY_FAILED);
    assign owner[entry] = entry_pend[entry] | entry_filled[entry] | entry_failed[entry];
  end

  // Prefetch a free entry for the next allocation, kept one-hot
  assign spare_candidates = entry_free & ~spare_onehot;
  assign spare_first = ENTRIES'(lowest_one(128'(spare_candidates)));

  // Load the prefetch behind its own clock gate, so the late allocation drives one enable
  // The gate is open during reset too, because a simulation that starts with the reset low applies it
  // only at a clock edge.
  assign spare_load = alloc | ~spare_valid | ~core_reset_n;

  gse_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      spare_valid <= 1'b0;
      spare_onehot <= '0;
    end else begin
      spare_valid <= |spare_candidates;
      spare_onehot <= spare_first;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [31:0]           line;
    logic                  bank;
    logic [SLOT_WIDTH-1:0] head;
    logic [7:0]            count;
    logic                  chain_load;
    logic                  line_clk;
    logic                  chain_clk;

    // Write the line of the spare entry every cycle
    // The spare is free, so its line is never used until the allocation, and the stage 2
    // bypass covers the allocation edge. This keeps the late decision off these flops.
    gse_clock_gate u_line_gate (
      .clk         (core_clk),
      .enable      (spare_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= alloc_line;
      bank <= alloc_bank;
    end

    // Join a chain, or start one in the spare entry every cycle
    // The spare's chain fields are unused until its allocation, so they are written as
    // for an allocation whether or not it happens, which keeps the decision off them.
    // The join target already carries the join decision.
    assign chain_load = spare_onehot[entry] | join_target[entry];

    gse_clock_gate u_chain_gate (
      .clk         (core_clk),
      .enable      (chain_load),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      head <= slot;
      count <= spare_onehot[entry] ? 8'd1 : count + 8'd1;
    end

    assign entry_line[entry] = line;
    assign entry_bank[entry] = bank;
    assign entry_head[entry] = head;
    assign entry_count[entry] = count;
  end

  // Pick a candidate round robin after the registered one, skipping it
  // The entries above the candidate are kept as a registered mask, so no decode of the
  // candidate number lies ahead of the priority encoder.
  // Both searches share their prefix with the mask of the next pick, and the choice between them comes last.
  assign eligible = ((entry_wait & ~blocked) | (entry_pend & due)) & ~candidate_onehot;
  assign eligible_above = eligible & candidate_above;
  assign seen_above = ENTRIES'(above_one(128'(eligible_above)));
  assign seen_all = ENTRIES'(above_one(128'(eligible)));
  assign first_above = eligible_above & ~seen_above;
  assign first_all = eligible & ~seen_all;
  assign any_above = |eligible_above;
  assign picked = any_above ? first_above : first_all;

  always_comb begin
    picked_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      picked_index = picked_index | (entry_line[entry][8:0] & {9{picked[entry]}});
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      candidate_onehot <= '0;
      candidate_above <= {ENTRIES{1'b1}} << 1;
    end else begin
      candidate_valid <= |eligible;
      candidate_onehot <= picked;
      if (|eligible) begin
        candidate <= any_above ? ENTRY_WIDTH'(encode_one(128'(first_above))) : ENTRY_WIDTH'(encode_one(128'(first_all)));
        candidate_above <= any_above ? seen_above : seen_all;
      end
    end
  end

  // Register only the bank and set of the pick, and read line and generation in the check
  // They stay fixed while an entry is waiting or pending, and the request word registers them.
  always_ff @(posedge core_clk) begin
    candidate_index <= picked_index;
  end

  always_comb begin
    candidate_line = '0;
    candidate_gen = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate_line = candidate_line | (entry_line[entry] & {32{candidate_onehot[entry]}});
      candidate_gen = candidate_gen | (entry_gen[entry] & {8{candidate_onehot[entry]}});
    end
  end

  // Check the candidate against the current state, read with the one-hot pick
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_spent
    assign spent[entry] = (retries[entry] >= retry_limit);
  end

  assign candidate_wait = |(candidate_onehot & entry_wait);
  assign candidate_due = |(candidate_onehot & entry_pend & due);
  assign candidate_spent = |(candidate_onehot & spent);
  assign candidate_filling = fill_done & (fill_entry == candidate);

  // Show the candidate's state and retries whole for the testbench's alignment monitor
  // The check itself uses the per-entry flags above.
  always_comb begin
    candidate_state = ENTRY_FREE;
    candidate_retries = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate_state = entry_state_t'(candidate_state | (state[entry] & {3{candidate_onehot[entry]}}));
      candidate_retries = candidate_retries | (retries[entry] & {3{candidate_onehot[entry]}});
    end
  end

  always_comb begin
    set_owned = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      set_owned = set_owned | (owner[entry] & ~candidate_onehot[entry] & (entry_line[entry][8:0] == candidate_index));
    end
  end

  assign owner_retiring = retire & (retire_index == candidate_index);

  // A fill of the candidate wins over its replay or failure
  always_comb begin
    send_first = 1'b0;
    send_again = 1'b0;
    fail = 1'b0;
    block = 1'b0;
    if (candidate_valid && !candidate_filling) begin
      if (candidate_wait) begin
        send_first = ~set_owned;
        block = set_owned & ~owner_retiring;
      end else if (candidate_due && replay_timeout != 6'd0) begin
        send_again = ~candidate_spent;
        fail = candidate_spent & ~fail_valid;
      end
    end
  end

  assign send = send_first | send_again;
  assign failing = fail;
  assign failing_entry = candidate;

  // Register the request word fields
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      req_valid <= 1'b0;
      req_entry <= '0;
      req_gen <= '0;
      req_line <= '0;
      ev_request <= 1'b0;
      ev_replay <= 1'b0;
    end else begin
      req_valid <= send;
      req_entry <= 8'(candidate);
      req_gen <= candidate_gen;
      req_line <= candidate_line;
      ev_request <= send;
      ev_replay <= send_again;
    end
  end

  // Hold a failed entry until the ready queue takes it
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fail_valid <= 1'b0;
      fail_entry <= '0;
    end else if (fail) begin
      fail_valid <= 1'b1;
      fail_entry <= candidate;
    end else if (fail_taken) begin
      fail_valid <= 1'b0;
    end
  end

  // Tick the replay timer every 16 cycles
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  assign tick = (prescale == 4'd15);

  // Update the entry states
  // Each entry has its own clock gate, open in the cycles in which one of its fields can change: as the
  // spare, as the candidate, at its fill or retire, at a retire of its set while it is blocked, at a timer
  // tick while it is pending, while replay is off and its age or due flag is still set, and during reset.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_state
    logic         update;
    logic         state_clk;
    logic         filling;
    logic         retire_match;
    logic         set_match;
    logic         retiring;
    logic         unblocking;
    logic         generation_step;
    logic         generation_clk;
    entry_state_t entry_state;
    logic [7:0]   generation;
    logic [2:0]   entry_retries;
    logic [5:0]   entry_age;
    logic         entry_due;
    logic         entry_blocked;

    // Compare with the registered retire fields, so the late retire strobe only selects
    assign filling = fill_done & (fill_entry == ENTRY_WIDTH'(entry));
    assign retire_match = (retire_entry == ENTRY_WIDTH'(entry));
    assign set_match = (entry_line[entry][8:0] == retire_index);
    assign retiring = retire & retire_match;
    assign unblocking = retire & set_match;

    assign update = spare_onehot[entry] | candidate_onehot[entry] | filling
                  | (tick & entry_pend[entry] & ~entry_due)
                  | ((replay_timeout == 6'd0) & ((entry_age != 6'd0) | entry_due)) | ~core_reset_n
                  | (retire & (retire_match | (set_match & entry_blocked)));

    gse_clock_gate u_state_gate (
      .clk         (core_clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        entry_state <= ENTRY_FREE;
        entry_retries <= '0;
        entry_age <= '0;
        entry_due <= 1'b0;
        entry_blocked <= 1'b0;
      end else if (spare_onehot[entry]) begin
        // Clear the spare's replay fields every cycle, as for an allocation
        entry_retries <= '0;
        entry_age <= '0;
        entry_due <= 1'b0;
        entry_blocked <= 1'b0;
        if (alloc) begin
          entry_state <= ENTRY_WAIT;
        end
      end else begin
        if (filling) begin
          entry_state <= ENTRY_FILLED;
        end else if (retiring) begin
          entry_state <= ENTRY_FREE;
        end else if (candidate_onehot[entry] && send_first) begin
          entry_state <= ENTRY_PEND;
        end else if (candidate_onehot[entry] && fail) begin
          entry_state <= ENTRY_FAILED;
        end

        if (candidate_onehot[entry] && send_again) begin
          entry_retries <= entry_retries + 3'd1;
        end

        // Hold every age at zero while replay is off, so no entry is left due
        if ((candidate_onehot[entry] && send) || replay_timeout == 6'd0) begin
          entry_age <= '0;
          entry_due <= 1'b0;
        end else if (tick && entry_pend[entry] && !entry_due) begin
          entry_age <= (entry_age == 6'd63) ? entry_age : entry_age + 6'd1;
          entry_due <= ({1'b0, entry_age} + 7'd1 >= {1'b0, replay_timeout});
        end

        if (unblocking) begin
          entry_blocked <= 1'b0;
        end else if (candidate_onehot[entry] && block) begin
          entry_blocked <= 1'b1;
        end
      end
    end

    // Advance the generation at the retire, so it is ready for the next allocation
    // It has a clock gate of its own, which takes the late retire, so its data is only the increment.
    // The data is the reset value while the reset is low, so the edge that the gate passes as the reset
    // ends leaves it there.
    assign generation_step = retire & retire_match & ~spare_onehot[entry] & ~filling;

    gse_clock_gate u_generation_gate (
      .clk         (core_clk),
      .enable      (generation_step | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (generation_clk)
    );

    always_ff @(posedge generation_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        generation <= 8'd1;
      end else begin
        generation <= core_reset_n ? generation + 8'd1 : 8'd1;
      end
    end

    assign state[entry] = entry_state;
    assign entry_gen[entry] = generation;
    assign retries[entry] = entry_retries;
    assign age[entry] = entry_age;
    assign due[entry] = entry_due;
    assign blocked[entry] = entry_blocked;
  end

  // Count entries in use, with both steps formed ahead of the late allocation
  assign busy_up = entries_busy + 8'd1;
  assign busy_down = entries_busy - 8'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entries_busy <= '0;
    end else begin
      entries_busy <= (alloc == retire) ? entries_busy : (alloc ? busy_up : busy_down);
    end
  end

endmodule
