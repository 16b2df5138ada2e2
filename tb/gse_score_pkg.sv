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

  // Batch instances since reset
  int instance_now = 0;
  int instance_open [int];
  int instance_size [int];
  bit instance_closed [int];

  // Scan mode in progress, with random traffic on the functional inputs
  bit scan_active = 0;
  bit scan_traffic = 0;

  // Macro accesses checked while scan_mode is 1
  bit scan_guard = 0;
  longint guard_edges [string];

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
    pending.delete();
    instance_open.delete();
    instance_size.delete();
    instance_closed.delete();
    outstanding = 0;
    instance_now = 0;
  endfunction

  function automatic bit tag_live(int tag);
    return pending.exists(tag);
  endfunction

  function automatic void accept(int tag, logic [31:0] line, bit tlast, longint cycle);
    pending_t item;
    int earlier;
    if (pending.exists(tag)) begin
      fault($sformatf("row tag %04h accepted twice", tag));
      return;
    end

    // Check batch number reuse
    if (!instance_size.exists(instance_now)) begin
      earlier = instance_now - BATCHES;
      if (instance_open.exists(earlier) && instance_open[earlier] > EGRESS_DEPTH)
        fault($sformatf("batch %0d restarted while %0d tuples of its earlier use are open",
                        instance_now % BATCHES, instance_open[earlier]));
      instance_size[instance_now] = 0;
      instance_open[instance_now] = 0;
      instance_closed[instance_now] = 0;
    end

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

    // Check batch and TLAST
    if (batch !== 6'(item.serial % BATCHES))
      fault($sformatf("row tag %04h batch %0d expected %0d", tag, batch, item.serial % BATCHES));
    instance_open[item.serial]--;
    last = instance_closed[item.serial] && instance_open[item.serial] == 0;
    if (tlast !== last)
      fault($sformatf("row tag %04h batch %0d TLAST %b expected %b (%0d of %0d open, closed %b)",
                      tag, batch, tlast, last, instance_open[item.serial],
                      instance_size[item.serial], instance_closed[item.serial]));
    if (instance_open[item.serial] == 0 && instance_closed[item.serial]) begin
      instance_open.delete(item.serial);
      instance_size.delete(item.serial);
      instance_closed.delete(item.serial);
    end
  endfunction

  function automatic int errors_of(logic [31:0] line);
    return line_errors.exists(line) ? line_errors[line] : 0;
  endfunction

  function automatic int good_of(logic [31:0] line);
    return line_good.exists(line) ? line_good[line] : 0;
  endfunction

endpackage
