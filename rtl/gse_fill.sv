// Line fill from the four receive lanes
module gse_fill
  import gse_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                          core_clk,
  input  logic                          core_reset_n,
  input  logic                          init_busy,

  // Hand-off registers
  input  logic [3:0]                    hof_valid,
  input  logic [3:0][7:0]               hof_entry,
  input  logic [3:0][7:0]               hof_gen,
  input  logic [3:0][511:0]             hof_data,
  output logic [3:0]                    hof_take,
  input  logic [3:0]                    lane_bad,
  input  logic [3:0]                    lane_lost,

  // Entry table
  input  logic [ENTRIES-1:0][31:0]      entry_line,
  input  logic [ENTRIES-1:0]            entry_bank,
  input  logic [ENTRIES-1:0][7:0]       entry_gen,
  input  logic [ENTRIES-1:0]            entry_pend,

  // Line buffer write
  output logic                          fill_request,
  output logic                          fill_bank,
  output logic [7:0]                    fill_set,
  output logic [22:0]                   fill_tag,
  output logic [511:0]                  fill_data,
  input  logic                          fill_grant,

  // Filled entry
  output logic                          fill_done,
  output logic [ENTRY_WIDTH-1:0]        fill_entry,

  output logic                          ev_fill,
  output logic [2:0]                    ev_drops
);

  // Write stage
  logic                   write_valid;
  logic [1:0]             write_lane;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRIES-1:0]     write_select;
  logic [ENTRIES-1:0]     write_match;
  logic [7:0]             write_gen;
  logic                   write_bank;
  logic [31:1]            write_line;
  logic                   write_ok;
  logic                   write_end;
  logic                   write_load;
  logic                   stale;
  logic                   lane_held;

  // Lane choice
  logic [1:0]             last_lane;
  logic [3:0]             offered;
  logic [3:0]             offered_above;
  logic [3:0]             above_last;
  logic [3:0]             chosen;
  logic                   chosen_valid;
  logic [1:0]             chosen_lane;
  logic [7:0]             chosen_entry;
  logic [ENTRIES-1:0]     chosen_select;
  logic [31:1]            chosen_line;
  logic                   chosen_bank;
  logic [3:0]             write_onehot;
  logic [3:0]             lane_drop;

  // Offer every lane except the one in the write stage
  always_comb begin
    write_onehot = '0;
    write_onehot[write_lane] = write_valid;
  end

  assign offered = hof_valid & ~write_onehot;
  assign above_last = 4'b1110 << last_lane;
  assign offered_above = offered & above_last;
  assign chosen = (|offered_above) ? 4'(lowest_one(128'(offered_above))) : 4'(lowest_one(128'(offered)));
  assign chosen_valid = |offered;
  assign chosen_lane = 2'(encode_one(128'(chosen)));
  assign chosen_entry = hof_entry[chosen_lane];

  // Read the chosen entry's line
  always_comb begin
    chosen_line = '0;
    chosen_bank = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      chosen_select[entry] = (chosen_entry == 8'(entry));
      chosen_line = chosen_line | (entry_line[entry][31:1] & {31{chosen_select[entry]}});
      chosen_bank = chosen_bank | (entry_bank[entry] & chosen_select[entry]);
    end
  end

  // Check entry, state and generation in the write cycle, with no match above ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_check
    assign write_match[entry] = write_select[entry] & entry_pend[entry] & (entry_gen[entry] == write_gen);
  end

  assign write_ok = |write_match;
  assign fill_request = write_valid & lane_held & write_ok & ~init_busy;
  assign stale = write_valid & lane_held & (init_busy | ~write_ok);

  // Give up without a take if a lane reset cleared the hand-off register
  assign lane_held = hof_valid[write_lane];
  assign write_end = ~lane_held | stale | fill_grant;
  assign write_load = ~write_valid | write_end;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
      write_lane <= '0;
      last_lane <= 2'd3;
    end else if (write_load) begin
      write_valid <= chosen_valid;
      if (chosen_valid) begin
        write_lane <= chosen_lane;
        last_lane <= chosen_lane;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_load) begin
      write_entry <= ENTRY_WIDTH'(chosen_entry);
      write_select <= chosen_select;
      write_gen <= hof_gen[chosen_lane];
      write_line <= chosen_line;
      write_bank <= chosen_bank;
    end
  end

  // Write tag and data of the chosen lane
  assign fill_bank = write_bank;
  assign fill_set = write_line[8:1];
  assign fill_tag = write_line[31:9];
  assign fill_data = hof_data[write_lane];

  // Free the hand-off register once used or dropped
  always_comb begin
    hof_take = '0;
    hof_take[write_lane] = write_valid & lane_held & (stale | fill_grant);
  end

  assign fill_done = fill_grant;
  assign fill_entry = write_entry;

  // Count fills and dropped frames, at most one frame a lane each cycle
  assign lane_drop = lane_bad | lane_lost;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ev_fill <= 1'b0;
      ev_drops <= '0;
    end else begin
      ev_fill <= fill_grant;
      ev_drops <= 3'(stale) + 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);
    end
  end

endmodule
