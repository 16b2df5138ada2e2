// Testbench scoreboard

`timescale 1ns/1ps

package gse_score_pkg;

  import gse_tb_pkg::*;

  typedef struct {
    logic [31:0] line;
    int serial;
    longint accept_cycle;
  } pending_t;

  // Outstanding indices
  pending_t pending [int];
  int outstanding = 0;

  // Batches since reset, in the order of their first index
  int instance_now = 0;
  int instance_open [int];
  int instance_size [int];
  bit instance_closed [int];
  bit instance_live [int];
  int instance_number [int];
  int number_users [int][$];

  // Batches open at each batch start, with their tuples still to leave (-1 before their TLAST)
  int overlap [int][int];
  longint overlaps_checked = 0;

  // Batch starts held back while few batches are open
  localparam int STALL_CYCLES = 4;
  localparam int STALL_OPEN_MAX = BATCHES - 4;
  localparam int STALL_OUTSTANDING_MAX = 12;
  bit ready_since_reset = 0;
  int start_wait = 0;
  bit numbering_free = 0;
  int stall_previous [$];
  longint stall_cycle [$];
  int stall_open [$];
  int stall_members [int][$];
  longint stalls_excused = 0;

  // Scan mode in progress, with random traffic on the functional inputs
  bit scan_active = 0;
  bit scan_traffic = 0;

  // Macro accesses checked while scan_mode is 1
  // Each bound guard counts itself under its pin at time 0. A top that compiles the guards sets
  // guards_required, so a build that lost them fails instead of skipping the check.
  bit scan_guard = 0;
  longint guard_edges [string];
  int guards_bound [string];
  bit guards_required = 0;

  // Error policy
  bit errors_allowed = 0;
  bit may_fail [logic [31:0]];

  // Statistics
  longint accepted = 0;
  longint delivered = 0;
  longint error_tuples = 0;
  longint last_tuple_cycle = 0;
  int line_errors [logic [31:0]];
  int line_good [logic [31:0]];
  int faults = 0;

  // Last tuple of one watched line
  logic [31:0] watched_line = '0;
  bit watched_seen = 0;
  bit watched_error = 0;
  logic [511:0] watched_data;

  // Tuple times for figures
  bit recording = 0;
  longint tuple_cycles [$];
  longint tuple_latencies [$];

  function automatic void fault(string text);
    faults++;
    if (faults <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Clear at core reset
  function automatic void core_reset();
    judge_stalls();
    pending.delete();
    instance_open.delete();
    instance_size.delete();
    instance_closed.delete();
    instance_live.delete();
    instance_number.delete();
    number_users.delete();
    overlap.delete();
    outstanding = 0;
    instance_now = 0;
    ready_since_reset = 0;
    start_wait = 0;
  endfunction

  function automatic int batch_number(int serial);
    return instance_number.exists(serial) ? instance_number[serial] : -1;
  endfunction

  function automatic int open_batches();
    return instance_live.num();
  endfunction

  // Open a batch and note every batch still open
  // An earlier use of a number may stay open at the ports after the number is free again, because
  // the number closes when the completing tuple enters the egress queue, so up to EGRESS_DEPTH
  // tuples of a closed batch may still wait to leave.
  function automatic void open_batch(int serial);
    int busy;
    busy = 0;
    foreach (instance_live[other]) begin
      overlap[serial][other] = instance_closed[other] ? instance_open[other] : -1;
      if (!instance_closed[other] || instance_open[other] > EGRESS_DEPTH)
        busy++;
    end
    if (busy >= BATCHES)
      fault($sformatf("batch started while %0d batches were open", busy));
    instance_size[serial] = 0;
    instance_open[serial] = 0;
    instance_closed[serial] = 0;
    instance_live[serial] = 1;
  endfunction

  // Learn a batch's number from its first tuple and compare it with every batch it overlapped
  function automatic void learn_number(int serial, int number);
    int earlier;
    instance_number[serial] = number;
    if (instance_number.exists(serial - 1) && number != (instance_number[serial - 1] + 1) % BATCHES)
      numbering_free = 1;
    if (instance_number.exists(serial + 1) && instance_number[serial + 1] != (number + 1) % BATCHES)
      numbering_free = 1;
    if (!number_users.exists(number))
      number_users[number] = {};
    foreach (number_users[number][i]) begin
      earlier = number_users[number][i];
      if (overlap.exists(serial) && overlap[serial].exists(earlier)) begin
        overlaps_checked++;
        if (overlap[serial][earlier] < 0 || overlap[serial][earlier] > EGRESS_DEPTH)
          fault($sformatf("batch number %0d taken while an earlier batch with that number was open (%0d tuples to leave, TLAST %s)",
                          number, overlap[serial][earlier] < 0 ? instance_open[earlier] : overlap[serial][earlier],
                          overlap[serial][earlier] < 0 ? "not yet accepted" : "accepted"));
        else if (instance_live.exists(earlier))
          fault($sformatf("tuple of batch %0d left before the earlier use of that number was complete", number));
      end else if (overlap.exists(earlier) && overlap[earlier].exists(serial)) begin
        overlaps_checked++;
        fault($sformatf("batch number %0d taken by a later batch whose tuples left while this batch was open",
                        number));
      end
    end
    number_users[number].push_back(serial);
  endfunction

  // Count the batches that overlapped one batch and carry known numbers
  function automatic int overlaps_known(int serial);
    int count;
    count = 0;
    if (overlap.exists(serial))
      foreach (overlap[serial][other])
        if (instance_number.exists(other))
          count++;
    foreach (overlap[later])
      if (later != serial && overlap[later].exists(serial) && instance_number.exists(later))
        count++;
    return count;
  endfunction

  // Watch idx_tready at a batch start
  // A start that waits STALL_CYCLES cycles while few batches are open and the FIFO surely has room
  // is noted and judged once the numbers are known.
  function automatic void watch_start(bit waiting, longint cycle);
    int index;
    if (waiting && !instance_live.exists(instance_now) && ready_since_reset
        && instance_live.num() <= STALL_OPEN_MAX && outstanding <= STALL_OUTSTANDING_MAX)
      start_wait++;
    else
      start_wait = 0;
    if (start_wait == STALL_CYCLES) begin
      index = stall_previous.size();
      stall_previous.push_back(instance_now - 1);
      stall_cycle.push_back(cycle);
      stall_open.push_back(instance_live.num());
      foreach (instance_live[other])
        stall_members[index].push_back(other);
    end
  endfunction

  // Judge the held batch starts
  // Only a block that has taken every number in turn so far may hold a start for the next number.
  function automatic void judge_stalls();
    int want;
    bit excused;
    foreach (stall_previous[index]) begin
      excused = 0;
      if (!numbering_free) begin
        if (!instance_number.exists(stall_previous[index])) begin
          excused = 1;
        end else begin
          want = (instance_number[stall_previous[index]] + 1) % BATCHES;
          foreach (stall_members[index][k])
            if (!instance_number.exists(stall_members[index][k]) || instance_number[stall_members[index][k]] == want)
              excused = 1;
        end
      end
      if (excused)
        stalls_excused++;
      else
        fault($sformatf("idx_tready held low at a batch start for %0d cycles up to cycle %0d with %0d batches open",
                        STALL_CYCLES, stall_cycle[index], stall_open[index]));
    end
    stall_previous.delete();
    stall_cycle.delete();
    stall_open.delete();
    stall_members.delete();
  endfunction

  function automatic bit tag_live(int tag);
    return pending.exists(tag);
  endfunction

  function automatic void accept(int tag, logic [31:0] line, bit tlast, longint cycle);
    pending_t item;
    if (pending.exists(tag)) begin
      fault($sformatf("row tag %04h accepted twice", tag));
      return;
    end

    if (!instance_live.exists(instance_now))
      open_batch(instance_now);

    item.line = line;
    item.serial = instance_now;
    item.accept_cycle = cycle;
    pending[tag] = item;
    outstanding++;
    accepted++;
    instance_size[instance_now]++;
    instance_open[instance_now]++;
    if (tlast) begin
      instance_closed[instance_now] = 1;
      instance_now++;
    end
  endfunction

  function automatic void tuple(int tag, logic [511:0] data, logic [5:0] batch, logic error,
                                logic tlast, longint cycle);
    pending_t item;
    bit last;
    if (!pending.exists(tag)) begin
      fault($sformatf("tuple for row tag %04h that is not outstanding", tag));
      return;
    end
    item = pending[tag];
    pending.delete(tag);
    outstanding--;
    delivered++;
    last_tuple_cycle = cycle;
    if (recording) begin
      tuple_cycles.push_back(cycle);
      tuple_latencies.push_back(cycle - item.accept_cycle);
    end

    if (item.line == watched_line) begin
      watched_seen = 1;
      watched_error = error !== 1'b0;
      watched_data = data;
    end

    // Check data and error bit
    if (error === 1'b1) begin
      error_tuples++;
      line_errors[item.line] = line_errors.exists(item.line) ? line_errors[item.line] + 1 : 1;
      if (!errors_allowed && !may_fail.exists(item.line))
        fault($sformatf("row tag %04h line %08h released with error, its answers were not lost",
                        tag, item.line));
      if (data !== '0)
        fault($sformatf("row tag %04h line %08h error tuple with nonzero data", tag, item.line));
    end else if (error === 1'b0) begin
      line_good[item.line] = line_good.exists(item.line) ? line_good[item.line] + 1 : 1;
      if (data !== line_data(item.line))
        fault($sformatf("row tag %04h line %08h wrong data, word 0 %08h expected %08h",
                        tag, item.line, data[31:0], data_word(item.line, 0)));
    end else begin
      fault($sformatf("row tag %04h error bit unknown", tag));
    end

    // Check the batch number against the batch's first tuple
    if ($isunknown(batch))
      fault($sformatf("row tag %04h batch number unknown", tag));
    else if (!instance_number.exists(item.serial))
      learn_number(item.serial, int'(batch));
    else if (int'(batch) != instance_number[item.serial])
      fault($sformatf("row tag %04h batch %0d, earlier tuples of its batch carried %0d", tag, batch,
                      instance_number[item.serial]));

    // Check TLAST
    instance_open[item.serial]--;
    last = instance_closed[item.serial] && instance_open[item.serial] == 0;
    if (tlast !== last)
      fault($sformatf("row tag %04h batch %0d TLAST %b expected %b (%0d of %0d open, closed %b)",
                      tag, batch, tlast, last, instance_open[item.serial],
                      instance_size[item.serial], instance_closed[item.serial]));
    if (instance_open[item.serial] == 0 && instance_closed[item.serial])
      instance_live.delete(item.serial);
  endfunction

  function automatic int errors_of(logic [31:0] line);
    return line_errors.exists(line) ? line_errors[line] : 0;
  endfunction

  function automatic int good_of(logic [31:0] line);
    return line_good.exists(line) ? line_good[line] : 0;
  endfunction

endpackage
