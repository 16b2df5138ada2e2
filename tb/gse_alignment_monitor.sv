// Cycle-alignment monitor

`timescale 1ns/1ps

// Project bench top with the alignment monitor and the macro guards
module gse_bench_top;

  initial gse_score_pkg::guards_required = 1;

  pianola_gse_tb tb ();

  gse_alignment_monitor monitor ();

endmodule

module gse_alignment_monitor;

  localparam string ALIGN_OWN_SET = "fill of the own set over a tag hit in the first stage-2 cycle";
  localparam string ALIGN_OTHER_SET = "fill of another set with the same tag bits in the first stage-2 cycle";
  localparam string ALIGN_PICK = "set mate picked in the cycle its owner's request is sent";
  localparam string ALIGN_BLOCK_RETIRE = "entry blocked in the cycle before its owner retires";
  localparam string ALIGN_RETIRE_BLOCKED = "owner retires while an entry of its set is blocked";
  localparam string ALIGN_CHECK_RETIRE = "set-waiting entry checked in its owner's retire cycle";
  localparam string ALIGN_HIT_HOLD = "hit held for a waiting fill of its bank";
  localparam string ALIGN_FAILED_LOOKUP = "lookup of a line whose entry failed";
  localparam string ALIGN_FAILED_RELEASE = "failed entry released with several waiters";
  localparam string ALIGN_STALE = "answer of an earlier allocation dropped";
  localparam string ALIGN_SWEEP = "answer dropped during the tag sweep";
  localparam string ALIGN_FAIL_CHOICE = "answer chosen in the cycle its entry fails";
  localparam string ALIGN_FAIL_WRITE = "fill written in the failure check of its own entry";
  localparam string ALIGN_FAIL_TWO_FILLS = "failure beside a fill, held over the next fill";
  localparam string ALIGN_LATE_LOAD = "frame loaded into a full hand-off register one cycle late";
  localparam string ALIGN_LATE_LOAD_THREE = "frame loaded into the full hand-off register of lane 3 one cycle late";
  localparam string ALIGN_LATE_LOAD_NEXT = "late load of lane 3 in the cycle that assembles the next frame's first data beat";
  localparam string ALIGN_FILLED_STALE = "answer for a FILLED entry dropped";

  // Alignments each test section aims at
  string targets [string][$];

  initial begin
    targets["errors retries"] = '{ALIGN_FAILED_RELEASE};
    targets["errors stale"] = '{ALIGN_STALE};
    targets["errors release lookups"] = '{ALIGN_FAILED_LOOKUP};
    targets["errors last timeout"] = '{ALIGN_FAIL_CHOICE};
    targets["errors fill in the failure check"] = '{ALIGN_FAIL_WRITE};
    targets["errors failure beside fills"] = '{ALIGN_FAIL_TWO_FILLS};
    targets["hazards sets"] = '{ALIGN_PICK};
    targets["hazards hit stream"] = '{ALIGN_HIT_HOLD};
    targets["hazards ownership"] = '{ALIGN_RETIRE_BLOCKED};
    targets["hazards first cycle"] = '{ALIGN_OWN_SET, ALIGN_OTHER_SET};
    targets["hazards consecutive misses"] = '{ALIGN_PICK};
    targets["reset_core in flight"] = '{ALIGN_SWEEP};
    targets["reset_core stale answer"] = '{ALIGN_SWEEP};
    targets["basic lanes in step"] = '{ALIGN_LATE_LOAD};
    targets["clock_offset lane 3 behind the fill"] = '{ALIGN_LATE_LOAD_THREE, ALIGN_LATE_LOAD_NEXT};
    targets["entries second answers"] = '{ALIGN_FILLED_STALE};
  end

  // Late hand-off loads at the run's core_clk period
  // A frame is loaded late only where its lane completes it at most 6 cycles after the frame before:
  // hof_valid rises 3 cycles after a completion, and the fill's round robin may serve the three other
  // lanes first. A beat reaches the core side 3 to 6 beats after its edge, because the lane packs four
  // beats into three words and sends them in pairs, so the completions of one lane are at least 15
  // beats of the fastest lane clock apart. Where that span covers more cycles than the reach, the
  // late-load targets cannot be hit and are noted instead of demanded.
  localparam int LATE_LOAD_REACH = 6;
  localparam int SPREAD_BEATS = 15;
  localparam real FASTEST_LANE_NS = 1.0 / 1.067;

  function automatic bit late_load_target(string name);
    return name inside {ALIGN_LATE_LOAD, ALIGN_LATE_LOAD_THREE, ALIGN_LATE_LOAD_NEXT};
  endfunction

  function automatic real completion_spread_ns();
    return real'(SPREAD_BEATS) * FASTEST_LANE_NS / 2.0;
  endfunction

  function automatic int completion_spread_cycles();
    return int'($floor(completion_spread_ns() / gse_bench_top.tb.period_ns));
  endfunction

  function automatic bit late_load_possible();
    return completion_spread_cycles() <= LATE_LOAD_REACH;
  endfunction

  // Shortest spacing of frame completions on one lane
  longint completed_at [4] = '{-1, -1, -1, -1};
  longint closest_completions = -1;

  int run_count [string];
  int section_count [string];
  bit entered [string];

  function automatic void count(string name);
    string section;
    section = gse_bench_top.tb.section;
    run_count[name] = run_count.exists(name) ? run_count[name] + 1 : 1;
    if (section != "") begin
      section = {section, " / ", name};
      section_count[section] = section_count.exists(section) ? section_count[section] + 1 : 1;
    end
  endfunction

  // Find an entry blocked on the set that retires
  function automatic bit blocked_on_retire();
    bit found;
    found = 0;
    for (int entry = 0; entry < $bits(gse_bench_top.tb.dut.entry_wait); entry++)
      found |= gse_bench_top.tb.dut.entry_wait[entry] && gse_bench_top.tb.dut.u_coalescer.blocked[entry]
             && gse_bench_top.tb.dut.entry_line[entry][8:0] == gse_bench_top.tb.dut.retire_index;
    return found;
  endfunction

  bit failing_beside_fill = 0;
  bit blocked_before = 0;
  logic [8:0] blocked_index;

  // Sample the cycle that ends at this edge
  always @(posedge gse_bench_top.tb.core_clk) begin
    if (gse_bench_top.tb.section != "")
      entered[gse_bench_top.tb.section] = 1;
    if (gse_bench_top.tb.core_rst_n === 1'b1 && !gse_score_pkg::scan_active) begin
      // Stage 2 and the tag bypass
      if (gse_bench_top.tb.dut.u_lookup.decide_valid && gse_bench_top.tb.dut.u_lookup.decide_first
          && gse_bench_top.tb.dut.fill_grant
          && gse_bench_top.tb.dut.fill_bank == gse_bench_top.tb.dut.u_lookup.decide_bank) begin
        if (gse_bench_top.tb.dut.fill_set == gse_bench_top.tb.dut.u_lookup.decide_line[8:1]
            && gse_bench_top.tb.dut.fill_tag != gse_bench_top.tb.dut.u_lookup.decide_line[31:9]
            && gse_bench_top.tb.dut.u_lookup.tag_hit)
          count(ALIGN_OWN_SET);
        if (gse_bench_top.tb.dut.fill_set != gse_bench_top.tb.dut.u_lookup.decide_line[8:1]
            && gse_bench_top.tb.dut.fill_tag == gse_bench_top.tb.dut.u_lookup.decide_line[31:9])
          count(ALIGN_OTHER_SET);
      end
      if (gse_bench_top.tb.dut.u_lookup.decide_valid && !gse_bench_top.tb.dut.u_lookup.held
          && gse_bench_top.tb.dut.u_lookup.wants_hit
          && gse_bench_top.tb.dut.hit_hold[gse_bench_top.tb.dut.u_lookup.decide_bank])
        count(ALIGN_HIT_HOLD);
      if (gse_bench_top.tb.dut.u_lookup.decide_valid
          && |(gse_bench_top.tb.dut.u_lookup.match & gse_bench_top.tb.dut.entry_failed))
        count(ALIGN_FAILED_LOOKUP);

      // Set ownership
      if (gse_bench_top.tb.dut.u_coalescer.send_first
          && |(gse_bench_top.tb.dut.u_coalescer.picked & gse_bench_top.tb.dut.entry_wait)
          && gse_bench_top.tb.dut.u_coalescer.picked_index == gse_bench_top.tb.dut.u_coalescer.candidate_index)
        count(ALIGN_PICK);
      if (blocked_before && gse_bench_top.tb.dut.retire && gse_bench_top.tb.dut.retire_index == blocked_index)
        count(ALIGN_BLOCK_RETIRE);
      blocked_before = gse_bench_top.tb.dut.u_coalescer.block;
      blocked_index = gse_bench_top.tb.dut.u_coalescer.candidate_index;
      if (gse_bench_top.tb.dut.retire && blocked_on_retire())
        count(ALIGN_RETIRE_BLOCKED);
      if (gse_bench_top.tb.dut.u_coalescer.candidate_valid
          && gse_bench_top.tb.dut.u_coalescer.candidate_state == gse_pkg::ENTRY_WAIT
          && gse_bench_top.tb.dut.u_coalescer.set_owned && gse_bench_top.tb.dut.u_coalescer.owner_retiring)
        count(ALIGN_CHECK_RETIRE);

      // Answers, failures and releases
      if (gse_bench_top.tb.dut.retire && gse_bench_top.tb.dut.u_release.next_failed
          && gse_bench_top.tb.dut.u_release.next_count > 8'd1)
        count(ALIGN_FAILED_RELEASE);
      if (gse_bench_top.tb.dut.u_fill.chosen_valid
          && gse_bench_top.tb.dut.hof_entry[gse_bench_top.tb.dut.u_fill.chosen_lane] < 8'(gse_tb_pkg::ENTRIES_MAX)) begin
        if (gse_bench_top.tb.dut.init_busy)
          count(ALIGN_SWEEP);
        else if (gse_bench_top.tb.dut.u_fill.stale
                 && gse_bench_top.tb.dut.entry_pend[gse_bench_top.tb.dut.hof_entry[gse_bench_top.tb.dut.u_fill.chosen_lane]]
                 && gse_bench_top.tb.dut.entry_gen[gse_bench_top.tb.dut.hof_entry[gse_bench_top.tb.dut.u_fill.chosen_lane]]
                    != gse_bench_top.tb.dut.hof_gen[gse_bench_top.tb.dut.u_fill.chosen_lane])
          count(ALIGN_STALE);
        if (gse_bench_top.tb.dut.u_fill.stale
            && gse_bench_top.tb.dut.entry_filled[gse_bench_top.tb.dut.hof_entry[gse_bench_top.tb.dut.u_fill.chosen_lane]])
          count(ALIGN_FILLED_STALE);
        if (gse_bench_top.tb.dut.failing
            && gse_bench_top.tb.dut.hof_entry[gse_bench_top.tb.dut.u_fill.chosen_lane] == 8'(gse_bench_top.tb.dut.failing_entry))
          count(ALIGN_FAIL_CHOICE);
      end
      if (gse_bench_top.tb.dut.u_coalescer.candidate_valid && gse_bench_top.tb.dut.u_coalescer.candidate_filling
          && gse_bench_top.tb.dut.u_coalescer.candidate_state == gse_pkg::ENTRY_PEND
          && gse_bench_top.tb.dut.u_coalescer.candidate_due && gse_bench_top.tb.dut.replay_timeout != 6'd0
          && gse_bench_top.tb.dut.u_coalescer.candidate_retries >= gse_bench_top.tb.dut.retry_limit)
        count(ALIGN_FAIL_WRITE);
      if (failing_beside_fill && gse_bench_top.tb.dut.fail_valid && gse_bench_top.tb.dut.fill_done)
        count(ALIGN_FAIL_TWO_FILLS);
      failing_beside_fill = gse_bench_top.tb.dut.failing && gse_bench_top.tb.dut.fill_done;

      // Print the failure checks and choices for the timing sections
      if (gse_bench_top.tb.section inside {"errors last timeout", "errors fill in the failure check",
                                           "errors failure beside fills"}) begin
        if (gse_bench_top.tb.dut.u_coalescer.candidate_valid
            && gse_bench_top.tb.dut.u_coalescer.candidate_state == gse_pkg::ENTRY_PEND
            && gse_bench_top.tb.dut.u_coalescer.candidate_due && gse_bench_top.tb.dut.replay_timeout != 6'd0)
          $display("- monitor: cycle %0d: entry %0d checked when due, retries %0d", gse_bench_top.tb.cycle,
                   gse_bench_top.tb.dut.u_coalescer.candidate, gse_bench_top.tb.dut.u_coalescer.candidate_retries);
        if (gse_bench_top.tb.dut.u_fill.chosen_valid)
          $display("- monitor: cycle %0d: frame of entry %0d chosen", gse_bench_top.tb.cycle,
                   gse_bench_top.tb.dut.hof_entry[gse_bench_top.tb.dut.u_fill.chosen_lane]);
      end

      // Hand-off deferral
      for (int lane = 0; lane < 4; lane++) begin
        bit complete;
        case (lane)
          0: complete = gse_bench_top.tb.dut.g_frame[0].u_rx_frame.complete;
          1: complete = gse_bench_top.tb.dut.g_frame[1].u_rx_frame.complete;
          2: complete = gse_bench_top.tb.dut.g_frame[2].u_rx_frame.complete;
          default: complete = gse_bench_top.tb.dut.g_frame[3].u_rx_frame.complete;
        endcase
        if (complete === 1'b1) begin
          if (completed_at[lane] >= 0
              && (closest_completions < 0 || gse_bench_top.tb.cycle - completed_at[lane] < closest_completions))
            closest_completions = gse_bench_top.tb.cycle - completed_at[lane];
          completed_at[lane] = gse_bench_top.tb.cycle;
        end
      end
      if (gse_bench_top.tb.dut.g_frame[0].u_rx_frame.late_load | gse_bench_top.tb.dut.g_frame[1].u_rx_frame.late_load
          | gse_bench_top.tb.dut.g_frame[2].u_rx_frame.late_load | gse_bench_top.tb.dut.g_frame[3].u_rx_frame.late_load)
        count(ALIGN_LATE_LOAD);
      if (gse_bench_top.tb.dut.g_frame[3].u_rx_frame.late_load)
        count(ALIGN_LATE_LOAD_THREE);
      if (gse_bench_top.tb.dut.g_frame[3].u_rx_frame.late_load && gse_bench_top.tb.dut.g_frame[3].u_rx_frame.line_write[0])
        count(ALIGN_LATE_LOAD_NEXT);
    end else begin
      failing_beside_fill = 0;
      blocked_before = 0;
      completed_at = '{-1, -1, -1, -1};
    end
  end

  // Report the counts, and fail a run whose section never hit its alignment
  final begin
    int missed;
    missed = 0;
    foreach (run_count[name])
      $display("- alignment hit %0d times in the run: %s", run_count[name], name);
    if (closest_completions >= 0)
      $display("- closest frame completions on one lane: %0d cycles apart", closest_completions);
    foreach (targets[section]) begin
      if (entered.exists(section)) begin
        foreach (targets[section][i]) begin
          string key;
          int hits;
          key = {section, " / ", targets[section][i]};
          hits = section_count.exists(key) ? section_count[key] : 0;
          $display("- %s: alignment hit %0d times: %s", section, hits, targets[section][i]);
          if (late_load_target(targets[section][i]) && !late_load_possible()) begin
            $display("- %s: alignment not demanded at a core_clk period of %0.3f ns, because it cannot occur: %s",
                     section, gse_bench_top.tb.period_ns, targets[section][i]);
            $display("-   frame completions of one lane are at least %0d beats of the fastest lane clock (%0.3f ns) apart, %0.2f ns or %0d cycles, and a late load needs one within %0d cycles of the frame before",
                     SPREAD_BEATS, FASTEST_LANE_NS, completion_spread_ns(), completion_spread_cycles(),
                     LATE_LOAD_REACH);
            if (hits != 0) begin
              $display("BENCH FAIL: %s: alignment hit %0d times where it cannot occur: %s", section, hits,
                       targets[section][i]);
              missed++;
            end
          end else if (hits == 0) begin
            $display("BENCH FAIL: %s: targeted alignment never hit: %s", section, targets[section][i]);
            missed++;
          end
        end
      end
    end
    if (missed != 0)
      $display("BENCH FAIL: %0d alignment targets not met", missed);
  end

endmodule
