// Line fill from the four receive lanes
module gse_fill
  import gse_pkg::*;
#(
  parameter int ENTRIES = 44,
  parameter int ROWS = (ENTRIES + 7) / 8
) (
  input  logic                          core_clk,
  input  logic                          core_reset_n,
  input  logic                          init_busy,

  // Hand-off registers
  input  logic [3:0]                    hof_valid,
  input  logic [3:0][7:0]               hof_entry,
  input  logic [3:0][ROWS-1:0]          hof_row,
  input  logic [3:0][7:0]               hof_column,
  input  logic [3:0][7:0]               hof_gen,
  input  logic [3:0][511:0]             hof_data,
  output logic [3:0]                    hof_take,
  input  logic [3:0]                    lane_bad,
  input  logic [3:0]                    lane_lost,

  // Entry table
  input  logic [ENTRIES-1:0][31:0]      entry_line,
  input  logic [ENTRIES-1:0]            entry_bank,
  input  logic [ENTRIES-1:0][7:0]       entry_gen,
  input  logic [ENTRIES-1:0]            entry_wait,
  input  logic [ENTRIES-1:0]            entry_pend,

  // Entry that fails at this edge
  input  logic                          failing,
  input  logic [ENTRY_WIDTH-1:0]        failing_entry,

  // Hits held per bank while a hand-off of the bank waits
  output logic [1:0]                    hit_hold,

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

  // Entry check of each lane, one cycle ahead of the choice
  logic [3:0][ENTRIES-1:0] lane_decode;
  logic [3:0][7:0]         lane_entry_gen;
  logic [3:0]              lane_pend;
  logic [3:0][1:0]         lane_bank_next;
  logic [3:0][1:0]         lane_bank_hold;
  logic [3:0]              lane_leaving;
  logic [3:0]              lane_check;
  logic [3:0]              lane_ok;
  logic [3:0]              lane_waiting;

  // Lane choice
  logic [1:0]              last_lane;
  logic [3:0]              offered_above;
  logic [3:0]              above_last;
  logic [3:0]              chosen;
  logic                    chosen_valid;
  logic [1:0]              chosen_lane;
  logic [ENTRIES-1:0]      chosen_select;
  logic                    chosen_ok;
  logic                    stale;
  logic                    stale_late;

  // Write stage
  logic                    write_valid;
  logic [1:0]              write_lane;
  logic [ENTRY_WIDTH-1:0]  write_entry;
  logic [ENTRIES-1:0]      write_select;
  logic                    write_bank;
  logic [31:1]             write_line;
  logic [3:0]              lane_drop;

  // Read each lane's entry from the table, with no match above ENTRIES
  // The frame unit hands over hof_entry predecoded as a row and a column, so one AND gate decodes it.
  // The bank counts only for a waiting or pending entry, so the unset line fields of
  // other entries never reach the hit hold.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_entry_gen[lane] = '0;
      lane_pend[lane] = 1'b0;
      lane_bank_next[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lane_decode[lane][entry] = hof_row[lane][entry / 8] & hof_column[lane][entry % 8];
        lane_entry_gen[lane] = lane_entry_gen[lane] | (entry_gen[entry] & {8{lane_decode[lane][entry]}});
        lane_pend[lane] = lane_pend[lane] | (entry_pend[entry] & lane_decode[lane][entry]);
        lane_bank_next[lane] = lane_bank_next[lane]
                             | ({entry_bank[entry], ~entry_bank[entry]}
                                & {2{lane_decode[lane][entry] & (entry_wait[entry] | entry_pend[entry])}});
      end
    end
  end

  // Leave out an entry that fills or fails at this edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_leaving[lane] = (fill_done & (8'(fill_entry) == hof_entry[lane]))
                              | (failing & (8'(failing_entry) == hof_entry[lane]));
  end

  // Check state and generation every cycle, so the choice only selects the result
  // An entry that turns PEND at the edge before the choice is dropped as stale, which
  // its own answer can never meet.
  always_ff @(posedge core_clk) begin
    lane_bank_hold <= lane_bank_next;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_check <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_check[lane] <= lane_pend[lane] & (lane_entry_gen[lane] == hof_gen[lane]) & ~lane_leaving[lane];
      end
    end
  end

  assign lane_ok = lane_check & ~lane_leaving;

  // Hold hits of a bank while one of its hand-offs waits, so the write after the choice never
  // meets a stage-3 read and the lane can be released at the choice
  assign lane_waiting = hof_valid & ~hof_take;

  always_comb begin
    hit_hold = '0;
    for (int lane = 0; lane < 4; lane++) begin
      hit_hold = hit_hold | (lane_bank_hold[lane] & {2{lane_waiting[lane]}});
    end
  end

  // Choose a waiting lane round robin, skipping the one taken at the last edge
  assign above_last = 4'b1110 << last_lane;
  assign offered_above = lane_waiting & above_last;
  assign chosen = (|offered_above) ? 4'(lowest_one(128'(offered_above))) : 4'(lowest_one(128'(lane_waiting)));
  assign chosen_valid = |lane_waiting;
  assign chosen_lane = 2'(encode_one(128'(chosen)));
  assign chosen_ok = |(chosen & lane_ok);
  assign stale = chosen_valid & (init_busy | ~chosen_ok);

  // Select the chosen lane's entry
  // A waiting lane's fields loaded at least one edge before hof_valid rose and hold until the take.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      chosen_select[entry] = |(chosen & {lane_decode[3][entry], lane_decode[2][entry], lane_decode[1][entry], lane_decode[0][entry]});
    end
  end

  // Take the chosen lane at once, used or dropped
  // The write follows in the next cycle, while the frame unit still holds the data.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hof_take <= '0;
      write_valid <= 1'b0;
      write_lane <= '0;
      last_lane <= 2'd3;
      stale_late <= 1'b0;
    end else begin
      hof_take <= chosen & {4{chosen_valid}};
      write_valid <= chosen_valid & chosen_ok & ~init_busy;
      write_lane <= chosen_lane;
      stale_late <= stale;
      if (chosen_valid) begin
        last_lane <= chosen_lane;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    write_entry <= ENTRY_WIDTH'(hof_entry[chosen_lane]);
    write_select <= chosen_select;
    write_bank <= lane_bank_hold[chosen_lane][1];
  end

  // Read the line in the write cycle
  // A chosen entry is PEND, so its line and bank stay fixed and its bank is the registered one.
  always_comb begin
    write_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_line = write_line | (entry_line[entry][31:1] & {31{write_select[entry]}});
    end
  end

  // Write tag and data of the chosen lane
  assign fill_request = write_valid;
  assign fill_bank = write_bank;
  assign fill_set = write_line[8:1];
  assign fill_tag = write_line[31:9];
  assign fill_data = hof_data[write_lane];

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
      ev_drops <= 3'(stale_late) + 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);
    end
  end

endmodule
