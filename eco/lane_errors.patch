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
