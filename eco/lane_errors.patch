diff --git a/rtl/gse_regs.sv b/rtl/gse_regs.sv
index bd97f88..81815fc 100644
--- a/rtl/gse_regs.sv
+++ b/rtl/gse_regs.sv
@@ -20,6 +20,7 @@ module gse_regs (
   input  logic        ev_fill,
   input  logic [2:0]  ev_drops,
   input  logic        ev_fail,
+  input  logic [3:0]  ev_lane_bad,
   input  logic        init_busy,
   input  logic [7:0]  entries_busy,
   input  logic [7:0]  waiters_free,
@@ -38,6 +39,7 @@ module gse_regs (
   localparam logic [7:0] ADDRESS_FILLS = 8'h24;
   localparam logic [7:0] ADDRESS_DROPS = 8'h28;
   localparam logic [7:0] ADDRESS_FAILS = 8'h2C;
+  localparam logic [7:0] ADDRESS_LANE_ERRORS = 8'h30;
   localparam logic [31:0] ID_VALUE = 32'h47534501;
   localparam int COUNTERS = 8;
 
@@ -55,6 +57,9 @@ module gse_regs (
   logic        replay_write;
   logic        replay_load;
   logic        replay_clk;
+  logic [3:0]  lane_error_step;
+  logic        lane_errors_clear;
+  logic [31:0] lane_errors;
 
   // Take a request while no access is in progress
   assign take = reg_req & ~reg_ack & ~busy;
@@ -128,6 +133,31 @@ module gse_regs (
     end
   end
 
+  // Count bad frames of each lane
+  // The step is registered once, so that a lane's count moves in the same cycle as DROPS for that frame.
+  // A write clears all four counts, and an error in the same cycle is counted after the clear.
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      lane_error_step <= '0;
+    end else begin
+      lane_error_step <= ev_lane_bad;
+    end
+  end
+
+  assign lane_errors_clear = write_strobe & (request_address == ADDRESS_LANE_ERRORS);
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_errors
+    always_ff @(posedge core_clk or negedge core_reset_n) begin
+      if (!core_reset_n) begin
+        lane_errors[8*lane +: 8] <= '0;
+      end else if (lane_errors_clear) begin
+        lane_errors[8*lane +: 8] <= {7'd0, lane_error_step[lane]};
+      end else if (lane_error_step[lane] & (lane_errors[8*lane +: 8] != 8'hFF)) begin
+        lane_errors[8*lane +: 8] <= lane_errors[8*lane +: 8] + 8'd1;
+      end
+    end
+  end
+
   // Hold the replay settings
   assign replay_write = write_strobe & (request_address == ADDRESS_REPLAY);
   assign replay_load = replay_write | ~core_reset_n;
@@ -156,6 +186,7 @@ module gse_regs (
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_REPLAY: read_value = {21'd0, retry_limit, 2'd0, replay_timeout};
       ADDRESS_STATUS: read_value = {8'd0, waiters_free, entries_busy, 7'd0, init_busy};
+      ADDRESS_LANE_ERRORS: read_value = lane_errors;
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (request_address == counter_address[index]) begin
diff --git a/rtl/pianola_gse.sv b/rtl/pianola_gse.sv
index 828d3d8..8a257b7 100644
--- a/rtl/pianola_gse.sv
+++ b/rtl/pianola_gse.sv
@@ -589,6 +589,7 @@ module pianola_gse
     .ev_fill        (ev_fill),
     .ev_drops       (ev_drops),
     .ev_fail        (ev_fail),
+    .ev_lane_bad    (ev_bad),
     .init_busy      (init_busy),
     .entries_busy   (entries_busy),
     .waiters_free   (waiters_free),
diff --git a/tb/gse_alignment_monitor.sv b/tb/gse_alignment_monitor.sv
index 6597256..feabcab 100644
--- a/tb/gse_alignment_monitor.sv
+++ b/tb/gse_alignment_monitor.sv
@@ -30,6 +30,7 @@ module gse_alignment_monitor;
   localparam string ALIGN_FAIL_WRITE = "fill written in the failure check of its own entry";
   localparam string ALIGN_FAIL_TWO_FILLS = "failure beside a fill, held over the next fill";
   localparam string ALIGN_LATE_LOAD = "frame loaded into a full hand-off register one cycle late";
+  localparam string ALIGN_LATE_LOAD_THREE = "frame loaded into the full hand-off register of lane 3 one cycle late";
 
   // Alignments each test section aims at
   string targets [string][$];
@@ -48,6 +49,7 @@ module gse_alignment_monitor;
     targets["hazards consecutive misses"] = '{ALIGN_PICK};
     targets["reset_core in flight"] = '{ALIGN_SWEEP};
     targets["basic lanes in step"] = '{ALIGN_LATE_LOAD};
+    targets["clock_offset lane 3 behind the fill"] = '{ALIGN_LATE_LOAD_THREE};
   end
 
   int run_count [string];
@@ -162,6 +164,8 @@ module gse_alignment_monitor;
       if (gse_bench_top.tb.dut.g_frame[0].u_rx_frame.late_load | gse_bench_top.tb.dut.g_frame[1].u_rx_frame.late_load
           | gse_bench_top.tb.dut.g_frame[2].u_rx_frame.late_load | gse_bench_top.tb.dut.g_frame[3].u_rx_frame.late_load)
         count(ALIGN_LATE_LOAD);
+      if (gse_bench_top.tb.dut.g_frame[3].u_rx_frame.late_load)
+        count(ALIGN_LATE_LOAD_THREE);
     end else begin
       failing_beside_fill = 0;
       blocked_before = 0;
diff --git a/tb/gse_chiplet.sv b/tb/gse_chiplet.sv
index 6358484..0429a2a 100644
--- a/tb/gse_chiplet.sv
+++ b/tb/gse_chiplet.sv
@@ -86,6 +86,8 @@ module gse_chiplet (
   answer_t stale_store [$];
   answer_t late_store [logic [15:0]];
   longint frames_counted = 0;
+  longint frames_bad = 0;
+  longint lane_bad [4] = '{0, 0, 0, 0};
   longint frames_sent = 0;
   longint filler_frames = 0;
   longint answers_dropped = 0;
@@ -93,6 +95,7 @@ module gse_chiplet (
   longint stale_injected = 0;
   longint scan_frames = 0;
   real    delivered_at [logic [15:0]];
+  real    last_beat_time = 0.0;
 
   // Lanes
   logic [31:0] lane_words [4][18];
@@ -150,7 +153,7 @@ module gse_chiplet (
 
   // Schedule one answer frame
   function automatic void schedule(logic [7:0] entry, logic [7:0] gen, logic [31:0] line, real due,
-                                   logic [3:0] lanes, int damage);
+                                   logic [3:0] lanes, int damage, int beat = -1);
     answer_t answer;
     answer.due = due;
     answer.lanes = lanes;
@@ -166,6 +169,8 @@ module gse_chiplet (
       answer.beat = 1 + random_below(17);
     else if (damage == DAMAGE_TRUNCATE)
       answer.beat = 2 + random_below(15);
+    if (beat >= 0)
+      answer.beat = beat;
     pending.push_back(answer);
   endfunction
 
@@ -457,6 +462,10 @@ module gse_chiplet (
     endcase
     if (answer.damage != DAMAGE_HEADER_PARITY)
       frames_counted++;
+    if (answer.damage inside {DAMAGE_PARITY, DAMAGE_CRC, DAMAGE_TRUNCATE}) begin
+      frames_bad++;
+      lane_bad[n]++;
+    end
     frames_sent++;
     if (scan_mode === 1'b1 && !answer.filler)
       scan_frames++;
@@ -484,6 +493,7 @@ module gse_chiplet (
       lane_position[n]++;
       if (lane_position[n] == lane_length[n]) begin
         lane_busy[n] = 0;
+        last_beat_time = $realtime;
         if (lane_key[n] != 16'hFFFF)
           delivered_at[lane_key[n]] = $realtime;
       end
@@ -505,6 +515,9 @@ module gse_chiplet (
   endfunction
 
   // Run the lane clocks and beats
+  real next_rise [4];
+  real rise_delay [4] = '{0.0, 0.0, 0.0, 0.0};
+
   for (genvar n = 0; n < 4; n++) begin : g_lane
     always @(posedge rx_rst_n[n] or posedge core_rst_n)
       lane_up_time[n] = $realtime + 30.0;
@@ -519,15 +532,39 @@ module gse_chiplet (
         #(rx_period[n] / 4.0);
         drive_beat(n);
         next_edge += rx_period[n] / 2.0;
+        if (rx_fclk[n] == 1'b1) begin
+          next_edge += rise_delay[n];
+          rise_delay[n] = 0.0;
+        end
+        next_rise[n] = rx_fclk[n] ? next_edge + rx_period[n] / 2.0 : next_edge;
       end
     end
   end
 
+  // Bring the rising edges of all lanes together
+  // Each lane but the latest holds its clock high once for up to a period, which only slows it.
+  // The lanes must run at one period.
+  function automatic void align_lanes();
+    real latest;
+    latest = next_rise[0];
+    for (int n = 1; n < 4; n++)
+      if (next_rise[n] > latest)
+        latest = next_rise[n];
+    for (int n = 0; n < 4; n++)
+      rise_delay[n] = latest - next_rise[n];
+  endfunction
+
   // Send a frame that answers no request
   function automatic void inject(logic [7:0] entry, logic [7:0] gen, logic [31:0] line);
     schedule(entry, gen, line, $realtime, lane_mask, DAMAGE_NONE);
   endfunction
 
+  // Send a damaged frame for an entry that is never allocated, at a random beat unless one is given
+  // The frame after a truncated one carries the same entry, so it is dropped as stale.
+  function automatic void inject_bad(int lane, int damage, int beat = -1);
+    schedule(8'hFF, 8'(random32()), random32(), $realtime, 4'b0001 << lane, damage, beat);
+  endfunction
+
   // Queries for tests
   function automatic bit quiet();
     bit busy;
diff --git a/tb/gse_tb_pkg.sv b/tb/gse_tb_pkg.sv
index c994466..20e92d1 100644
--- a/tb/gse_tb_pkg.sv
+++ b/tb/gse_tb_pkg.sv
@@ -21,6 +21,7 @@ package gse_tb_pkg;
   localparam logic [7:0] REG_FILLS = 8'h24;
   localparam logic [7:0] REG_DROPS = 8'h28;
   localparam logic [7:0] REG_FAILS = 8'h2C;
+  localparam logic [7:0] REG_LANE_ERRORS = 8'h30;
 
   // Random numbers for every simulator
   longint unsigned random_state = 64'h9E3779B97F4A7C15;
diff --git a/tb/pianola_gse_tb.sv b/tb/pianola_gse_tb.sv
index 4d35f14..6be22dc 100644
--- a/tb/pianola_gse_tb.sv
+++ b/tb/pianola_gse_tb.sv
@@ -337,6 +337,23 @@ module pianola_gse_tb;
     release_core(lanes, with_register, first_line);
   endtask
 
+  // Resets that may cut off a frame
+  // A reset of a settled link loses no frame, so only the others leave the drop counts unknown.
+  int resets_in_traffic = 0;
+
+  function automatic void note_reset();
+    if (!u_chip.quiet() || $realtime - u_chip.last_beat_time < 40.0 * period_ns)
+      resets_in_traffic++;
+  endfunction
+
+  always @(negedge core_rst_n)
+    note_reset();
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_reset_watch
+    always @(negedge rx_rst_n[lane])
+      note_reset();
+  end
+
   // Counters
 
   longint base_accepted;
@@ -344,6 +361,15 @@ module pianola_gse_tb;
   longint base_replays;
   longint base_allocations;
   longint base_frames;
+  longint base_good;
+  longint base_bad;
+  int base_resets;
+  longint lane_base [4];
+  longint lane_base_bad;
+  int lane_base_resets;
+  int clear_serial = 0;
+  int drops_serial = 0;
+  int lanes_serial = 0;
 
   task automatic take_base();
     base_accepted = gse_score_pkg::accepted;
@@ -351,12 +377,30 @@ module pianola_gse_tb;
     base_replays = u_chip.replays;
     base_allocations = u_chip.allocations;
     base_frames = u_chip.frames_counted;
+    base_good = u_chip.frames_counted - u_chip.frames_bad;
+    base_bad = u_chip.frames_bad;
+    base_resets = resets_in_traffic;
+    drops_serial = ++clear_serial;
+  endtask
+
+  task automatic take_lane_base();
+    for (int lane = 0; lane < 4; lane++)
+      lane_base[lane] = u_chip.lane_bad[lane];
+    lane_base_bad = u_chip.frames_bad;
+    lane_base_resets = resets_in_traffic;
+    lanes_serial = ++clear_serial;
   endtask
 
   task automatic clear_counters();
-    for (int addr = 8'h10; addr <= 8'h2C; addr += 4)
+    for (int addr = 8'h10; addr <= 8'h30; addr += 4)
       u_reg.write(8'(addr), random32());
     take_base();
+    take_lane_base();
+  endtask
+
+  task automatic clear_lane_errors(logic [31:0] data);
+    u_reg.write(REG_LANE_ERRORS, data);
+    take_lane_base();
   endtask
 
   typedef struct {
@@ -368,6 +412,7 @@ module pianola_gse_tb;
     logic [31:0] fills;
     logic [31:0] drops;
     logic [31:0] fails;
+    logic [31:0] lane_errors;
   } counters_t;
 
   task automatic read_counters(output counters_t c);
@@ -379,6 +424,74 @@ module pianola_gse_tb;
     u_reg.read(REG_FILLS, c.fills);
     u_reg.read(REG_DROPS, c.drops);
     u_reg.read(REG_FAILS, c.fails);
+    u_reg.read(REG_LANE_ERRORS, c.lane_errors);
+  endtask
+
+  // Expected count of each lane, from the bad frames sent since LANE_ERRORS was cleared
+  function automatic logic [31:0] lane_errors_expected();
+    logic [31:0] value;
+    longint bad;
+    for (int lane = 0; lane < 4; lane++) begin
+      bad = u_chip.lane_bad[lane] - lane_base[lane];
+      value[8*lane +: 8] = (bad > 255) ? 8'hFF : 8'(bad);
+    end
+    return value;
+  endfunction
+
+  // Check LANE_ERRORS, and its sum against the bad frames in DROPS
+  // The bad frames in DROPS are DROPS less the good frames that did not fill (stale or lost) and
+  // less the bad frames counted before LANE_ERRORS was last cleared. The sum is judged only while
+  // no count has saturated and only if LANE_ERRORS was cleared with or after DROPS and FILLS.
+  // A run's final check must be able to judge the sum, so it fails where it cannot.
+  function automatic void check_lane_errors(string phase, counters_t c, bit required = 0);
+    logic [31:0] expected;
+    longint good;
+    longint stale_lost;
+    longint bad_in_drops;
+    int sum;
+    bit saturated;
+    if (resets_in_traffic != lane_base_resets || resets_in_traffic != base_resets) begin
+      if (required)
+        fault($sformatf("%s: LANE_ERRORS not judged, a reset met link traffic since the counters were cleared", phase));
+      else
+        note($sformatf("%s: LANE_ERRORS not judged, a reset met link traffic", phase));
+      return;
+    end
+
+    expected = lane_errors_expected();
+    if (c.lane_errors !== expected)
+      fault($sformatf("%s: LANE_ERRORS %08h expected %08h from the bad frames sent on each lane",
+                      phase, c.lane_errors, expected));
+    sum = 0;
+    saturated = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      sum += int'(c.lane_errors[8*lane +: 8]);
+      saturated |= expected[8*lane +: 8] == 8'hFF;
+    end
+
+    if (saturated || lanes_serial < drops_serial) begin
+      if (required)
+        fault($sformatf("%s: LANE_ERRORS %08h not compared with DROPS, %s", phase, c.lane_errors,
+                        saturated ? "a count is at 255" : "DROPS was cleared after it"));
+      return;
+    end
+    good = u_chip.frames_counted - u_chip.frames_bad - base_good;
+    stale_lost = good - longint'(c.fills);
+    bad_in_drops = longint'(c.drops) - stale_lost - (lane_base_bad - base_bad);
+    note($sformatf("%s: LANE_ERRORS %08h, sum %0d, DROPS %0d with %0d stale or lost and %0d bad before the last clear",
+                   phase, c.lane_errors, sum, c.drops, stale_lost, lane_base_bad - base_bad));
+    if (longint'(sum) != bad_in_drops)
+      fault($sformatf("%s: LANE_ERRORS sum %0d, bad frames counted in DROPS %0d", phase, sum, bad_in_drops));
+  endfunction
+
+  // Judge LANE_ERRORS alone
+  task automatic expect_lane_errors(string phase);
+    logic [31:0] value;
+    logic [31:0] expected;
+    u_reg.read(REG_LANE_ERRORS, value);
+    expected = lane_errors_expected();
+    if (value !== expected)
+      fault($sformatf("%s: LANE_ERRORS %08h expected %08h", phase, value, expected));
   endtask
 
   // Check the counters
@@ -408,6 +521,7 @@ module pianola_gse_tb;
     if (with_drops && longint'(c.fills) + longint'(c.drops) != u_chip.frames_counted - base_frames)
       fault($sformatf("%s: FILLS %0d + DROPS %0d differ from %0d frames sent", phase, c.fills, c.drops,
                       u_chip.frames_counted - base_frames));
+    check_lane_errors(phase, c);
   endtask
 
   task automatic expect_status_idle();
@@ -979,8 +1093,8 @@ module pianola_gse_tb;
     u_reg.expect_read(REG_ID, '1, ID_VALUE);
     u_reg.write(8'h0C, 32'hFFFFFFFF);
     u_reg.expect_read(8'h0C, '1, 32'h0);
-    u_reg.write(8'h30, 32'hFFFFFFFF);
-    u_reg.expect_read(8'h30, '1, 32'h0);
+    clear_lane_errors(32'hFFFFFFFF);
+    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'h0);
     u_reg.expect_read(8'h80, '1, 32'h0);
     u_reg.expect_read(8'hFC, '1, 32'h0);
 
@@ -1040,6 +1154,231 @@ module pianola_gse_tb;
     check_counters(label);
   endtask
 
+  // Bad frames on each lane
+
+  string damage_name [4] = '{"none", "parity", "CRC", "truncated"};
+  logic [31:0] clear_data [4] = '{32'h00000000, 32'hFFFFFFFF, 32'h000000FF, 32'h5A5AA5A5};
+
+  // Send bad frames on the given lanes and wait until the link is quiet
+  // A damage of 0 picks parity, CRC or truncation at random for each frame.
+  task automatic send_bad(logic [3:0] lanes, int count, int damage = 0);
+    for (int i = 0; i < count; i++)
+      for (int lane = 0; lane < 4; lane++)
+        if (lanes[lane])
+          u_chip.inject_bad(lane, damage == 0 ? 1 + int'(random_below(3)) : damage);
+    settle_link();
+  endtask
+
+  task automatic expect_drops(string phase, logic [31:0] earlier, int added);
+    logic [31:0] value;
+    u_reg.read(REG_DROPS, value);
+    if (value != earlier + 32'(added))
+      fault($sformatf("%s: DROPS %0d expected %0d", phase, value, earlier + 32'(added)));
+  endtask
+
+  // Check LANE_ERRORS against DROPS at the end of a run
+  // A stale frame and two bad frames on each lane first give the sum something to count.
+  task automatic end_of_run();
+    counters_t c;
+    settle_link();
+    for (int lane = 0; lane < 4; lane++) begin
+      u_chip.lane_mask = 4'b0001 << lane;
+      u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
+    end
+    u_chip.lane_mask = 4'hF;
+    send_bad(4'hF, 2);
+    read_counters(c);
+    check_lane_errors("end of run", c, 1);
+  endtask
+
+  // Count parity, CRC and truncated frames on each lane alone, beside stale frames
+  task automatic lane_counts();
+    logic [31:0] drops;
+    string phase;
+    set_replay(16, 3);
+    settle_link();
+    clear_counters();
+    for (int lane = 0; lane < 4; lane++) begin
+      // Send stale frames
+      phase = $sformatf("errors lane counts: lane %0d stale", lane);
+      u_reg.read(REG_DROPS, drops);
+      u_chip.lane_mask = 4'b0001 << lane;
+      for (int i = 0; i < 2; i++)
+        u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
+      u_chip.lane_mask = 4'hF;
+      settle_link();
+      expect_drops(phase, drops, 2);
+      expect_lane_errors(phase);
+
+      // Send one frame of each damage
+      for (int damage = 1; damage <= 3; damage++) begin
+        phase = $sformatf("errors lane counts: lane %0d %s", lane, damage_name[damage]);
+        u_reg.read(REG_DROPS, drops);
+        send_bad(4'b0001 << lane, 1, damage);
+        expect_drops(phase, drops, damage == u_chip.DAMAGE_TRUNCATE ? 2 : 1);
+        expect_lane_errors(phase);
+      end
+    end
+
+    // Truncate at the first and the last beat
+    for (int lane = 0; lane < 4; lane++) begin
+      u_chip.inject_bad(lane, u_chip.DAMAGE_TRUNCATE, 1);
+      u_chip.inject_bad(lane, u_chip.DAMAGE_TRUNCATE, 17);
+    end
+    settle_link();
+    check_counters("errors lane counts", 0);
+  endtask
+
+  // Drive the lane counts to 255 a frame or two apart, and hold them there
+  task automatic lane_saturation();
+    logic [31:0] value;
+    settle_link();
+    clear_counters();
+    send_bad(4'hF, 254);
+    check_counters("errors lane saturation at 254", 0);
+    send_bad(4'b1110, 1);
+    expect_lane_errors("errors lane saturation, lanes 1 to 3 at 255");
+    send_bad(4'b1100, 1);
+    send_bad(4'b1000, 20);
+    expect_lane_errors("errors lane saturation, lanes 2 and 3 held");
+    send_bad(4'b0001, 1);
+    send_bad(4'hF, 3);
+    u_reg.read(REG_LANE_ERRORS, value);
+    note($sformatf("errors lane saturation: LANE_ERRORS %08h after %0d, %0d, %0d and %0d bad frames",
+                   value, u_chip.lane_bad[0] - lane_base[0], u_chip.lane_bad[1] - lane_base[1],
+                   u_chip.lane_bad[2] - lane_base[2], u_chip.lane_bad[3] - lane_base[3]));
+    if (value !== 32'hFFFFFFFF)
+      fault($sformatf("errors lane saturation: LANE_ERRORS %08h, expected every count held at 255", value));
+    check_counters("errors lane saturation held", 0);
+
+    // Clear with any data
+    foreach (clear_data[i]) begin
+      clear_lane_errors(clear_data[i]);
+      expect_lane_errors($sformatf("errors lane clear with %08h", clear_data[i]));
+      send_bad(4'b0001 << (i % 4), 1 + i);
+      expect_lane_errors($sformatf("errors lane count after the clear with %08h", clear_data[i]));
+    end
+
+    // Clear DROPS and LANE_ERRORS apart
+    settle_link();
+    u_reg.write(REG_DROPS, random32());
+    expect_lane_errors("errors lane counts after a write to DROPS");
+    u_reg.read(REG_DROPS, value);
+    clear_lane_errors(random32());
+    expect_drops("errors DROPS after a write to LANE_ERRORS", value, 0);
+    expect_lane_errors("errors lane counts after their clear");
+    clear_counters();
+  endtask
+
+  // Release one bad frame on a fixed grid, so that it is counted in the same cycle of each trial
+  // Sixteen core cycles hold whole periods of every receive clock at 1.0 ns and whole packing cycles.
+  localparam int COUNT_GRID = 16;
+  localparam int FIRST_OFFSET = 8;
+  localparam int LAST_OFFSET = 64;
+  longint grid_anchor;
+
+  task automatic bad_frame_on_grid(int lane, output longint base);
+    u_chip.hold_until = 1.0e9;
+    u_chip.inject_bad(lane, u_chip.DAMAGE_CRC, 9);
+    base = grid_anchor + COUNT_GRID * ((cycle - grid_anchor) / COUNT_GRID + 2);
+    while (cycle < base)
+      cycles(1);
+    u_chip.hold_until = $realtime;
+  endtask
+
+  // Find the first access offset whose read sees the frame counted
+  // Back-to-back reads are four cycles apart, so four trials with staggered reads cover every offset.
+  task automatic first_count_offset(int lane, logic [7:0] addr, output int first);
+    int seen [4];
+    first = -1;
+    for (int phase = 0; phase < 4; phase++) begin
+      logic [31:0] earlier;
+      logic [31:0] value;
+      longint base;
+      settle_link();
+      u_reg.read(addr, earlier);
+      bad_frame_on_grid(lane, base);
+      seen[phase] = -1;
+      for (int offset = FIRST_OFFSET + phase; offset <= LAST_OFFSET && seen[phase] < 0; offset += 4) begin
+        while (cycle < base + offset)
+          cycles(1);
+        u_reg.read(addr, value);
+        if (addr == REG_DROPS ? value != earlier : value[8*lane +: 8] != earlier[8*lane +: 8])
+          seen[phase] = offset;
+      end
+      if (seen[phase] < 0 || seen[phase] == FIRST_OFFSET + phase)
+        fault($sformatf("errors lane clear: lane %0d, register %02h changed at offset %0d, outside the reads from %0d to %0d",
+                        lane, addr, seen[phase], FIRST_OFFSET + phase, LAST_OFFSET));
+      if (first < 0 || seen[phase] < first)
+        first = seen[phase];
+    end
+    foreach (seen[phase])
+      if (seen[phase] - first > 3)
+        fault($sformatf("errors lane clear: lane %0d, register %02h first changed at offsets %0d %0d %0d %0d, not on one cycle",
+                        lane, addr, seen[0], seen[1], seen[2], seen[3]));
+  endtask
+
+  // Meet the count of a bad frame with a write to LANE_ERRORS
+  // A read first sees the frame when its cycle before the ack cycle follows the counting cycle, so
+  // a write at one offset earlier meets the count in its own cycle before the ack cycle.
+  task automatic lane_clear_collision();
+    settle_link();
+    clear_counters();
+    grid_anchor = cycle;
+    for (int lane = 0; lane < 4; lane++) begin
+      int first_drops;
+      int first_lane;
+      first_count_offset(lane, REG_DROPS, first_drops);
+      first_count_offset(lane, REG_LANE_ERRORS, first_lane);
+      note($sformatf("errors lane clear: lane %0d, reads see the bad frame in DROPS from offset %0d, in LANE_ERRORS from %0d",
+                     lane, first_drops, first_lane));
+      if (first_lane != first_drops)
+        fault($sformatf("errors lane clear: lane %0d counted in LANE_ERRORS at offset %0d, in DROPS at %0d",
+                        lane, first_lane, first_drops));
+      for (int offset = first_drops - 2; offset <= first_drops; offset++) begin
+        logic [31:0] value;
+        logic [31:0] expected;
+        longint base;
+        settle_link();
+        bad_frame_on_grid(lane, base);
+        while (cycle < base + offset)
+          cycles(1);
+        u_reg.write(REG_LANE_ERRORS, random32());
+        settle_link();
+        u_reg.read(REG_LANE_ERRORS, value);
+        expected = (offset < first_drops) ? 32'h1 << (8 * lane) : 32'h0;
+        note($sformatf("errors lane clear: lane %0d, write at offset %0d, %0d cycles from the one that meets the count, LANE_ERRORS %08h",
+                       lane, offset, offset - first_drops + 1, value));
+        if (value !== expected)
+          fault($sformatf("errors lane clear: lane %0d, write at offset %0d, LANE_ERRORS %08h expected %08h",
+                          lane, offset, value, expected));
+      end
+    end
+    clear_counters();
+  endtask
+
+  // Send more than 16384 request words and resends, every answer lost, at the shortest timeout
+  // Bit 14 of both REQUESTS and REPLAYS must then be set at the read.
+  task automatic requests_past_bit14();
+    counters_t c;
+    note("errors: 2400 lines whose answers are all lost, timeout 1 tick, 7 resends");
+    set_replay(1, 7);
+    settle_link();
+    clear_counters();
+    u_chip.drop_percent = 100;
+    for (int i = 0; i < 2400; i++)
+      push(fresh_line());
+    drain(44000);
+    u_chip.drop_percent = 0;
+    settle_link();
+    read_counters(c);
+    note($sformatf("errors many requests: requests %0d replays %0d fails %0d", c.requests, c.replays, c.fails));
+    if (c.requests != 32'd19200 || c.replays != 32'd16800)
+      fault($sformatf("errors many requests: REQUESTS %0d and REPLAYS %0d, expected 19200 and 16800", c.requests, c.replays));
+    check_counters("errors many requests", 2400);
+    set_replay(16, 3);
+  endtask
+
   task automatic test_errors();
     logic [31:0] pool [$];
     logic [31:0] line;
@@ -1083,6 +1422,17 @@ module pianola_gse_tb;
     note($sformatf("errors: %0d answers dropped, %0d damaged, %0d error tuples",
                    u_chip.answers_dropped, u_chip.answers_damaged, gse_score_pkg::error_tuples));
 
+    // Count bad frames on each lane
+    note("errors: LANE_ERRORS with parity, CRC and truncated frames on each lane alone, and stale frames");
+    lane_counts();
+    note("errors: LANE_ERRORS saturated at 255 on every lane, cleared with any data");
+    lane_saturation();
+    note("errors: a write to LANE_ERRORS in the counting cycle of a bad frame, each lane");
+    lane_clear_collision();
+
+    // Count past 16384 requests
+    requests_past_bit14();
+
     // Exhaust the retries of one line
     note("errors: retries exhausted");
     section = "errors retries";
@@ -2016,16 +2366,20 @@ module pianola_gse_tb;
     make_resident(64);
 
     // Reset every lane with the link quiet
-    note("reset_lane: DROPS unchanged across a quiet reset of each lane");
+    note("reset_lane: DROPS and LANE_ERRORS unchanged across a quiet reset of each lane");
     settle_link();
     clear_counters();
+    for (int lane = 0; lane < 4; lane++)
+      send_bad(4'b0001 << lane, lane + 1);
+    read_counters(previous);
     for (int lane = 0; lane < 4; lane++) begin
       pulse_lanes(4'b0001 << lane, 10.0 + real'(lane) * period_ns);
       cycles(30);
     end
     read_counters(latest);
-    if (latest.drops != 0)
-      fault($sformatf("reset_lane quiet: DROPS %0d after quiet lane resets, expected 0", latest.drops));
+    if (latest.drops != previous.drops || latest.lane_errors != previous.lane_errors)
+      fault($sformatf("reset_lane quiet: DROPS %0d LANE_ERRORS %08h after quiet lane resets, expected %0d %08h",
+                      latest.drops, latest.lane_errors, previous.drops, previous.lane_errors));
     for (int i = 0; i < 8; i++)
       push(fresh_line());
     drain();
@@ -2230,6 +2584,21 @@ module pianola_gse_tb;
                           lost_total));
       end
     end
+
+    // Count bad and stale frames after the resets
+    note("reset_lane: bad and stale frames on each lane after the resets");
+    settle_link();
+    clear_counters();
+    for (int lane = 0; lane < 4; lane++) begin
+      u_chip.lane_mask = 4'b0001 << lane;
+      u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
+    end
+    u_chip.lane_mask = 4'hF;
+    send_bad(4'hF, 3);
+    random_traffic(60, 70);
+    drain();
+    settle_link();
+    check_counters("reset_lane bad frames", 0);
   endtask
 
   task automatic test_clock_offset();
@@ -2267,6 +2636,58 @@ module pianola_gse_tb;
       if (c.replays != 0 || c.drops != 0)
         fault($sformatf("backlog in step on four lanes: %0d answers lost (%0d replays)", c.drops, c.replays));
     end
+
+    // Keep the fill busy with stale frames on lanes 0 to 2 while lane 3 answers back to back
+    // The four lanes run on one clock, aligned and reset together, so their frames complete in
+    // the same cycles. A stale frame on lane 3 just before each round makes lane 3 the last in the
+    // round robin, so where its next frame completes six cycles after the one before, it meets a
+    // full hand-off register and is loaded a cycle late.
+    note("clock_offset: 24 answers back to back on lane 3 served last, stale frames on lanes 0 to 2, all at 0.938 ns");
+    section = "clock_offset lane 3 behind the fill";
+    set_replay(40, 3);
+    settle_link();
+    for (int lane = 0; lane < 4; lane++)
+      u_chip.rx_period[lane] = 0.938;
+    cycles(4);
+    u_chip.align_lanes();
+    cycles(4);
+    pulse_lanes(4'hF, 10.0);
+    cycles(30);
+    clear_counters();
+    for (int round = 0; round < 6; round++) begin
+      logic [31:0] lines [$];
+      int first_slot;
+      u_chip.lane_mask = 4'b1000;
+      u_chip.inject(8'hFF, 8'(random32()), random32());
+      settle_link();
+      u_chip.hold_until = 1.0e9;
+      first_slot = random_below(512);
+      for (int i = 0; i < 24; i++) begin
+        lines.push_back(slot_line((first_slot + i * 13) % 512));
+        push(lines[i]);
+      end
+      foreach (lines[i])
+        wait_request(lines[i]);
+      cycles(8);
+      u_chip.hold_until = $realtime;
+      for (int i = 0; i < 26; i++)
+        for (int lane = 0; lane < 3; lane++)
+          u_chip.schedule(8'hFF, 8'(random32()), random32(), $realtime, 4'b0001 << lane, 0);
+      drain();
+      settle_link();
+    end
+    section = "";
+    u_chip.lane_mask = 4'hF;
+    for (int lane = 0; lane < 4; lane++)
+      u_chip.rx_period[lane] = 0.990;
+    check_counters("clock_offset lane 3 behind the fill", 0);
+    read_counters(c);
+    note($sformatf("clock_offset lane 3 behind the fill: fills %0d, stale drops %0d, replays %0d",
+                   c.fills, c.drops, c.replays));
+    if (c.replays != 0 || c.fills != 6 * 24)
+      fault($sformatf("lane 3 behind the fill: FILLS %0d REPLAYS %0d, expected %0d and 0, a frame was lost",
+                      c.fills, c.replays, 6 * 24));
+    set_replay(16, 3);
   endtask
 
   // Run the selected test
@@ -2298,6 +2719,7 @@ module pianola_gse_tb;
       default: fault($sformatf("unknown test %s", test));
     endcase
     drain();
+    end_of_run();
     finish_run();
   end
 
