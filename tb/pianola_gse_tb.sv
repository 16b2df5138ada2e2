// Pianola-GSE testbench

`timescale 1ns/1ps

module pianola_gse_tb;

  import gse_tb_pkg::*;

  // Clock and resets
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;
  longint cycle = 0;

  // Ports of the block
  logic         idx_tvalid;
  logic         idx_tready;
  logic         idx_tlast;
  logic [63:0]  idx_tdata;
  logic         tup_tvalid;
  logic         tup_tready;
  logic         tup_tlast;
  logic [511:0] tup_tdata;
  logic [22:0]  tup_tuser;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 16'h0000;
  logic [15:0]  scan_out;
  logic [511:0] pt_in;
  logic [511:0] pt_out;
  logic [3:0]        rx_fclk;
  logic [3:0][31:0]  rx_data;
  logic [3:0]        rx_frame;
  logic [3:0]        rx_parity;
  logic [31:0]  tx_data;
  logic         tx_fclk;

  pianola_gse dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .idx_tvalid (idx_tvalid),
    .idx_tready (idx_tready),
    .idx_tlast  (idx_tlast),
    .idx_tdata  (idx_tdata),
    .tup_tvalid (tup_tvalid),
    .tup_tready (tup_tready),
    .tup_tlast  (tup_tlast),
    .tup_tdata  (tup_tdata),
    .tup_tuser  (tup_tuser),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .rx_data0   (rx_data[0]),
    .rx_frame0  (rx_frame[0]),
    .rx_parity0 (rx_parity[0]),
    .rx_fclk0   (rx_fclk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data1   (rx_data[1]),
    .rx_frame1  (rx_frame[1]),
    .rx_parity1 (rx_parity[1]),
    .rx_fclk1   (rx_fclk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data2   (rx_data[2]),
    .rx_frame2  (rx_frame[2]),
    .rx_parity2 (rx_parity[2]),
    .rx_fclk2   (rx_fclk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data3   (rx_data[3]),
    .rx_frame3  (rx_frame[3]),
    .rx_parity3 (rx_parity[3]),
    .rx_fclk3   (rx_fclk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .tx_data    (tx_data),
    .tx_fclk    (tx_fclk)
  );

  gse_index_driver u_index (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .idx_tvalid (idx_tvalid),
    .idx_tlast  (idx_tlast),
    .idx_tdata  (idx_tdata),
    .idx_tready (idx_tready)
  );

  gse_tuple_sink u_sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .tup_tvalid (tup_tvalid),
    .tup_tready (tup_tready),
    .tup_tlast  (tup_tlast),
    .tup_tdata  (tup_tdata),
    .tup_tuser  (tup_tuser)
  );

  gse_reg_driver u_reg (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  gse_passthrough_check u_pt (
    .core_clk (core_clk),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  gse_chiplet u_chip (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rx_rst_n   (rx_rst_n),
    .tx_data    (tx_data),
    .tx_fclk    (tx_fclk),
    .rx_fclk    (rx_fclk),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .rx_parity  (rx_parity)
  );

  // Generate the core clock
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Clear the scoreboard at reset
  always @(negedge core_rst_n)
    gse_score_pkg::core_reset();

  // Common steps

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void note(string text);
    gse_score_pkg::note(text);
  endfunction

  function automatic void fault(string text);
    gse_score_pkg::fault(text);
  endfunction

  bit used_line [logic [31:0]];

  // Pick an unused line
  function automatic logic [31:0] fresh_line();
    logic [31:0] line;
    line = random32();
    while (used_line.exists(line))
      line = random32();
    used_line[line] = 1;
    return line;
  endfunction

  // Pick a line at a bank and set
  function automatic logic [31:0] slot_line(int slot);
    logic [31:0] line;
    logic [8:0] low;
    low = {slot[7:0], 1'b0};
    if (^low != slot[8])
      low[0] = 1'b1;
    line = {23'(random32()), low};
    while (used_line.exists(line))
      line = {23'(random32()), low};
    used_line[line] = 1;
    return line;
  endfunction

  // Pick a line of the same set
  function automatic logic [31:0] set_mate(logic [31:0] line);
    return slot_line(int'(line_slot(line)));
  endfunction

  // Pick a line of the same bank and tag bits on another set
  function automatic logic [31:0] tag_mate(logic [31:0] line);
    logic [31:0] mate;
    do begin
      mate = {line[31:9], 8'(random32()), 1'b0};
      if (^mate[8:0] != ^line[8:0])
        mate[0] = 1'b1;
    end while (mate[8:1] == line[8:1] || used_line.exists(mate));
    used_line[mate] = 1;
    return mate;
  endfunction

  task automatic push(logic [31:0] line, bit tlast = 0);
    u_index.push(line, tlast);
  endtask

  task automatic traffic(int gap_percent, int ready_percent);
    u_index.gap_percent = gap_percent;
    u_sink.ready_percent = ready_percent;
  endtask

  // Wait for every tuple
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!(u_index.idle() && gse_score_pkg::outstanding == 0)) begin
      cycles(1);
      waited++;
      if (waited == limit) begin
        fault($sformatf("drain: %0d indices still outstanding, %0d not accepted after %0d cycles",
                        gse_score_pkg::outstanding, u_index.queue.size(), limit));
        foreach (gse_score_pkg::pending[tag])
          note($sformatf("  outstanding row tag %04h line %08h accepted in cycle %0d", tag,
                         gse_score_pkg::pending[tag].line, gse_score_pkg::pending[tag].accept_cycle));
        finish_run();
      end
    end
  endtask

  // Wait for a quiet link
  task automatic settle_link();
    int waited;
    waited = 0;
    while (!u_chip.quiet() && waited < 4000) begin
      cycles(1);
      waited++;
    end
    cycles(40);
  endtask

  task automatic set_replay(int timeout, int retries);
    u_reg.write(REG_REPLAY, (32'(retries) << 8) | 32'(timeout));
  endtask

  // Give the replay timeout, in ticks, that no answer on a busy link reaches
  // The four lanes deliver one line every 2.25 ns, so 44 queued answers take 99 ns whatever the core
  // clock. The timeout is therefore set from 120 ns (6 ticks at 1.25 ns, 8 at 1.00 ns).
  localparam real ANSWER_WAIT_NS = 120.0;

  function automatic int answer_ticks();
    return int'($ceil(ANSWER_WAIT_NS / (16.0 * period_ns) - 0.001));
  endfunction

  // Reset and start up

  longint release_cycle;

  task automatic start_up(real rx_period_ns = 1.0, bit with_register = 0);
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    u_chip.start(rx_period_ns);
    cycles(12);
    release_core(4'hF, with_register, fresh_line(), 1);
    drain();
  endtask

  // Release the core reset
  task automatic release_core(logic [3:0] lanes, bit with_register, logic [31:0] first_line, bit jitter = 0);
    int waited;
    longint requests_before;
    int saved_gap;
    saved_gap = u_index.gap_percent;
    u_index.gap_percent = 0;
    u_index.clear();
    push(first_line);
    u_index.first_ready_cycle = -1;
    u_index.watch_ready = 1;
    if (jitter)
      #(period_ns * real'(random_below(100)) / 100.0);
    core_rst_n = 1'b1;
    rx_rst_n = rx_rst_n | lanes;
    release_cycle = cycle;
    requests_before = u_chip.requests;

    // Read registers right after reset
    if (with_register) begin
      u_reg.late_allowed = 6;
      u_reg.expect_read(REG_ID, '1, ID_VALUE);
      u_reg.late_allowed = 0;
      u_reg.expect_read(REG_STATUS, 32'h01000001, 32'h00000001);
    end

    waited = 0;
    while (u_index.first_ready_cycle < 0) begin
      cycles(1);
      waited++;
      if (waited > 600) begin
        fault("idx_tready never rose after the core reset");
        finish_run();
      end
    end
    cycles(2);
    if (u_index.first_ready_cycle - release_cycle < 256)
      fault($sformatf("idx_tready rose %0d cycles after the core reset, before the tag sweep",
                      u_index.first_ready_cycle - release_cycle));
    if (u_index.last_accept_cycle != u_index.first_ready_cycle)
      fault("index waiting at the reset was not accepted in the first cycle of idx_tready");
    u_index.watch_ready = 0;
    u_index.gap_percent = saved_gap;

    // A line resident before the reset must miss after the sweep
    cycles(12);
    if (u_chip.requests == requests_before)
      fault($sformatf("first index after the reset (line %08h) sent no request", first_line));
  endtask

  // Pulse lane resets
  task automatic pulse_lanes(logic [3:0] lanes, real length_ns);
    rx_rst_n = rx_rst_n & ~lanes;
    #(length_ns);
    rx_rst_n = rx_rst_n | lanes;
  endtask

  // Reset the core for 10 ns
  task automatic core_reset_now(logic [3:0] lanes, bit with_register, logic [31:0] first_line);
    core_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~lanes;
    #(10.0);
    release_core(lanes, with_register, first_line);
  endtask

  // Resets that may cut off a frame
  // A reset of a settled link loses no frame, so only the others leave the drop counts unknown.
  int resets_in_traffic = 0;
  longint bad_at_reset = 0;

  function automatic void note_reset();
    if (!u_chip.quiet() || $realtime - u_chip.last_beat_time < 40.0 * period_ns) begin
      resets_in_traffic++;
      bad_at_reset = u_chip.frames_bad;
    end
  endfunction

  always @(negedge core_rst_n) begin
    note_reset();
    take_error_base();
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_reset_watch
    always @(negedge rx_rst_n[lane])
      note_reset();
  end

  // Counters

  longint base_accepted;
  longint base_requests;
  longint base_replays;
  longint base_allocations;
  longint base_frames;
  longint base_good;
  longint base_bad;
  int base_resets;
  longint lane_base [4];
  longint lane_base_bad;
  int lane_base_resets;
  int clear_serial = 0;
  int drops_serial = 0;
  int lanes_serial = 0;

  task automatic take_base();
    base_accepted = gse_score_pkg::accepted;
    base_requests = u_chip.requests;
    base_replays = u_chip.replays;
    base_allocations = u_chip.allocations;
    base_frames = u_chip.frames_counted;
    base_good = u_chip.frames_counted - u_chip.frames_bad;
    base_bad = u_chip.frames_bad;
    base_resets = resets_in_traffic;
    drops_serial = ++clear_serial;
  endtask

  task automatic take_lane_base();
    for (int lane = 0; lane < 4; lane++)
      lane_base[lane] = u_chip.lane_bad[lane];
    lane_base_bad = u_chip.frames_bad;
    lane_base_resets = resets_in_traffic;
    lanes_serial = ++clear_serial;
  endtask

  task automatic clear_counters();
    for (int addr = 8'h10; addr <= 8'h30; addr += 4)
      u_reg.write(8'(addr), random32());
    take_base();
    take_lane_base();
  endtask

  task automatic clear_lane_errors(logic [31:0] data);
    u_reg.write(REG_LANE_ERRORS, data);
    take_lane_base();
  endtask

  typedef struct {
    logic [31:0] hits;
    logic [31:0] allocs;
    logic [31:0] joins;
    logic [31:0] requests;
    logic [31:0] replays;
    logic [31:0] fills;
    logic [31:0] drops;
    logic [31:0] fails;
    logic [31:0] lane_errors;
  } counters_t;

  task automatic read_counters(output counters_t c);
    u_reg.read(REG_HITS, c.hits);
    u_reg.read(REG_ALLOCS, c.allocs);
    u_reg.read(REG_JOINS, c.joins);
    u_reg.read(REG_REQUESTS, c.requests);
    u_reg.read(REG_REPLAYS, c.replays);
    u_reg.read(REG_FILLS, c.fills);
    u_reg.read(REG_DROPS, c.drops);
    u_reg.read(REG_FAILS, c.fails);
    u_reg.read(REG_LANE_ERRORS, c.lane_errors);
  endtask

  // Expected count of each lane, from the bad frames sent since LANE_ERRORS was cleared
  function automatic logic [31:0] lane_errors_expected();
    logic [31:0] value;
    longint bad;
    for (int lane = 0; lane < 4; lane++) begin
      bad = u_chip.lane_bad[lane] - lane_base[lane];
      value[8*lane +: 8] = (bad > 255) ? 8'hFF : 8'(bad);
    end
    return value;
  endfunction

  // Check LANE_ERRORS, and its sum against the bad frames in DROPS
  // The bad frames in DROPS are DROPS less the good frames that did not fill (stale or lost) and
  // less the bad frames counted before LANE_ERRORS was last cleared. The sum is judged only while
  // no count has saturated and only if LANE_ERRORS was cleared with or after DROPS and FILLS.
  // A run's final check must be able to judge the sum, so it fails where it cannot.
  function automatic void check_lane_errors(string phase, counters_t c, bit required = 0);
    logic [31:0] expected;
    longint good;
    longint stale_lost;
    longint bad_in_drops;
    int sum;
    bit saturated;
    if (resets_in_traffic != lane_base_resets || resets_in_traffic != base_resets) begin
      if (required)
        fault($sformatf("%s: LANE_ERRORS not judged, a reset met link traffic since the counters were cleared", phase));
      else
        note($sformatf("%s: LANE_ERRORS not judged, a reset met link traffic", phase));
      return;
    end

    expected = lane_errors_expected();
    if (c.lane_errors !== expected)
      fault($sformatf("%s: LANE_ERRORS %08h expected %08h from the bad frames sent on each lane",
                      phase, c.lane_errors, expected));
    sum = 0;
    saturated = 0;
    for (int lane = 0; lane < 4; lane++) begin
      sum += int'(c.lane_errors[8*lane +: 8]);
      saturated |= expected[8*lane +: 8] == 8'hFF;
    end

    if (saturated || lanes_serial < drops_serial) begin
      if (required)
        fault($sformatf("%s: LANE_ERRORS %08h not compared with DROPS, %s", phase, c.lane_errors,
                        saturated ? "a count is at 255" : "DROPS was cleared after it"));
      return;
    end
    good = u_chip.frames_counted - u_chip.frames_bad - base_good;
    stale_lost = good - longint'(c.fills);
    bad_in_drops = longint'(c.drops) - stale_lost - (lane_base_bad - base_bad);
    note($sformatf("%s: LANE_ERRORS %08h, sum %0d, DROPS %0d with %0d stale or lost and %0d bad before the last clear",
                   phase, c.lane_errors, sum, c.drops, stale_lost, lane_base_bad - base_bad));
    if (longint'(sum) != bad_in_drops)
      fault($sformatf("%s: LANE_ERRORS sum %0d, bad frames counted in DROPS %0d", phase, sum, bad_in_drops));
  endfunction

  // Judge LANE_ERRORS alone
  task automatic expect_lane_errors(string phase);
    logic [31:0] value;
    logic [31:0] expected;
    u_reg.read(REG_LANE_ERRORS, value);
    expected = lane_errors_expected();
    if (value !== expected)
      fault($sformatf("%s: LANE_ERRORS %08h expected %08h", phase, value, expected));
  endtask

  // Check the counters
  task automatic check_counters(string phase, int fails = -1, bit with_drops = 1);
    counters_t c;
    longint accepted;
    read_counters(c);
    accepted = gse_score_pkg::accepted - base_accepted;
    note($sformatf("%s: hits %0d allocs %0d joins %0d requests %0d replays %0d fills %0d drops %0d fails %0d",
                   phase, c.hits, c.allocs, c.joins, c.requests, c.replays, c.fills, c.drops, c.fails));
    if (longint'(c.hits) + longint'(c.allocs) + longint'(c.joins) != accepted)
      fault($sformatf("%s: hits + allocs + joins = %0d, indices accepted %0d", phase,
                      c.hits + c.allocs + c.joins, accepted));
    if (longint'(c.requests) != u_chip.requests - base_requests)
      fault($sformatf("%s: REQUESTS %0d, request words seen %0d", phase, c.requests,
                      u_chip.requests - base_requests));
    if (longint'(c.replays) != u_chip.replays - base_replays)
      fault($sformatf("%s: REPLAYS %0d, repeated request words seen %0d", phase, c.replays,
                      u_chip.replays - base_replays));
    if (longint'(c.allocs) != u_chip.allocations - base_allocations)
      fault($sformatf("%s: ALLOCS %0d, allocations seen on the link %0d", phase, c.allocs,
                      u_chip.allocations - base_allocations));
    if (c.fills + c.fails != c.allocs)
      fault($sformatf("%s: FILLS %0d + FAILS %0d differ from ALLOCS %0d", phase, c.fills, c.fails, c.allocs));
    if (fails >= 0 && c.fails != 32'(fails))
      fault($sformatf("%s: FAILS %0d expected %0d", phase, c.fails, fails));
    if (with_drops && longint'(c.fills) + longint'(c.drops) != u_chip.frames_counted - base_frames)
      fault($sformatf("%s: FILLS %0d + DROPS %0d differ from %0d frames sent", phase, c.fills, c.drops,
                      u_chip.frames_counted - base_frames));
    check_lane_errors(phase, c);
  endtask

  // STATUS.ERROR
  // The bench counts the bad frames it sent and the error tuples it received since the last STATUS
  // write or core reset. A reset that met link traffic may have cut off a bad frame, which sets no
  // error, so only bad frames sent after such a reset make ERROR certain.
  localparam logic [31:0] ERROR_BIT = 32'h01000000;
  localparam logic [31:0] STATUS_SWEEP = 32'h00800001;
  localparam logic [31:0] STATUS_IDLE = 32'h00800000;
  longint error_base_bad = 0;
  longint error_base_tuples = 0;
  int error_base_resets = 0;

  function automatic void take_error_base();
    error_base_bad = u_chip.frames_bad;
    error_base_tuples = gse_score_pkg::error_tuples;
    error_base_resets = resets_in_traffic;
  endfunction

  // Expected ERROR on a settled link: 0, 1, or -1 where a reset may have cut off the only bad frames
  function automatic int error_judgement();
    longint after;
    if (gse_score_pkg::error_tuples != error_base_tuples)
      return 1;
    if (u_chip.frames_bad == error_base_bad)
      return 0;
    after = (resets_in_traffic != error_base_resets) ? bad_at_reset : error_base_bad;
    return (u_chip.frames_bad > after) ? 1 : -1;
  endfunction

  // Write STATUS on a settled link
  task automatic clear_error(logic [31:0] data);
    u_reg.write(REG_STATUS, data);
    take_error_base();
  endtask

  task automatic expect_error(string phase, bit expected);
    logic [31:0] value;
    u_reg.read(REG_STATUS, value);
    if (value[24] !== expected)
      fault($sformatf("%s: STATUS %08h, ERROR expected %0d", phase, value, expected));
  endtask

  // Judge ERROR against the errors caused since the last clear
  task automatic judge_error(string phase);
    int expected;
    expected = error_judgement();
    if (expected < 0)
      note($sformatf("%s: ERROR not judged, a reset met link traffic after the bad frames", phase));
    else
      expect_error(phase, expected[0]);
  endtask

  // Give ERROR's mask and value in a STATUS compare, left out only where the bench cannot judge it
  function automatic logic [31:0] error_mask();
    return (error_judgement() < 0) ? 32'h0 : ERROR_BIT;
  endfunction

  function automatic logic [31:0] error_value();
    return (error_judgement() == 1) ? ERROR_BIT : 32'h0;
  endfunction

  task automatic expect_status_idle();
    u_reg.expect_read(REG_STATUS, 32'h00FFFF01 | error_mask(), STATUS_IDLE | error_value());
  endtask

  // Check the core_clk period against the bench's grids of 16 cycles
  // Frames and reads on the 16-cycle grids of errors, hazards, reset_lane and error_bit see the same
  // frame timing in every trial only where 16 core cycles are a whole number of 4 ns packing cycles
  // of the 1.0 ns receive clock (4 at 1.00 ns, 5 at 1.25 ns).
  localparam real PACKING_NS = 4.0;

  function automatic bit period_fits_grid();
    real packings;
    real off_ns;
    packings = 16.0 * period_ns / PACKING_NS;
    off_ns = (packings - real'(longint'(packings))) * PACKING_NS;
    return off_ns > -0.0005 && off_ns < 0.0005;
  endfunction

  // Check the core_clk period against the fastest receive clock of the bench
  // The core side reads two packed words of a lane a cycle, 8 beats in 3 cycles, and a receive clock
  // gives 2 beats a period, so a core_clk period above 4/3 of the fastest receive clock (0.938 ns in
  // clock_offset) overruns that lane's elastic buffer.
  localparam real FASTEST_RECEIVE_NS = 0.938;

  function automatic bit period_drains_lanes();
    return period_ns < FASTEST_RECEIVE_NS * 4.0 / 3.0 + 0.0005;
  endfunction

  // Final report

  task automatic finish_run();
    string numbering = "in turn";
    if (gse_score_pkg::outstanding != 0)
      fault($sformatf("%0d indices never answered", gse_score_pkg::outstanding));
    gse_score_pkg::judge_stalls();
    if (gse_score_pkg::numbering_free)
      numbering = "out of turn";
    note($sformatf("batch numbers taken %s, %0d overlapping pairs compared, %0d held starts explained by numbers in turn",
                   numbering, gse_score_pkg::overlaps_checked, gse_score_pkg::stalls_excused));
    note($sformatf("indices %0d, tuples %0d, error tuples %0d, pass-through words %0d, requests %0d, frames %0d",
                   gse_score_pkg::accepted, gse_score_pkg::delivered, gse_score_pkg::error_tuples,
                   u_pt.checked, u_chip.requests, u_chip.frames_sent));
    if (gse_score_pkg::faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults", gse_score_pkg::faults);
    $finish;
  endtask

  // Watchdog
  int unsigned watchdog_cycles = 5000;
  longint cycle_limit = 60000;
  longint progress_cycle = 0;
  longint seen_delivered = 0;
  longint seen_accepted = 0;

  always @(negedge core_clk) begin
    if (gse_score_pkg::delivered != seen_delivered || gse_score_pkg::accepted != seen_accepted
        || (gse_score_pkg::outstanding == 0 && u_index.idle())) begin
      seen_delivered = gse_score_pkg::delivered;
      seen_accepted = gse_score_pkg::accepted;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > watchdog_cycles) begin
      fault($sformatf("watchdog: no progress for %0d cycles, %0d outstanding, %0d waiting",
                      watchdog_cycles, gse_score_pkg::outstanding, u_index.queue.size()));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fault($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Test sections
  // The project bench reads the name to count the cycle alignments of each section.
  string section = "";

  // Wait until the chiplet has seen a line's first request
  longint request_cycle;

  task automatic wait_request(logic [31:0] line);
    int waited;
    waited = 0;
    while (!u_chip.line_key.exists(line) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited == 400)
      fault($sformatf("no request for line %08h within 400 cycles", line));
    request_cycle = cycle;
  endtask

  // Wait for a given number of sends of one allocation
  task automatic wait_sends(logic [15:0] key, int count, output longint seen_cycle);
    int waited;
    waited = 0;
    while (!(u_chip.sends.exists(key) && u_chip.sends[key] >= count) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited == 4000)
      fault($sformatf("entry %0d gen %0d not sent %0d times within 4000 cycles", key[15:8], key[7:0], count));
    seen_cycle = cycle;
  endtask

  // Wait until the last beat of an answer has left the chiplet
  task automatic wait_last_beat(logic [15:0] key, string label);
    int waited;
    waited = 0;
    while (!u_chip.delivered_at.exists(key) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited == 400)
      fault($sformatf("%s: no answer frame for entry %0d gen %0d within 400 cycles", label, key[15:8], key[7:0]));
  endtask

  // Link timing seen from the bench
  // A request checked in cycle c is seen by the bench in cycle c + SEND_SEEN_CYCLES, and a held
  // answer released in cycle r is chosen by the fill near cycle r + answer_choice_cycles(), within a
  // cycle either way with the lane clock phase. The choice follows the release by 12 ns of lane time
  // (the 18 beats and three lane clock periods to the pair pointer) and 9 core cycles of crossing,
  // frame unit and CRC verdict, so 19 cycles at 1.25 ns and 21 at 1.00 ns.
  localparam int SEND_SEEN_CYCLES = 4;
  localparam real ANSWER_LANE_NS = 12.0;
  localparam int ANSWER_CORE_CYCLES = 9;
  localparam int ENTRIES = 44;

  function automatic int answer_choice_cycles();
    return ANSWER_CORE_CYCLES + int'($ceil(ANSWER_LANE_NS / period_ns - 0.001));
  endfunction

  // A resend after a timeout is checked two cycles after a prescaler tick, so the cycle it is
  // seen in gives the tick phase. The prescaler runs from the core reset.
  int tick_phase = -1;

  task automatic learn_tick_phase(longint resend_cycle);
    tick_phase = int'(resend_cycle % 16);
  endtask

  // Predict the cycle of the first timeout check of a request first seen in a given cycle
  // Age is cleared at the send, so the first tick that counts is at least one cycle after the
  // check, and the timeout check follows two cycles after the tick at which age reaches it.
  function automatic longint first_timeout_check(longint seen_cycle, int timeout);
    longint check_seen;
    check_seen = seen_cycle + 3 + 16 * (timeout - 1);
    while (int'(check_seen % 16) != tick_phase)
      check_seen++;
    return check_seen - SEND_SEEN_CYCLES;
  endfunction

  // Hold back the answers until the cycle that lets the fill choose the first near a given cycle
  task automatic release_answers(longint choice_cycle);
    longint release_at;
    release_at = choice_cycle - answer_choice_cycles();
    if (release_at <= cycle)
      fault($sformatf("answer release for cycle %0d comes too late", choice_cycle));
    u_chip.hold_until = $realtime + real'(release_at - cycle) * period_ns;
    while (cycle < release_at)
      cycles(1);
  endtask

  // Release held answers at a lane beat near an aimed time
  // The beats at which a lane may load within a cycle either way of the aim are counted in
  // span_beats, and the answers are released at the given one, so that a sweep over them starts the
  // first answer once at each lane and beat of the span.
  int span_beats = 0;

  function automatic real release_at_beat(real aim, int beat, output int lane);
    real load_at;
    span_beats = 0;
    load_at = u_chip.next_load(aim - period_ns, lane);
    while (load_at <= aim + period_ns) begin
      span_beats++;
      load_at = u_chip.next_load(load_at + 0.001, lane);
    end
    load_at = u_chip.next_load(aim - period_ns, lane);
    for (int skip = 0; skip < beat; skip++)
      load_at = u_chip.next_load(load_at + 0.001, lane);
    u_chip.hold_until = load_at - 0.0005;
    return load_at;
  endfunction

  // Find the next start of a receive period after a given time
  // Sixteen core cycles are a whole number of 4 ns packing cycles of a 1.0 ns receive clock (five at
  // 1.25 ns, four at 1.00 ns), so every frame released at such a start crosses to core_clk in the same
  // number of cycles. The half picosecond keeps the release clear of every lane edge.
  function automatic real receive_period_start(real after);
    real span;
    span = 16.0 * period_ns;
    return span * $ceil(after / span) + 0.0005;
  endfunction

  // Check the reference vectors

  logic [63:0] vectors [0:1023];

  task automatic check_vectors();
    int count;
    int bad;
    logic [7:0] entry;
    logic [7:0] gen;
    logic [31:0] line;
    logic [31:0] words [18];
    logic [137:0] packed_words;
    bad = 0;

    vectors[0] = '0;
    $readmemh("tests/cases/pattern.hex", vectors);
    count = int'(vectors[0]);
    if (count == 0)
      fault("no vectors in tests/cases/pattern.hex");
    for (int r = 0; r < count; r++)
      for (int k = 0; k < 16; k++)
        if (data_word(vectors[1 + 17*r][31:0], k) !== vectors[2 + 17*r + k][31:0])
          bad++;

    vectors[0] = '0;
    $readmemh("tests/cases/requests.hex", vectors);
    count = int'(vectors[0]);
    if (count == 0)
      fault("no vectors in tests/cases/requests.hex");
    for (int r = 0; r < count; r++) begin
      logic [63:0] word;
      bit valid;
      word = {vectors[4 + 4*r][31:0], vectors[3 + 4*r][31:0]};
      valid = request_decode(word, entry, gen, line);
      if (valid !== vectors[1 + 4*r][16])
        bad++;
      else if (valid && ({gen, entry} !== vectors[1 + 4*r][15:0] || line !== vectors[2 + 4*r][31:0]
                         || request_encode(entry, gen, line) !== word))
        bad++;
    end

    vectors[0] = '0;
    $readmemh("tests/cases/frames.hex", vectors);
    count = int'(vectors[0]);
    if (count == 0)
      fault("no vectors in tests/cases/frames.hex");
    for (int r = 0; r < count; r++) begin
      logic [63:0] base;
      base = 1 + 20*r;
      frame_words(vectors[base + 1][7:0], vectors[base + 1][15:8], vectors[base][31:0], words);
      for (int i = 0; i < 18; i++) begin
        if (words[i] !== vectors[base + 1 + i][31:0])
          bad++;
        if (parity_bit(words[i], i == 0) !== vectors[base + 19][i])
          bad++;
      end
    end

    vectors[0] = '0;
    $readmemh("tests/cases/pack.hex", vectors);
    count = int'(vectors[0]);
    if (count == 0)
      fault("no vectors in tests/cases/pack.hex");
    for (int r = 0; r < count; r++) begin
      logic [63:0] base;
      base = 1 + 7*r;
      packed_words = pack_group(vectors[base][32:0], vectors[base + 1][32:0], vectors[base + 2][32:0],
                                vectors[base + 3][32:0], {vectors[base + 3][33], vectors[base + 2][33],
                                                          vectors[base + 1][33], vectors[base][33]});
      if (packed_words !== {vectors[base + 6][45:0], vectors[base + 5][45:0], vectors[base + 4][45:0]})
        bad++;
    end

    if (bad != 0)
      fault($sformatf("bench functions disagree with the reference model vectors in %0d places", bad));
    else
      note("bench functions agree with the reference model vectors");
  endtask

  // Tests

  logic [31:0] resident [$];

  // Fill lines of distinct sets
  task automatic make_resident(int count);
    int first;
    first = random_below(512);
    resident.delete();
    for (int i = 0; i < count; i++)
      resident.push_back(slot_line((first + i * 7) % 512));
    foreach (resident[i])
      push(resident[i]);
    drain();
  endtask

  function automatic logic [31:0] any_resident();
    return resident[random_below(resident.size())];
  endfunction

  // Measure steady-state cycles per tuple
  function automatic real steady_rate(int skip);
    int last;
    last = gse_score_pkg::tuple_cycles.size() - 1 - skip;
    if (last <= skip)
      return 0.0;
    return real'(gse_score_pkg::tuple_cycles[last] - gse_score_pkg::tuple_cycles[skip]) / real'(last - skip);
  endfunction

  task automatic record(bit on);
    if (on) begin
      gse_score_pkg::tuple_cycles.delete();
      gse_score_pkg::tuple_latencies.delete();
    end
    gse_score_pkg::recording = on;
  endtask

  task automatic test_workload();
    int latency;
    int latency_low;
    real rate;
    logic [31:0] line;
    logic [31:0] base_line;

    start_up();
    settle_link();
    clear_counters();
    note("workload: warming 256 lines");
    traffic(0, 100);
    make_resident(256);

    // Measure hit latency without contention
    note("workload: hit latency");
    latency = 0;
    latency_low = 1000;
    for (int i = 0; i < 8; i++) begin
      cycles(8);
      u_sink.first_valid_cycle = -1;
      u_sink.watch_valid = 1;
      push(resident[i * 13]);
      drain();
      u_sink.watch_valid = 0;
      if (u_sink.first_valid_cycle - u_index.last_accept_cycle > latency)
        latency = int'(u_sink.first_valid_cycle - u_index.last_accept_cycle);
      if (u_sink.first_valid_cycle - u_index.last_accept_cycle < latency_low)
        latency_low = int'(u_sink.first_valid_cycle - u_index.last_accept_cycle);
    end
    if (latency != latency_low)
      note($sformatf("hit latency varied from %0d to %0d cycles", latency_low, latency));
    $display("FIGURE hit_latency_cycles %0d", latency);

    // Stream hits with tup_tready high
    note("workload: 3000 hits");
    record(1);
    for (int i = 0; i < 3000; i++)
      push(any_resident());
    drain();
    record(0);
    rate = steady_rate(100);
    $display("FIGURE hit_cycles_per_tuple %0.3f", rate);

    // Stream misses to distinct random lines
    note("workload: 1200 random misses");
    record(1);
    for (int i = 0; i < 1200; i++)
      push(fresh_line());
    drain();
    record(0);
    rate = steady_rate(100);
    $display("FIGURE miss_cycles_per_line %0.3f", rate);

    // Stream misses with stride 2
    note("workload: 1200 strided misses");
    base_line = fresh_line() & 32'hFFFF_FC00;
    record(1);
    for (int i = 0; i < 1200; i++) begin
      line = base_line + 32'(2 * i);
      used_line[line] = 1;
      push(line);
    end
    drain();
    record(0);
    $display("FIGURE miss_strided_cycles_per_line %0.3f", steady_rate(100));

    // Close a batch with every index
    note("workload: TLAST on every index, hits then misses");
    make_resident(128);
    record(1);
    for (int i = 0; i < 1500; i++)
      push(any_resident(), 1);
    drain();
    record(0);
    $display("FIGURE hit_tlast_cycles_per_tuple %0.3f", steady_rate(100));
    record(1);
    for (int i = 0; i < 700; i++)
      push(fresh_line(), 1);
    drain();
    record(0);
    $display("FIGURE miss_tlast_cycles_per_line %0.3f", steady_rate(100));

    // Mix traffic with gaps
    note("workload: mixed traffic with gaps and back-pressure");
    traffic(15, 75);
    for (int i = 0; i < 1500; i++) begin
      if (chance(60))
        push(any_resident(), chance(10));
      else if (chance(50))
        push(fresh_line(), chance(10));
      else
        push(resident[random_below(8)] ^ 32'h0000_0200, chance(10));
    end
    drain();
    traffic(0, 100);
    settle_link();
    check_counters("workload", 0);
  endtask

  real step_periods [4] = '{0.94, 0.95, 0.97, 1.0};

  task automatic test_basic();
    logic [31:0] lines [$];
    logic [31:0] pool [$];
    logic [31:0] value;
    counters_t previous;
    counters_t latest;

    start_up(1.0, 1);
    note("basic: registers after reset");
    u_reg.expect_read(REG_ID, '1, ID_VALUE);
    u_reg.expect_read(REG_REPLAY, 32'h0000073F, REPLAY_RESET);
    settle_link();
    clear_counters();
    expect_status_idle();
    check_counters("basic reset", 0);

    // Answer entries not allocated since the reset, one on each lane
    note("basic: frames for entries not allocated since the reset, generation 1, one on each lane");
    section = "basic unsolicited";
    clear_counters();
    begin
      int entry;
      int sent;
      entry = ENTRIES - 1;
      sent = 0;
      for (int lane = 0; lane < 4; lane++) begin
        while (entry > 0 && u_chip.gen_known[entry])
          entry--;
        u_chip.lane_mask = 4'b0001 << lane;
        u_chip.inject(8'(entry), 8'd1, fresh_line());
        settle_link();
        note($sformatf("basic unsolicited: frame for entry %0d on lane %0d", entry, lane));
        sent += u_chip.gen_known[entry] ? 0 : 1;
        entry--;
      end
      u_chip.lane_mask = 4'hF;
      read_counters(latest);
      note($sformatf("basic unsolicited: %0d frames, fills %0d drops %0d", sent, latest.fills, latest.drops));
      if (sent != 4 || latest.drops != 4 || latest.fills != 0 || latest.fails != 0)
        fault($sformatf("basic unsolicited: %0d frames, FILLS %0d DROPS %0d FAILS %0d, expected 4 frames, 0 4 0",
                        sent, latest.fills, latest.drops, latest.fails));
      check_counters("basic unsolicited", 0);
    end
    section = "";

    // Hold 40 answers, then let all four lanes send them back to back
    // The receive clocks run up to 6% fast, within the offset bound, so that a lane's next frame
    // completes 6 cycles after its last one while the fill still serves the other lanes. The lanes
    // are aligned and reset together, so that their frames complete in the same cycles and the fill
    // serves three lanes before the fourth whatever the seed's lane phases.
    note("basic: four lanes deliver 40 answers back to back in step, receive clocks 0.94 to 1.00 ns");
    section = "basic lanes in step";
    foreach (step_periods[round]) begin
      logic [31:0] step_lines [$];
      int first_slot;
      for (int n = 0; n < 4; n++)
        u_chip.rx_period[n] = step_periods[round];
      cycles(4);
      u_chip.align_lanes();
      cycles(4);
      pulse_lanes(4'hF, 10.0);
      cycles(30);
      clear_counters();
      u_chip.hold_until = 1.0e9;
      first_slot = random_below(512);
      for (int i = 0; i < 40; i++) begin
        step_lines.push_back(slot_line((first_slot + i * 13) % 512));
        push(step_lines[i]);
      end
      foreach (step_lines[i])
        wait_request(step_lines[i]);
      cycles(40);
      u_chip.hold_until = $realtime;
      drain();
      settle_link();
      read_counters(latest);
      note($sformatf("basic lanes in step: receive clocks at %0.3f ns, fills %0d drops %0d replays %0d",
                     step_periods[round], latest.fills, latest.drops, latest.replays));
      if (latest.fills != 40 || latest.drops != 0 || latest.replays != 0)
        fault($sformatf("lanes in step at %0.3f ns: FILLS %0d DROPS %0d REPLAYS %0d, expected 40 0 0, a frame was lost",
                        step_periods[round], latest.fills, latest.drops, latest.replays));
      check_counters("basic lanes in step", 0);
    end
    for (int n = 0; n < 4; n++)
      u_chip.rx_period[n] = 1.0;
    section = "";

    // Coalesce three indices a line
    note("basic: coalescing, 16 lines three times each");
    clear_counters();
    traffic(0, 100);
    for (int i = 0; i < 16; i++)
      lines.push_back(slot_line(i * 31));
    foreach (lines[i]) begin
      push(lines[i]);
      push(lines[i]);
      push(lines[i]);
    end
    drain();
    settle_link();
    read_counters(latest);
    if (latest.allocs != 16 || latest.joins != 32 || latest.hits != 0 || latest.requests != 16
        || latest.fills != 16 || latest.replays != 0 || latest.drops != 0 || latest.fails != 0)
      fault($sformatf("coalescing counters: allocs %0d joins %0d hits %0d requests %0d fills %0d, expected 16 32 0 16 16",
                      latest.allocs, latest.joins, latest.hits, latest.requests, latest.fills));
    check_counters("basic coalescing", 0);

    // Hit the same lines
    note("basic: hits on the same lines");
    clear_counters();
    foreach (lines[i])
      push(lines[i]);
    drain();
    read_counters(latest);
    if (latest.hits != 16 || latest.allocs != 0 || latest.joins != 0)
      fault($sformatf("hit counters: hits %0d allocs %0d joins %0d, expected 16 0 0",
                      latest.hits, latest.allocs, latest.joins));

    // Hit lines whose tags have every bit set or every bit clear, in both banks
    note("basic: hits on tags of all ones and all zeros in both banks");
    lines.delete();
    for (int i = 0; i < 4; i++) begin
      logic [31:0] extreme;
      extreme = slot_line(random_below(256) + 256 * (i % 2));
      extreme[31:9] = (i < 2) ? 23'h7FFFFF : 23'h000000;
      while (used_line.exists(extreme))
        extreme[8:1] = extreme[8:1] + 8'd1;
      used_line[extreme] = 1;
      lines.push_back(extreme);
      push(extreme);
    end
    drain();
    settle_link();
    clear_counters();
    foreach (lines[i]) begin
      cycles(4);
      push(lines[i]);
    end
    drain();
    read_counters(latest);
    if (latest.hits != 4 || latest.allocs != 0 || latest.joins != 0)
      fault($sformatf("hits on full and empty tags: hits %0d allocs %0d joins %0d, expected 4 0 0",
                      latest.hits, latest.allocs, latest.joins));

    // Interleave two lines
    note("basic: interleaved misses");
    clear_counters();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] first;
      logic [31:0] second;
      first = fresh_line();
      second = fresh_line();
      push(first);
      push(second);
      push(first);
      push(second);
    end
    drain();
    settle_link();
    read_counters(latest);
    if (latest.allocs != 16 || latest.joins != 16)
      fault($sformatf("interleaved counters: allocs %0d joins %0d, expected 16 16", latest.allocs, latest.joins));
    check_counters("basic interleaved", 0);

    // Read STATUS with answers held
    note("basic: STATUS with answers held");
    lines.delete();
    for (int i = 0; i < 5; i++) begin
      lines.push_back(fresh_line());
      u_chip.line_delay_ns[lines[i]] = 120.0;
      push(lines[i]);
      push(lines[i]);
    end
    cycles(40);
    u_reg.expect_read(REG_STATUS, 32'h00FFFF01 | error_mask(), {8'h00, 8'd118, 8'd5, 8'h00} | error_value());
    drain();
    settle_link();
    expect_status_idle();

    // Mix traffic with back-pressure
    note("basic: random traffic, batches, back-pressure");
    clear_counters();
    for (int i = 0; i < 32; i++)
      pool.push_back(slot_line(random_below(512)));
    for (int i = 0; i < 16; i++)
      pool.push_back(set_mate(pool[i]));
    traffic(25, 60);
    for (int i = 0; i < 500; i++)
      push(pool[random_below(pool.size())], chance(20));
    drain();
    traffic(0, 100);
    settle_link();
    check_counters("basic random", 0);

    // Fill the ingress FIFO
    note("basic: tup_tready low for 200 cycles");
    u_sink.hold_low = 1;
    for (int i = 0; i < 80; i++)
      push(chance(50) ? pool[random_below(pool.size())] : fresh_line(), chance(10));
    cycles(200);
    if (idx_tready !== 1'b0)
      fault("idx_tready still high after 200 cycles without tup_tready");
    u_sink.hold_low = 0;
    drain();

    // Registers
    note("basic: register port");
    set_replay(5, 2);
    u_reg.expect_read(REG_REPLAY, 32'h0000073F, 32'h00000205);
    u_reg.write(REG_REPLAY, 32'hFFFFFFFF);
    u_reg.expect_read(REG_REPLAY, 32'h0000073F, 32'h0000073F);
    u_reg.write(REG_REPLAY, REPLAY_RESET);
    u_reg.expect_read(REG_REPLAY, 32'h0000073F, REPLAY_RESET);
    u_reg.write(REG_ID, 32'h0);
    u_reg.expect_read(REG_ID, '1, ID_VALUE);
    u_reg.write(8'h0C, 32'hFFFFFFFF);
    u_reg.expect_read(8'h0C, '1, 32'h0);
    clear_lane_errors(32'hFFFFFFFF);
    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'h0);
    u_reg.expect_read(8'h80, '1, 32'h0);
    u_reg.expect_read(8'hFC, '1, 32'h0);

    // Clear one counter alone
    settle_link();
    read_counters(previous);
    u_reg.write(REG_HITS, 32'h1234);
    read_counters(latest);
    if (latest.hits != 0 || latest.allocs != previous.allocs || latest.joins != previous.joins
        || latest.fills != previous.fills || latest.requests != previous.requests)
      fault("a write to HITS changed another counter or did not clear HITS");
    if (previous.hits == 0 || previous.allocs == 0 || previous.joins == 0)
      fault("counters did not count the random traffic");
    expect_status_idle();
  endtask

  // Release the answer to a resend near the cycle its entry's last timeout is checked
  // The first send is lost and the answer to the resend is held. The resend is checked two
  // cycles after a tick, so the last check follows exactly 5 ticks later. The release sweeps
  // 8 cycles around the target, and every lane beat within a cycle either way of the release aimed
  // at it, because whole cycles meet the lanes at one phase and can step over the target cycle.
  // Whole cycles inside that span are left out, since a held answer is loaded at the next lane beat,
  // which the beat sweep covers. A fill and a failure in neighbouring cycles may end either way, so
  // the waiters must only agree.
  task automatic answer_near_failure(string label, int distance);
    int round;
    set_replay(5, 1);
    settle_link();
    clear_counters();
    round = 0;
    for (int offset = distance - 4; offset < distance + 4; offset++)
      if (offset < distance - 1 || offset > distance)
        answer_near_check(label, round++, offset, -1);
    answer_near_check(label, round++, distance, 0);
    for (int beat = 1; beat < span_beats; beat++)
      answer_near_check(label, round++, distance, beat);
    settle_link();
    check_counters(label);
  endtask

  // Release one answer for a choice near the failure check, in whole cycles or at a lane beat
  task automatic answer_near_check(string label, int round, int offset, int beat);
    logic [31:0] line;
    logic [15:0] key;
    longint resend_cycle;
    longint check_cycle;
    real check_time;
    real load_at;
    int lane;
    string released;
    line = fresh_line();
    u_chip.policy[line] = u_chip.POLICY_DROP_FIRST_SEND;
    gse_score_pkg::may_fail[line] = 1;
    u_chip.hold_until = 1.0e9;
    push(line);
    push(line);
    wait_request(line);
    key = u_chip.line_key[line];
    wait_sends(key, 2, resend_cycle);
    learn_tick_phase(resend_cycle);
    check_cycle = resend_cycle - SEND_SEEN_CYCLES + 16 * 5;
    if (beat < 0) begin
      release_answers(check_cycle + offset);
      released = $sformatf("for a choice %0d cycles from the failure check (cycle %0d)", offset, check_cycle);
    end else begin
      check_time = $realtime + real'(check_cycle - cycle) * period_ns;
      load_at = release_at_beat(check_time - real'(answer_choice_cycles() - offset) * period_ns, beat, lane);
      released = $sformatf("at lane beat %0d of %0d (lane %0d) for a choice %0d cycles from the failure check (cycle %0d), %0.3f ns before it",
                           beat, span_beats, lane, offset, check_cycle, check_time - load_at);
    end
    drain();
    if (gse_score_pkg::good_of(line) == 2 && gse_score_pkg::errors_of(line) == 0)
      note($sformatf("%s: round %0d, answer released %s, line filled", label, round, released));
    else if (gse_score_pkg::good_of(line) == 0 && gse_score_pkg::errors_of(line) == 2)
      note($sformatf("%s: round %0d, answer released %s, entry failed", label, round, released));
    else
      fault($sformatf("%s: line %08h gave %0d good and %0d error tuples, expected 2 of one kind",
                      label, line, gse_score_pkg::good_of(line), gse_score_pkg::errors_of(line)));
  endtask

  // Fail one entry while two others answer near its failure check
  // With beat below 0 the answers are released in whole cycles for a first choice the given number
  // of cycles from the check, else at the given lane beat near the release aimed at a first choice
  // in the cycle before the check.
  int beside_rounds = 0;

  task automatic fail_beside_fills(int choice, int beat);
    logic [31:0] line;
    logic [31:0] first;
    logic [31:0] second;
    longint check_cycle;
    real check_time;
    real load_at;
    int lane;
    string released;
    line = fresh_line();
    first = fresh_line();
    second = fresh_line();
    u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST;
    push(line);
    push(line);
    wait_request(line);
    check_cycle = first_timeout_check(request_cycle, 8);

    // Send the other two a tick later, so they are not due with it, and early enough that
    // their answers wait only for the release
    cycles(20);
    u_chip.hold_until = 1.0e9;
    push(first);
    push(second);
    if (beat < 0) begin
      release_answers(check_cycle + choice);
      released = $sformatf("for a first choice %0d cycles from the failure check (cycle %0d)", choice, check_cycle);
    end else begin
      check_time = $realtime + real'(check_cycle - cycle) * period_ns;
      load_at = release_at_beat(check_time - real'(1 + answer_choice_cycles()) * period_ns, beat, lane);
      released = $sformatf("at lane beat %0d of %0d (lane %0d) for a first choice 1 cycle before the failure check (cycle %0d), %0.3f ns before it",
                           beat, span_beats, lane, check_cycle, check_time - load_at);
    end
    drain();
    note($sformatf("errors failure beside fills: round %0d, answers released %s", beside_rounds, released));
    if (gse_score_pkg::errors_of(line) != 2 || gse_score_pkg::good_of(first) != 1 || gse_score_pkg::good_of(second) != 1)
      fault($sformatf("failure beside fills: line %08h %0d error tuples, lines %08h and %08h %0d and %0d good tuples",
                      line, gse_score_pkg::errors_of(line), first, second,
                      gse_score_pkg::good_of(first), gse_score_pkg::good_of(second)));
    beside_rounds++;
  endtask

  // Bad frames on each lane

  string damage_name [4] = '{"none", "parity", "CRC", "truncated"};
  logic [31:0] clear_data [4] = '{32'h00000000, 32'hFFFFFFFF, 32'h000000FF, 32'h5A5AA5A5};

  // Send bad frames on the given lanes and wait until the link is quiet
  // A damage of 0 picks parity, CRC or truncation at random for each frame.
  task automatic send_bad(logic [3:0] lanes, int count, int damage = 0);
    for (int i = 0; i < count; i++)
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane])
          u_chip.inject_bad(lane, damage == 0 ? 1 + int'(random_below(3)) : damage);
    settle_link();
  endtask

  task automatic expect_drops(string phase, logic [31:0] earlier, int added);
    logic [31:0] value;
    u_reg.read(REG_DROPS, value);
    if (value != earlier + 32'(added))
      fault($sformatf("%s: DROPS %0d expected %0d", phase, value, earlier + 32'(added)));
  endtask

  // Check LANE_ERRORS against DROPS at the end of a run
  // A stale frame and two bad frames on each lane first give the sum something to count.
  task automatic end_of_run();
    counters_t c;
    settle_link();
    judge_error("end of run");
    clear_error(random32());
    expect_error("end of run, STATUS written", 0);
    for (int lane = 0; lane < 4; lane++) begin
      u_chip.lane_mask = 4'b0001 << lane;
      u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
    end
    u_chip.lane_mask = 4'hF;
    send_bad(4'hF, 2);
    read_counters(c);
    check_lane_errors("end of run", c, 1);
    expect_error("end of run, bad frames on every lane", 1);
  endtask

  // Count parity, CRC and truncated frames on each lane alone, beside stale frames
  task automatic lane_counts();
    logic [31:0] drops;
    string phase;
    set_replay(16, 3);
    settle_link();
    clear_counters();
    for (int lane = 0; lane < 4; lane++) begin
      // Send stale frames
      phase = $sformatf("errors lane counts: lane %0d stale", lane);
      u_reg.read(REG_DROPS, drops);
      u_chip.lane_mask = 4'b0001 << lane;
      for (int i = 0; i < 2; i++)
        u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
      u_chip.lane_mask = 4'hF;
      settle_link();
      expect_drops(phase, drops, 2);
      expect_lane_errors(phase);

      // Send one frame of each damage
      for (int damage = 1; damage <= 3; damage++) begin
        phase = $sformatf("errors lane counts: lane %0d %s", lane, damage_name[damage]);
        u_reg.read(REG_DROPS, drops);
        send_bad(4'b0001 << lane, 1, damage);
        expect_drops(phase, drops, damage == u_chip.DAMAGE_TRUNCATE ? 2 : 1);
        expect_lane_errors(phase);
      end
    end

    // Truncate at the first and the last beat
    for (int lane = 0; lane < 4; lane++) begin
      u_chip.inject_bad(lane, u_chip.DAMAGE_TRUNCATE, 1);
      u_chip.inject_bad(lane, u_chip.DAMAGE_TRUNCATE, 17);
    end
    settle_link();
    check_counters("errors lane counts", 0);
  endtask

  // Drive the lane counts to 255 a frame or two apart, and hold them there
  task automatic lane_saturation();
    logic [31:0] value;
    settle_link();
    clear_counters();
    send_bad(4'hF, 254);
    check_counters("errors lane saturation at 254", 0);
    send_bad(4'b1110, 1);
    expect_lane_errors("errors lane saturation, lanes 1 to 3 at 255");
    send_bad(4'b1100, 1);
    send_bad(4'b1000, 20);
    expect_lane_errors("errors lane saturation, lanes 2 and 3 held");
    send_bad(4'b0001, 1);
    send_bad(4'hF, 3);
    u_reg.read(REG_LANE_ERRORS, value);
    note($sformatf("errors lane saturation: LANE_ERRORS %08h after %0d, %0d, %0d and %0d bad frames",
                   value, u_chip.lane_bad[0] - lane_base[0], u_chip.lane_bad[1] - lane_base[1],
                   u_chip.lane_bad[2] - lane_base[2], u_chip.lane_bad[3] - lane_base[3]));
    if (value !== 32'hFFFFFFFF)
      fault($sformatf("errors lane saturation: LANE_ERRORS %08h, expected every count held at 255", value));
    check_counters("errors lane saturation held", 0);

    // Clear with any data
    foreach (clear_data[i]) begin
      clear_lane_errors(clear_data[i]);
      expect_lane_errors($sformatf("errors lane clear with %08h", clear_data[i]));
      send_bad(4'b0001 << (i % 4), 1 + i);
      expect_lane_errors($sformatf("errors lane count after the clear with %08h", clear_data[i]));
    end

    // Clear DROPS and LANE_ERRORS apart
    settle_link();
    u_reg.write(REG_DROPS, random32());
    expect_lane_errors("errors lane counts after a write to DROPS");
    u_reg.read(REG_DROPS, value);
    clear_lane_errors(random32());
    expect_drops("errors DROPS after a write to LANE_ERRORS", value, 0);
    expect_lane_errors("errors lane counts after their clear");
    clear_counters();
  endtask

  // Release one bad frame on a fixed grid, so that it is counted in the same cycle of each trial
  // Sixteen core cycles hold whole periods of every receive clock at 1.0 ns and whole packing cycles
  // at both core_clk periods.
  localparam int COUNT_GRID = 16;
  localparam int FIRST_OFFSET = 8;
  localparam int LAST_OFFSET = 64;
  longint grid_anchor;

  task automatic bad_frame_on_grid(int lane, output longint base);
    u_chip.hold_until = 1.0e9;
    u_chip.inject_bad(lane, u_chip.DAMAGE_CRC, 9);
    base = grid_anchor + COUNT_GRID * ((cycle - grid_anchor) / COUNT_GRID + 2);
    while (cycle < base)
      cycles(1);
    u_chip.hold_until = $realtime;
  endtask

  // Find the first access offset whose read sees the frame counted
  // Back-to-back reads are four cycles apart, so four trials with staggered reads cover every offset.
  task automatic first_count_offset(int lane, logic [7:0] addr, output int first);
    int seen [4];
    first = -1;
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] earlier;
      logic [31:0] value;
      longint base;
      settle_link();
      u_reg.read(addr, earlier);
      bad_frame_on_grid(lane, base);
      seen[phase] = -1;
      for (int offset = FIRST_OFFSET + phase; offset <= LAST_OFFSET && seen[phase] < 0; offset += 4) begin
        while (cycle < base + offset)
          cycles(1);
        u_reg.read(addr, value);
        if (addr == REG_DROPS ? value != earlier : value[8*lane +: 8] != earlier[8*lane +: 8])
          seen[phase] = offset;
      end
      if (seen[phase] < 0 || seen[phase] == FIRST_OFFSET + phase)
        fault($sformatf("errors lane clear: lane %0d, register %02h changed at offset %0d, outside the reads from %0d to %0d",
                        lane, addr, seen[phase], FIRST_OFFSET + phase, LAST_OFFSET));
      if (first < 0 || seen[phase] < first)
        first = seen[phase];
    end
    foreach (seen[phase])
      if (seen[phase] - first > 3)
        fault($sformatf("errors lane clear: lane %0d, register %02h first changed at offsets %0d %0d %0d %0d, not on one cycle",
                        lane, addr, seen[0], seen[1], seen[2], seen[3]));
  endtask

  // Meet the count of a bad frame with a write to LANE_ERRORS
  // A read first sees the frame when its cycle before the ack cycle follows the counting cycle, so
  // a write at one offset earlier meets the count in its own cycle before the ack cycle.
  task automatic lane_clear_collision();
    settle_link();
    clear_counters();
    grid_anchor = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      int first_drops;
      int first_lane;
      first_count_offset(lane, REG_DROPS, first_drops);
      first_count_offset(lane, REG_LANE_ERRORS, first_lane);
      note($sformatf("errors lane clear: lane %0d, reads see the bad frame in DROPS from offset %0d, in LANE_ERRORS from %0d",
                     lane, first_drops, first_lane));
      if (first_lane != first_drops)
        fault($sformatf("errors lane clear: lane %0d counted in LANE_ERRORS at offset %0d, in DROPS at %0d",
                        lane, first_lane, first_drops));
      for (int offset = first_drops - 2; offset <= first_drops; offset++) begin
        logic [31:0] value;
        logic [31:0] expected;
        longint base;
        settle_link();
        bad_frame_on_grid(lane, base);
        while (cycle < base + offset)
          cycles(1);
        u_reg.write(REG_LANE_ERRORS, random32());
        settle_link();
        u_reg.read(REG_LANE_ERRORS, value);
        expected = (offset < first_drops) ? 32'h1 << (8 * lane) : 32'h0;
        note($sformatf("errors lane clear: lane %0d, write at offset %0d, %0d cycles from the one that meets the count, LANE_ERRORS %08h",
                       lane, offset, offset - first_drops + 1, value));
        if (value !== expected)
          fault($sformatf("errors lane clear: lane %0d, write at offset %0d, LANE_ERRORS %08h expected %08h",
                          lane, offset, value, expected));
      end
    end
    clear_counters();
  endtask

  // Send more than 16384 request words and resends, every answer lost, at the shortest timeout
  // Bit 14 of both REQUESTS and REPLAYS must then be set at the read.
  task automatic requests_past_bit14();
    counters_t c;
    note("errors: 2400 lines whose answers are all lost, timeout 1 tick, 7 resends");
    set_replay(1, 7);
    settle_link();
    clear_counters();
    u_chip.drop_percent = 100;
    for (int i = 0; i < 2400; i++)
      push(fresh_line());
    drain(44000);
    u_chip.drop_percent = 0;
    settle_link();
    read_counters(c);
    note($sformatf("errors many requests: requests %0d replays %0d fails %0d", c.requests, c.replays, c.fails));
    if (c.requests != 32'd19200 || c.replays != 32'd16800)
      fault($sformatf("errors many requests: REQUESTS %0d and REPLAYS %0d, expected 19200 and 16800", c.requests, c.replays));
    check_counters("errors many requests", 2400);
    set_replay(16, 3);
  endtask

  task automatic test_errors();
    logic [31:0] pool [$];
    logic [31:0] line;
    logic [31:0] keep;
    logic [31:0] stale_lines [$];
    counters_t c;

    start_up();
    set_replay(answer_ticks(), 3);
    settle_link();
    clear_counters();

    // Damage answers at random
    note("errors: random parity, CRC, truncation, drops, duplicates and late answers");
    u_chip.drop_percent = 4;
    u_chip.parity_percent = 5;
    u_chip.crc_percent = 5;
    u_chip.truncate_percent = 4;
    u_chip.header_parity_percent = 2;
    u_chip.duplicate_percent = 6;
    u_chip.late_percent = 5;
    u_chip.late_ns = 150.0;
    u_chip.idle_header_percent = 1;
    for (int i = 0; i < 160; i++)
      pool.push_back(fresh_line());
    traffic(20, 80);
    for (int i = 0; i < 700; i++)
      push(i < 160 ? pool[i] : pool[random_below(pool.size())], chance(15));
    drain();
    u_chip.drop_percent = 0;
    u_chip.parity_percent = 0;
    u_chip.crc_percent = 0;
    u_chip.truncate_percent = 0;
    u_chip.header_parity_percent = 0;
    u_chip.duplicate_percent = 0;
    u_chip.late_percent = 0;
    u_chip.idle_header_percent = 0;
    traffic(0, 100);
    settle_link();
    check_counters("errors random");
    note($sformatf("errors: %0d answers dropped, %0d damaged, %0d error tuples",
                   u_chip.answers_dropped, u_chip.answers_damaged, gse_score_pkg::error_tuples));

    // Count bad frames on each lane
    note("errors: LANE_ERRORS with parity, CRC and truncated frames on each lane alone, and stale frames");
    lane_counts();
    note("errors: LANE_ERRORS saturated at 255 on every lane, cleared with any data");
    lane_saturation();
    note("errors: a write to LANE_ERRORS in the counting cycle of a bad frame, each lane");
    lane_clear_collision();

    // Count past 16384 requests
    requests_past_bit14();

    // Exhaust the retries of one line
    note("errors: retries exhausted");
    section = "errors retries";
    set_replay(answer_ticks(), 1);
    clear_counters();
    line = fresh_line();
    u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST;
    for (int i = 0; i < 8; i++)
      push(line);
    drain();
    if (gse_score_pkg::errors_of(line) != 8)
      fault($sformatf("line %08h gave %0d error tuples, expected 8", line, gse_score_pkg::errors_of(line)));
    push(line);
    drain();
    if (gse_score_pkg::good_of(line) != 1)
      fault($sformatf("line %08h not fetched again after its failed entry", line));
    settle_link();
    read_counters(c);
    if (c.fails != 1 || c.replays != 1)
      fault($sformatf("retries exhausted: FAILS %0d REPLAYS %0d, expected 1 1", c.fails, c.replays));
    check_counters("errors retries", 1);
    section = "";

    // Answer late, past a replay
    note("errors: answer delayed past a replay");
    set_replay(answer_ticks(), 3);
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_LATE_FIRST_SEND;
      push(line);
      push(line);
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_DROP_FIRST_SEND;
      push(line);
    end
    drain();
    settle_link();
    read_counters(c);
    if (c.replays != 8 || c.fills != 8 || c.drops != 4)
      fault($sformatf("late answers: REPLAYS %0d FILLS %0d DROPS %0d, expected 8 8 4", c.replays, c.fills, c.drops));
    check_counters("errors late", 0);

    // Send a stale answer after entry reuse
    note("errors: stale answer after an error release and entry reuse");
    section = "errors stale";
    set_replay(answer_ticks(), 1);
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      line = fresh_line();
      stale_lines.push_back(line);
      u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST_STALE;
      push(line);
      push(line);
    end
    drain();
    for (int i = 0; i < 240; i++)
      push(fresh_line());
    drain();
    settle_link();
    if (u_chip.stale_injected != 4)
      fault($sformatf("only %0d of 4 stale answers found their entry reused", u_chip.stale_injected));
    check_counters("errors stale", 4);
    section = "";

    // Look up a line while it fails
    note("errors: lookups while a failed entry is released");
    section = "errors release lookups";
    for (int round = 0; round < 2; round++) begin
      logic [31:0] mate;
      logic [15:0] key;
      int waited;
      set_replay(answer_ticks(), 1);
      clear_counters();
      mate = fresh_line();
      push(mate);
      drain();
      line = set_mate(mate);
      u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST;
      for (int i = 0; i < 40; i++)
        push(line);

      // Stream both lines after the replay
      waited = 0;
      while (!(u_chip.line_key.exists(line) && u_chip.sends[u_chip.line_key[line]] >= 2) && waited < 1000) begin
        cycles(1);
        waited++;
      end
      traffic(0, round == 0 ? 100 : 50);
      for (int i = 0; i < 220; i++)
        push(i % 2 ? line : mate);
      drain();
      traffic(0, 100);
      if (gse_score_pkg::errors_of(line) < 40)
        fault($sformatf("failed line %08h gave only %0d error tuples", line, gse_score_pkg::errors_of(line)));
      settle_link();
      check_counters("errors release lookups", 1);
    end
    section = "";

    // Answer in the failure cycle, and fill in the failure check
    note("errors: answer chosen in the cycle the last retry times out");
    section = "errors last timeout";
    answer_near_failure(section, 0);
    note("errors: failure of an entry deferred by its own fill in the check cycle");
    section = "errors fill in the failure check";
    answer_near_failure(section, -1);
    section = "";

    // Fail one entry while two others fill back to back
    // The alignment needs the two answers chosen in the cycle before the failure check and in the
    // check cycle. The cycle of a choice follows the lane beat that loads the answer, and rounds that
    // are whole ticks apart meet the lanes at one phase, so a release in whole cycles can step over
    // that cycle. The answers are therefore released at every lane beat within a cycle either way of
    // the release aimed at it, and in whole cycles outside that span.
    note("errors: failure while two other entries fill back to back");
    set_replay(8, 0);
    clear_counters();
    section = "errors failure beside fills";
    if (tick_phase < 0)
      fault("errors failure beside fills: no resend seen yet to give the prescaler phase");
    beside_rounds = 0;
    for (int choice = -4; choice <= 1; choice++)
      if (choice < -2 || choice > -1)
        fail_beside_fills(choice, -1);
    fail_beside_fills(0, 0);
    for (int beat = 1; beat < span_beats; beat++)
      fail_beside_fills(0, beat);
    section = "";
    settle_link();
    check_counters("errors failure beside fills", beside_rounds);

    // Exhaust a limit of three resends
    note("errors: three resends, then the failure, at a retry limit of 3");
    set_replay(4, 3);
    settle_link();
    clear_counters();
    section = "errors retry limit";
    begin
      logic [15:0] key;
      longint seen [4];
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST;
      for (int i = 0; i < 5; i++)
        push(line);
      wait_request(line);
      key = u_chip.line_key[line];
      seen[0] = request_cycle;
      for (int send = 1; send < 4; send++)
        wait_sends(key, send + 1, seen[send]);
      drain();
      cycles(200);
      note($sformatf("errors retry limit: sends %0d, resends %0d, %0d and %0d cycles apart",
                     u_chip.sends[key], seen[1] - seen[0], seen[2] - seen[1], seen[3] - seen[2]));
      if (u_chip.sends[key] != 4)
        fault($sformatf("errors retry limit: line %08h sent %0d times, expected 4", line, u_chip.sends[key]));
      if (gse_score_pkg::errors_of(line) != 5)
        fault($sformatf("errors retry limit: line %08h gave %0d error tuples, expected 5", line,
                        gse_score_pkg::errors_of(line)));

      // Check the resend times against the timeout of 4 ticks
      if (seen[1] - seen[0] < 16 * 3 + 3 || seen[1] - seen[0] > 16 * 4 + 2)
        fault($sformatf("errors retry limit: first resend %0d cycles after the send, expected 51 to 66",
                        seen[1] - seen[0]));
      for (int send = 2; send < 4; send++)
        if (seen[send] - seen[send - 1] != 64)
          fault($sformatf("errors retry limit: resend %0d came %0d cycles after the previous, expected 64",
                          send, seen[send] - seen[send - 1]));
      settle_link();
      read_counters(c);
      if (c.fails != 1 || c.replays != 3)
        fault($sformatf("errors retry limit: FAILS %0d REPLAYS %0d, expected 1 3", c.fails, c.replays));
      check_counters("errors retry limit", 1);
    end
    section = "";

    // Send a duplicate answer on each lane while the entry walks its waiters
    note("errors: duplicate answer on each lane while its entry is FILLED");
    set_replay(16, 3);
    settle_link();
    section = "errors duplicate";
    for (int lane = 0; lane < 4; lane++) begin
      clear_counters();
      u_chip.lane_mask = 4'hF & ~(4'b0001 << lane);
      u_chip.duplicate_lanes = 4'b0001 << lane;
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_DUPLICATE;
      u_sink.hold_low = 1;
      for (int i = 0; i < 24; i++)
        push(line);
      wait_request(line);
      u_chip.lane_mask = 4'hF;
      u_chip.duplicate_lanes = 4'h0;
      cycles(120);
      u_sink.hold_low = 0;
      drain();
      settle_link();
      read_counters(c);
      note($sformatf("errors duplicate: duplicate on lane %0d, allocs %0d joins %0d fills %0d drops %0d, %0d good tuples",
                     lane, c.allocs, c.joins, c.fills, c.drops, gse_score_pkg::good_of(line)));
      if (c.allocs != 1 || c.joins != 23 || c.fills != 1 || c.drops != 1 || c.replays != 0)
        fault($sformatf("errors duplicate: ALLOCS %0d JOINS %0d FILLS %0d DROPS %0d REPLAYS %0d, expected 1 23 1 1 0",
                        c.allocs, c.joins, c.fills, c.drops, c.replays));
      if (gse_score_pkg::good_of(line) != 24)
        fault($sformatf("errors duplicate: line %08h gave %0d good tuples, expected 24", line,
                        gse_score_pkg::good_of(line)));
      check_counters("errors duplicate", 0);
    end
    section = "";

    // Resend and fail every entry, with four waiters on half of them in each pass
    // The waiter store holds 128 words, so 44 entries with four waiters do not fit at once.
    note("errors: every entry resent once and failed, four waiters on each in one of two passes");
    set_replay(12, 1);
    settle_link();
    clear_counters();
    section = "errors every entry";
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] entry_lines [$];
      int first_slot;
      int shortest;
      int longest;
      first_slot = random_below(512);
      shortest = 100000;
      longest = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_lines.push_back(slot_line((first_slot + i * 11) % 512));
        u_chip.policy[entry_lines[i]] = u_chip.POLICY_FAIL_FIRST;
        push(entry_lines[i]);
      end
      foreach (entry_lines[i])
        wait_request(entry_lines[i]);
      foreach (entry_lines[i])
        if ((u_chip.line_key[entry_lines[i]][15:8] < 8'(ENTRIES / 2)) == (pass == 0))
          repeat (3)
            push(entry_lines[i]);
      drain();

      // Check the tuples and the resend times
      foreach (entry_lines[i]) begin
        logic [15:0] key;
        int waiters;
        int gap;
        key = u_chip.line_key[entry_lines[i]];
        waiters = ((key[15:8] < 8'(ENTRIES / 2)) == (pass == 0)) ? 4 : 1;
        if (gse_score_pkg::errors_of(entry_lines[i]) != waiters || gse_score_pkg::good_of(entry_lines[i]) != 0)
          fault($sformatf("errors every entry: entry %0d line %08h gave %0d error and %0d good tuples, expected %0d errors",
                          key[15:8], entry_lines[i], gse_score_pkg::errors_of(entry_lines[i]),
                          gse_score_pkg::good_of(entry_lines[i]), waiters));
        if (u_chip.send_times[key].size() != 2) begin
          fault($sformatf("errors every entry: entry %0d sent %0d times, expected 2", key[15:8],
                          u_chip.send_times[key].size()));
        end else begin
          gap = int'((u_chip.send_times[key][1] - u_chip.send_times[key][0]) / period_ns);
          shortest = (gap < shortest) ? gap : shortest;
          longest = (gap > longest) ? gap : longest;
          if (gap < 16 * 11 + 3 || gap > 16 * 12 + 2 + ENTRIES)
            fault($sformatf("errors every entry: entry %0d resent %0d cycles after its send, expected 179 to %0d",
                            key[15:8], gap, 16 * 12 + 2 + ENTRIES));
        end
      end
      note($sformatf("errors every entry: pass %0d, %0d entries resent %0d to %0d cycles after their sends, then failed",
                     pass, entry_lines.size(), shortest, longest));
    end
    section = "";
    settle_link();
    check_counters("errors every entry", 2 * ENTRIES);
    set_replay(16, 3);
  endtask

  task automatic test_hazards();
    logic [31:0] status;
    logic [31:0] old_line;
    logic [31:0] new_line;
    logic [31:0] lines [$];
    counters_t c;

    start_up();
    settle_link();
    clear_counters();

    // Hit and fill on one set
    note("hazards: hit and fill on one set");
    for (int round = 0; round < 24; round++) begin
      old_line = fresh_line();
      push(old_line);
      drain();
      new_line = set_mate(old_line);
      u_chip.extra_ns = real'(round % 8) * period_ns / 3.0;
      u_index.spacing = 1 + round / 8;
      push(new_line);
      for (int i = 0; i < 40; i++)
        push(old_line);
      drain();
    end
    u_index.spacing = 1;
    u_chip.extra_ns = 0.0;

    // Joins in each cycle around a fill
    note("hazards: joins around a fill");
    for (int round = 0; round < 12; round++) begin
      new_line = fresh_line();
      u_chip.extra_ns = real'(round) * period_ns / 4.0;
      push(new_line);
      for (int i = 0; i < 60; i++)
        push(new_line);
      drain();
    end
    u_chip.extra_ns = 0.0;
    settle_link();
    check_counters("hazards joins", 0);

    // Stall a join for a waiter slot
    note("hazards: join stalled for a waiter slot around a fill");
    set_replay(0, 3);
    for (int round = 0; round < 6; round++) begin
      logic [31:0] held [$];
      held.delete();
      for (int i = 0; i < 4; i++) begin
        held.push_back(fresh_line());
        u_chip.line_delay_ns[held[i]] = 420.0;
      end
      new_line = fresh_line();
      u_chip.line_delay_ns[new_line] = 150.0 + real'(round) * 1.5 * period_ns;
      push(new_line);
      for (int i = 0; i < 127; i++)
        push(held[i % 4]);
      for (int i = 0; i < 12; i++)
        push(new_line);

      // Check the slots ran out
      cycles(134);
      u_reg.read(REG_STATUS, status);
      if (status[23:16] != 8'd0)
        fault($sformatf("waiter slots not exhausted before the fill (%0d free)", status[23:16]));
      drain();
    end
    set_replay(16, 3);
    settle_link();

    // Several lines on one set
    note("hazards: several lines on one set");
    section = "hazards sets";
    traffic(0, 70);
    for (int round = 0; round < 6; round++) begin
      lines.delete();
      lines.push_back(fresh_line());
      for (int i = 1; i < 6; i++)
        lines.push_back(set_mate(lines[0]));
      for (int i = 0; i < 36; i++)
        push(lines[random_below(6)], chance(10));
      drain();
    end
    traffic(0, 100);
    settle_link();
    check_counters("hazards sets", 0);
    section = "";

    // Fill against a hit stream
    note("hazards: fill against a stream of hits on the old line");
    section = "hazards hit stream";
    set_replay(8, 1);
    for (int round = 0; round < 3; round++) begin
      clear_counters();
      old_line = fresh_line();
      push(old_line);
      drain();
      new_line = set_mate(old_line);
      push(new_line);
      for (int i = 0; i < 500; i++)
        push(old_line);
      if (round > 0) begin
        cycles(20 + 10 * round);
        u_sink.hold_low = 1;
        cycles(150 * round);
        u_sink.hold_low = 0;
      end
      drain();
      if (gse_score_pkg::good_of(new_line) != 1)
        fault($sformatf("line %08h filled against a hit stream did not return good data", new_line));
      settle_link();
      read_counters(c);
      if (c.replays != 0)
        fault($sformatf("fill against a hit stream was delayed past the replay timeout (%0d replays)", c.replays));
      check_counters("hazards hit stream", 0);
    end
    set_replay(16, 3);
    section = "";

    // Hold an unsent request behind an owner
    note("hazards: set ownership with unsent requests and tup_tready low");
    section = "hazards ownership";
    for (int round = 0; round < 4; round++) begin
      logic [31:0] owner;
      logic [31:0] second;
      logic [31:0] third;
      owner = fresh_line();
      second = set_mate(owner);
      third = set_mate(owner);
      u_chip.line_delay_ns[owner] = 60.0 + 10.0 * real'(round);
      for (int i = 0; i < 8; i++)
        push(owner);
      push(second);
      push(second);
      push(third);
      push(third);
      cycles(20);
      u_sink.hold_low = 1;
      cycles(200 + 40 * round);
      u_sink.hold_low = 0;
      drain();
    end

    // Miss as the set owner retires
    note("hazards: miss on a set whose owner retires");
    for (int round = 0; round < 16; round++) begin
      logic [31:0] owner;
      logic [31:0] other;
      int waited;
      owner = fresh_line();
      other = set_mate(owner);
      push(owner);
      push(owner);
      waited = 0;
      while (!u_chip.line_key.exists(owner) && waited < 200) begin
        cycles(1);
        waited++;
      end
      waited = 0;
      while (!u_chip.delivered_at.exists(u_chip.line_key[owner]) && waited < 400) begin
        cycles(1);
        waited++;
      end
      cycles(round);
      push(other);
      push(other);
      drain(3000);
    end
    settle_link();
    check_counters("hazards ownership", 0);
    section = "";

    // Fill in the first stage-2 cycle of a lookup
    note("hazards: fill of the own set and of a same-tag set in a lookup's first stage-2 cycle");
    clear_counters();
    section = "hazards first cycle";
    for (int round = 0; round < 32; round++) begin
      logic [31:0] filled;
      logic [31:0] looked;
      logic [15:0] key;
      int offset;
      offset = round % 16;
      if (round < 16) begin
        // Look up a resident line while its set mate fills
        looked = fresh_line();
        push(looked);
        drain();
        filled = set_mate(looked);
      end else begin
        // Look up a line whose tag bits the filled line of another set carries
        filled = fresh_line();
        looked = tag_mate(filled);
      end
      settle_link();
      push(filled);
      wait_request(filled);
      key = u_chip.line_key[filled];
      u_chip.delivered_at.delete(key);

      // Release the answer at the start of a receive period
      u_chip.hold_until = receive_period_start($realtime + 60.0);
      wait_last_beat(key, "hazards first cycle");
      cycles(offset);
      push(looked);
      drain();
      note($sformatf("hazards first cycle: round %0d, lookup of %08h %0d cycles after the last beat of %08h (offsets 0 to 15 swept, answer released at %0.4f ns)",
                     round, looked, offset, filled, u_chip.hold_until));
    end
    section = "";
    settle_link();
    check_counters("hazards first cycle", 0);

    // Two misses on one set in consecutive cycles
    note("hazards: two misses on one set in consecutive cycles");
    section = "hazards consecutive misses";
    for (int round = 0; round < 4; round++) begin
      logic [31:0] owner;
      logic [31:0] other;
      owner = fresh_line();
      other = set_mate(owner);
      push(owner);
      push(other);
      if (round % 2) begin
        push(owner);
        push(other);
      end
      drain();
    end
    section = "";
    settle_link();
    check_counters("hazards consecutive misses", 0);

    // Stale answers for every entry beside a stream of hits
    // Every entry is FREE here, so no hand-off may hold a hit. The hits stay in one bank for
    // each half, so a hold of that bank for any cycle shows as a late tuple. Each lane gets its
    // own answers for every entry, because the hold is worked out per hand-off register.
    note("hazards: stale answers for every entry on every lane beside hits on one bank");
    traffic(0, 100);
    resident.delete();
    for (int i = 0; i < 32; i++)
      resident.push_back(slot_line(16 * i + random_below(16)));
    foreach (resident[i])
      push(resident[i]);
    drain();
    settle_link();
    clear_counters();
    for (int bank = 0; bank < 2; bank++) begin
      int late;
      int gaps;
      record(1);
      for (int i = 0; i < 800; i++)
        push(resident[16 * bank + i % 16]);
      cycles(40);
      for (int round = 0; round < 2; round++)
        for (int entry = 0; entry < ENTRIES; entry++)
          for (int lane = 0; lane < 4; lane++)
            u_chip.schedule(8'(entry), 8'(random32()), fresh_line(), $realtime, 4'b0001 << lane, 0);
      drain();
      record(0);

      // Check hit latency and rate
      late = 0;
      gaps = 0;
      foreach (gse_score_pkg::tuple_latencies[i])
        if (gse_score_pkg::tuple_latencies[i] != 5) begin
          if (late < 5)
            fault($sformatf("hazards stale answers: bank %0d hit tuple %0d left %0d cycles after its index, expected 5",
                            bank, i, gse_score_pkg::tuple_latencies[i]));
          late++;
        end
      for (int i = 1; i < gse_score_pkg::tuple_cycles.size(); i++)
        if (gse_score_pkg::tuple_cycles[i] != gse_score_pkg::tuple_cycles[i - 1] + 1)
          gaps++;
      note($sformatf("hazards stale answers: bank %0d, %0d hit tuples, %0d late, %0d gaps in the stream",
                     bank, gse_score_pkg::tuple_latencies.size(), late, gaps));
      if (gse_score_pkg::tuple_latencies.size() != 800)
        fault($sformatf("hazards stale answers: bank %0d, %0d hit tuples recorded, expected 800",
                        bank, gse_score_pkg::tuple_latencies.size()));
      if (gaps != 0)
        fault($sformatf("hazards stale answers: bank %0d, %0d gaps in a stream of hits with tup_tready high",
                        bank, gaps));
      settle_link();
    end
    check_counters("hazards stale answers", 0);
    begin
      counters_t c;
      read_counters(c);
      if (c.hits != 1600 || c.drops != 16 * ENTRIES)
        fault($sformatf("hazards stale answers: HITS %0d DROPS %0d, expected 1600 and %0d",
                        c.hits, c.drops, 16 * ENTRIES));
    end
  endtask

  task automatic test_batches();
    logic [31:0] line;
    logic [15:0] key;
    int held_instance;
    int overlapped;
    longint base;
    int waited;

    start_up();
    settle_link();
    clear_counters();
    make_resident(96);

    // Close a batch with every index
    note("batches: TLAST on every index");
    traffic(20, 60);
    for (int i = 0; i < 600; i++)
      push(chance(70) ? any_resident() : fresh_line(), 1);
    drain();

    // Hold a batch open on a replay
    // With numbers taken in turn, the start that needs the held number waits for its replay, and
    // with any free number taken, every later batch starts at once. Either way the later batches
    // must carry other numbers than the held one while it is open.
    note("batches: batch number reuse while an earlier batch is open");
    set_replay(answer_ticks(), 3);
    for (int round = 0; round < 3; round++) begin
      traffic(0, round == 2 ? 70 : 100);
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_DROP_FIRST_SEND;
      held_instance = gse_score_pkg::instance_now;
      push(line, 1);
      for (int i = 0; i < 63 + 8; i++)
        push(any_resident(), 1);
      drain();
      key = u_chip.first_allocation[line];
      if (!u_chip.sends.exists(key) || u_chip.sends[key] < 2)
        fault($sformatf("batch reuse: the held line %08h was not sent again", line));
      overlapped = gse_score_pkg::overlaps_known(held_instance);
      note($sformatf("batch reuse: held batch took number %0d, %0d batches overlapped it",
                     gse_score_pkg::batch_number(held_instance), overlapped));
      if (overlapped < BATCHES - 1)
        fault($sformatf("batch reuse: only %0d batches overlapped the held batch, expected at least %0d",
                        overlapped, BATCHES - 1));
    end
    set_replay(16, 3);

    // Open every batch number on one held line
    note("batches: a 65th batch waits while 64 are open");
    settle_link();
    traffic(0, 100);
    line = fresh_line();
    base = gse_score_pkg::accepted;
    u_chip.hold_until = 1.0e9;
    for (int i = 0; i < BATCHES + 1; i++)
      push(i < BATCHES ? line : any_resident(), 1);
    waited = 0;
    while (gse_score_pkg::accepted < base + BATCHES && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(80);
    note($sformatf("batch limit: %0d indices accepted, %0d batches open", gse_score_pkg::accepted - base,
                   gse_score_pkg::open_batches()));
    if (gse_score_pkg::accepted - base != BATCHES || gse_score_pkg::open_batches() != BATCHES)
      fault($sformatf("batch limit: %0d of %0d indices accepted with %0d batches open, expected %0d and %0d",
                      gse_score_pkg::accepted - base, BATCHES + 1, gse_score_pkg::open_batches(), BATCHES, BATCHES));
    u_chip.hold_until = $realtime;
    drain();
    if (gse_score_pkg::good_of(line) != BATCHES)
      fault($sformatf("batch limit: %0d tuples of the held line, expected %0d", gse_score_pkg::good_of(line), BATCHES));

    // Run long batches
    note("batches: long batches");
    traffic(10, 50);
    for (int b = 0; b < 24; b++) begin
      int size;
      size = 1 + random_below(60);
      for (int i = 0; i < size; i++)
        push(chance(50) ? any_resident() : (chance(50) ? fresh_line() : resident[random_below(4)] ^ 32'h400),
             i == size - 1);
    end
    drain();

    // Wrap the batch numbers
    note("batches: 300 short batches");
    traffic(0, 90);
    for (int b = 0; b < 300; b++) begin
      int size;
      size = 1 + random_below(3);
      for (int i = 0; i < size; i++)
        push(chance(85) ? any_resident() : fresh_line(), i == size - 1);
    end
    drain();
    traffic(0, 100);
    settle_link();
    check_counters("batches", 0);
  endtask

  // Push mixed traffic
  task automatic random_traffic(int count, int miss_percent);
    for (int i = 0; i < count; i++)
      push(chance(miss_percent) || resident.size() == 0 ? fresh_line() : any_resident(), chance(15));
  endtask

  task automatic wait_lane_beat(int lane, int beat);
    int polls;
    polls = 0;
    while (u_chip.lane_driven[lane] != beat && polls < 100000) begin
      #0.05;
      polls++;
    end
  endtask

  // Wait until just before an edge
  task automatic before_core_edge(real early_ns);
    @(posedge core_clk);
    #(period_ns - early_ns);
  endtask

  // Answer a request from before a core reset at the chiplet's bound, after the shortest core reset
  // Generations restart at a core reset and the first miss takes the lowest free entry, so the first
  // miss after each reset is sent as the same entry and generation. The old answer's last beat is
  // placed in the last half lane period before 300 ns from the old request's last beat. Whatever
  // the core_clk period, it must fill nothing, so the new line's tuple must carry its own data.
  localparam real ANSWER_BOUND_NS = 300.0;

  task automatic stale_answer_at_bound();
    logic [31:0] old_line;
    logic [31:0] new_line;
    logic [15:0] old_key;
    logic [15:0] new_key;
    real lane_ns;
    real request_ns;
    real answer_ns;
    real release_ns;
    int waited;

    // Make the old line the first miss after a reset, its answer due at the bound
    settle_link();
    old_line = fresh_line();
    new_line = fresh_line();
    lane_ns = u_chip.rx_period[0];
    u_chip.line_delay_ns[old_line] = ANSWER_BOUND_NS - 9.0 * lane_ns
                                     - real'(u_chip.response_cycles) * period_ns - u_chip.extra_ns;
    core_rst_n = 1'b0;
    cycles(8);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    push(old_line);
    waited = 0;
    while (!u_chip.line_key.exists(old_line) && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (!u_chip.line_key.exists(old_line)) begin
      fault($sformatf("reset_core stale answer: no request for line %08h within 600 cycles of the reset", old_line));
      return;
    end
    old_key = u_chip.line_key[old_line];
    request_ns = u_chip.send_times[old_key][0];
    u_chip.delivered_at.delete(old_key);

    // Reset the core for 8 cycles at once, the new line waiting for idx_tready
    core_rst_n = 1'b0;
    cycles(8);
    release_ns = $realtime;
    gse_score_pkg::watched_line = new_line;
    gse_score_pkg::watched_seen = 0;
    release_core(4'h0, 0, new_line);
    if (!u_chip.line_key.exists(new_line)) begin
      fault($sformatf("reset_core stale answer: no request for line %08h after the reset", new_line));
      return;
    end
    new_key = u_chip.line_key[new_line];
    if (new_key != old_key)
      fault($sformatf("reset_core stale answer: line %08h sent as entry %0d gen %0d after the reset, the old line as entry %0d gen %0d, so the old answer meets no entry",
                      new_line, new_key[15:8], new_key[7:0], old_key[15:8], old_key[7:0]));

    // Wait for the old answer's last beat and check that it came at the bound
    while ($realtime < request_ns + ANSWER_BOUND_NS + 2.0 * lane_ns)
      cycles(1);
    answer_ns = u_chip.delivered_at.exists(old_key) ? u_chip.delivered_at[old_key] + lane_ns / 4.0 - request_ns : -1.0;
    if (answer_ns <= ANSWER_BOUND_NS - lane_ns / 2.0 || answer_ns > ANSWER_BOUND_NS)
      fault($sformatf("reset_core stale answer: last beat of the old answer %0.3f ns after the request, expected in the half lane period before %0.1f ns",
                      answer_ns, ANSWER_BOUND_NS));
    drain();
    settle_link();

    // Check that the new line took its own answer
    note($sformatf("reset_core stale answer: entry %0d gen %0d, old answer's last beat %0.3f ns after the request and %0.3f ns after the release, idx_tready %0d cycles after the release",
                   old_key[15:8], old_key[7:0], answer_ns, request_ns + answer_ns - release_ns,
                   u_index.first_ready_cycle - release_cycle));
    if (!gse_score_pkg::watched_seen || gse_score_pkg::watched_error)
      fault($sformatf("reset_core stale answer: line %08h after the reset gave no good tuple", new_line));
    else if (gse_score_pkg::watched_data === line_data(old_line))
      fault($sformatf("reset_core stale answer: line %08h, entry %0d gen %0d after the reset, was filled with the answer to line %08h sent before it",
                      new_line, new_key[15:8], new_key[7:0], old_line));
    gse_score_pkg::watched_line = '0;
  endtask

  task automatic test_reset_core();
    logic [31:0] held [$];
    logic [31:0] first;
    longint held_before;

    start_up();
    settle_link();
    make_resident(48);

    // Reset from random traffic
    note("reset_core: minimum-length resets in mid-traffic");
    for (int round = 0; round < 4; round++) begin
      traffic(10, 70);
      random_traffic(200, 40);
      cycles(60 + random_below(80));
      #(period_ns * real'(random_below(1000)) / 1000.0);
      first = any_resident();
      core_reset_now(round == 3 ? 4'hF : 4'h0, round < 2, first);
      traffic(0, 100);
      drain();
      make_resident(48);
    end

    // Answer old requests during the sweep
    note("reset_core: answers in flight across the reset");
    section = "reset_core in flight";
    settle_link();
    core_rst_n = 1'b0;
    cycles(8);
    release_core(4'h0, 0, fresh_line());
    drain();
    settle_link();
    held.delete();

    // Spread the answers over the chiplet's bound, 20 ns to 245 ns past its own delay
    for (int i = 0; i < 10; i++) begin
      held.push_back(fresh_line());
      u_chip.line_delay_ns[held[i]] = 20.0 + 25.0 * real'(i);
      push(held[i]);
    end
    cycles(24);
    core_reset_now(4'h0, 0, fresh_line());
    for (int i = 0; i < 12; i++)
      push(fresh_line());
    drain();
    settle_link();
    section = "";

    note("reset_core: answer to a request from before a shortest core reset, sent at the chiplet's bound");
    section = "reset_core stale answer";
    stale_answer_at_bound();
    section = "";

    // Reset after a scan shift
    note("reset_core: core reset after a scan shift");
    settle_link();
    held_before = u_chip.scan_edges_checked;
    gse_score_pkg::scan_active = 1;
    scan_mode = 1'b1;
    cycles(2);
    for (int i = 0; i < 300; i++) begin
      scan_en = (i % 50) != 49;
      scan_in = 16'(random32());
      cycles(1);
    end
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    gse_score_pkg::core_reset();
    cycles(4);
    scan_mode = 1'b0;
    gse_score_pkg::scan_active = 0;
    check_link_held("reset_core", held_before);
    cycles(8);
    release_core(4'hF, 1, fresh_line());
    make_resident(32);
    random_traffic(200, 50);
    drain();
    settle_link();

    // Reset at each beat of a frame
    note("reset_core: reset at each beat of a frame");
    make_resident(32);
    for (int round = 0; round < 18; round++) begin
      u_chip.filler = 4'b0001 << (round % 4);
      traffic(10, 80);
      random_traffic(60, 50);
      cycles(30);
      wait_lane_beat(round % 4, round);
      if (round % 2)
        before_core_edge(0.020);
      core_reset_now(round % 3 == 0 ? 4'hF : 4'h0, 0, fresh_line());
      traffic(0, 100);
      drain();
      resident.delete();
      resident.push_back(fresh_line());
    end
    u_chip.filler = 4'h0;
    settle_link();
    clear_counters();
    random_traffic(100, 50);
    drain();
    settle_link();
    check_counters("reset_core after", 0);
  endtask

  // Scan mode with random inputs

  // Take the data macro kind from the bench build's define
  // A build without the define requires a kind that no macro has, so a run with the guards bound faults.
`ifdef GSE_DATA_KIND_fakeram7_256x256
  localparam string DATA_KIND = "fakeram7_256x256";
`elsif GSE_DATA_KIND_fakeram_256x128
  localparam string DATA_KIND = "fakeram_256x128";
`else
  localparam string DATA_KIND = "data macro of no defined kind";
`endif

  string guarded [8] = '{{DATA_KIND, " ce_in"}, {DATA_KIND, " we_in"}, "fakeram7_256x32 ce_in",
                         "fakeram7_256x32 we_in", "fakeregfile_32x46 wen_in", "fakeregfile_32x46 ren_in",
                         "fakeregfile_128x64 wen_in", "fakeregfile_128x64 ren_in"};

  // Report the core_clk edges at which the chiplet found the transmit pins low in scan mode
  function automatic void check_link_held(string name, longint edges_before);
    longint edges;
    edges = u_chip.scan_edges_checked - edges_before;
    if (edges == 0)
      fault($sformatf("%s: the transmit pins were not judged in scan mode", name));
    else
      note($sformatf("%s: tx_data and tx_fclk low at %0d core_clk edges in scan mode", name, edges));
  endfunction

  // Toggle scan_en in random runs, shifting random data into every chain
  task automatic scan_cycles(int count);
    int run_left;
    run_left = 0;
    for (int i = 0; i < count; i++) begin
      if (run_left == 0) begin
        scan_en = ~scan_en;
        run_left = scan_en ? 1 + random_below(60) : 1 + random_below(4);
      end
      run_left--;
      scan_in = 16'(random32());
      cycles(1);
    end
    scan_en = 1'b0;
  endtask

  task automatic test_scan_write();
    longint held_before;
    longint frames_before;
    bit watched;
    logic [31:0] line;

    // Check the macro guards against what the top compiles
    watched = gse_score_pkg::guards_bound.num() != 0 || gse_score_pkg::guards_required;
    if (watched) begin
      foreach (guarded[k]) begin
        if (!gse_score_pkg::guards_bound.exists(guarded[k]))
          fault($sformatf("scan_write: no macro guard bound to a %s pin", guarded[k]));
        else
          note($sformatf("scan_write: guards bound to %0d %s pins", gse_score_pkg::guards_bound[guarded[k]],
                         guarded[k]));
      end
    end else begin
      note("scan_write: macro enables not watched in this build, because no macro guard is bound");
    end

    start_up();
    settle_link();

    // Make a line resident in every slot at a tag that the scan-mode indices reach
    // Some of these indices then hit and read the data macros, which the guards must find held off.
    for (int slot = 0; slot < 512; slot++) begin
      line = {20'h00000, 3'(random_below(8)), 9'(slot)};
      used_line[line] = 1;
      push(line);
    end
    drain();
    make_resident(32);

    // Enter scan mode with traffic in flight
    note("scan_write: scan_mode at 1 over running traffic, scan_en toggling, random inputs");
    traffic(10, 80);
    random_traffic(300, 50);
    cycles(60);
    u_index.clear();
    gse_score_pkg::core_reset();
    held_before = u_chip.scan_edges_checked;
    frames_before = u_chip.scan_frames;
    gse_score_pkg::scan_active = 1;
    gse_score_pkg::scan_traffic = 1;
    scan_mode = 1'b1;
    cycles(1);
    gse_score_pkg::scan_guard = 1;
    scan_cycles(1500);

    // Reset the core between shifts, so the tag sweep runs in scan mode
    note("scan_write: core and lane reset between shifts, tag sweep in scan mode");
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    cycles(10);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    scan_cycles(1200);

    // Leave scan mode through a core reset
    gse_score_pkg::scan_traffic = 0;
    settle_link();
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    gse_score_pkg::core_reset();
    cycles(4);
    gse_score_pkg::scan_guard = 0;
    scan_mode = 1'b0;
    gse_score_pkg::scan_active = 0;
    if (watched) begin
      foreach (guarded[k]) begin
        if (!gse_score_pkg::guard_edges.exists(guarded[k]))
          fault($sformatf("scan_write: no clock edge of a %s pin was checked", guarded[k]));
        else
          note($sformatf("scan_write: %s low at %0d edges in scan mode", guarded[k],
                         gse_score_pkg::guard_edges[guarded[k]]));
      end
    end
    check_link_held("scan_write", held_before);
    if (u_chip.scan_frames == frames_before)
      fault("scan_write: no answer frame reached the receive pins in scan mode, so no fill was tried");
    else
      note($sformatf("scan_write: %0d answer frames sent in scan mode", u_chip.scan_frames - frames_before));
    cycles(8);
    release_core(4'hF, 1, fresh_line());

    // Run functional traffic after the scan
    note("scan_write: traffic after the scan");
    make_resident(32);
    traffic(10, 80);
    random_traffic(300, 50);
    drain();
    traffic(0, 100);
    settle_link();
    clear_counters();
    random_traffic(200, 50);
    drain();
    settle_link();
    check_counters("scan_write after", 0);
  endtask

  task automatic test_reset_lane();
    counters_t previous;
    counters_t latest;
    logic [31:0] line;

    start_up();
    set_replay(answer_ticks(), 3);
    settle_link();
    make_resident(64);

    // Reset every lane with the link quiet
    note("reset_lane: DROPS and LANE_ERRORS unchanged across a quiet reset of each lane");
    settle_link();
    clear_counters();
    for (int lane = 0; lane < 4; lane++)
      send_bad(4'b0001 << lane, lane + 1);
    read_counters(previous);
    for (int lane = 0; lane < 4; lane++) begin
      pulse_lanes(4'b0001 << lane, 10.0 + real'(lane) * period_ns);
      cycles(30);
    end
    read_counters(latest);
    if (latest.drops != previous.drops || latest.lane_errors != previous.lane_errors)
      fault($sformatf("reset_lane quiet: DROPS %0d LANE_ERRORS %08h after quiet lane resets, expected %0d %08h",
                      latest.drops, latest.lane_errors, previous.drops, previous.lane_errors));
    for (int i = 0; i < 8; i++)
      push(fresh_line());
    drain();
    settle_link();
    check_counters("reset_lane quiet", 0);

    // Reset each lane in traffic
    note("reset_lane: each lane alone in mid-traffic");
    for (int round = 0; round < 8; round++) begin
      traffic(5, 80);
      random_traffic(150, 60);
      cycles(40 + random_below(60));
      #(period_ns * real'(random_below(1000)) / 1000.0);
      pulse_lanes(4'b0001 << (round % 4), 10.0);
      drain();
    end
    traffic(0, 100);
    settle_link();

    // Release a lane in each beat
    note("reset_lane: release in each beat of a frame");
    for (int beat = 0; beat < 18; beat++) begin
      int lane;
      lane = beat % 4;
      u_chip.lane_mask = 4'b0001 << lane;
      u_chip.filler = 4'b0001 << lane;
      cycles(20);
      rx_rst_n[lane] = 1'b0;
      #(10.0 + real'(random_below(5)) * period_ns);
      wait_lane_beat(lane, beat);
      if (beat == 17)
        #(u_chip.lane_drive_time[lane] + u_chip.rx_period[lane] / 2.0 - 0.010 - $realtime);
      else
        #(real'(random_below(500)) / 1000.0);
      rx_rst_n[lane] = 1'b1;
      cycles(30);
      u_reg.read(REG_REPLAYS, previous.replays);
      for (int i = 0; i < 4; i++)
        push(fresh_line());
      drain();
      u_reg.read(REG_REPLAYS, latest.replays);
      if (latest.replays != previous.replays)
        fault($sformatf("lane %0d released at beat %0d: answers after the release needed %0d replays",
                        lane, beat, latest.replays - previous.replays));
    end
    u_chip.filler = 4'h0;
    u_chip.lane_mask = 4'hF;
    settle_link();

    // Reset lanes near clock edges
    note("reset_lane: reset at each beat of a frame and near core_clk edges");
    traffic(5, 85);
    for (int round = 0; round < 24; round++) begin
      int lane;
      lane = round % 4;
      u_chip.filler = 4'b0001 << lane;
      random_traffic(40, 60);
      cycles(20);
      wait_lane_beat(lane, (round * 5) % 18);
      case (round % 4)
        0: before_core_edge(0.020);
        1: before_core_edge(-0.020);
        2: before_core_edge(0.001);
        default: ;
      endcase
      pulse_lanes(4'b0001 << lane, 10.0 + real'(random_below(4)) * 0.3);
      cycles(10);
    end
    drain();
    u_chip.filler = 4'h0;
    traffic(0, 100);
    settle_link();

    // Reset all lanes, then the core
    note("reset_lane: all lanes, then lanes with the core");
    random_traffic(150, 60);
    cycles(50);
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1'b0;
      #(period_ns * 1.7);
    end
    #(10.0);
    rx_rst_n = 4'hF;
    drain();
    random_traffic(100, 60);
    cycles(40);
    core_reset_now(4'hF, 1, fresh_line());
    resident.delete();
    drain();
    settle_link();
    clear_counters();
    random_traffic(120, 70);
    drain();
    settle_link();
    check_counters("reset_lane after", 0);

    // Sweep a lane reset cycle by cycle past the hand-off of one frame
    // Every event sits on a grid of 16 core cycles (20 ns or 16 ns), a whole number of lane clock periods
    // and of packing groups, so each trial of a lane sees the same frame timing. A frame is kept
    // when the reset reaches the core side after the fill chose it, so on every lane the kept
    // tuple leaves a fixed number of cycles after the first reset cycle that keeps the frame.
    note("reset_lane: reset swept cycle by cycle past a frame's hand-off on each lane");
    traffic(0, 100);
    set_replay(answer_ticks(), 3);
    settle_link();
    clear_counters();
    begin
      localparam int GRID = 16;
      localparam int FIRST_DELAY = 6;
      localparam int LAST_DELAY = 28;
      localparam int RELEASE_DELAY = 40;
      longint anchor;
      longint base;
      longint offset;
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      int lost_total;
      int span [4];
      int keep_from [4];
      int tuple_offset [4];

      anchor = cycle;
      lost_total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        u_chip.lane_mask = 4'b0001 << lane;
        keep_from[lane] = -1;
        tuple_offset[lane] = -1;

        // Restart the lane on the grid
        base = anchor + GRID * ((cycle - anchor) / GRID + 2);
        while (cycle < base)
          cycles(1);
        rx_rst_n[lane] = 1'b0;
        while (cycle < base + RELEASE_DELAY)
          cycles(1);
        rx_rst_n[lane] = 1'b1;
        cycles(20);

        for (int delay = FIRST_DELAY; delay <= LAST_DELAY; delay++) begin
          logic [31:0] line;
          bit kept;
          line = fresh_line();
          u_chip.hold_until = 1.0e9;
          u_reg.read(REG_REPLAYS, replays_before);
          push(line);
          wait_request(line);

          // Send the answer from a grid cycle, then reset the lane
          base = anchor + GRID * ((cycle + 40 - anchor) / GRID + 1);
          while (cycle < base)
            cycles(1);
          u_chip.hold_until = $realtime;
          while (cycle < base + delay)
            cycles(1);
          rx_rst_n[lane] = 1'b0;
          while (cycle < base + RELEASE_DELAY)
            cycles(1);
          rx_rst_n[lane] = 1'b1;
          drain();
          offset = gse_score_pkg::last_tuple_cycle - base;
          u_reg.read(REG_REPLAYS, replays_after);
          kept = (replays_after == replays_before);
          if (!kept)
            lost_total++;
          if (replays_after - replays_before > 1)
            fault($sformatf("reset_lane sweep: lane %0d delay %0d needed %0d replays", lane, delay,
                            replays_after - replays_before));

          // Check that the outcome changes once and the kept tuple keeps its cycle
          if (kept && keep_from[lane] < 0) begin
            keep_from[lane] = delay;
            tuple_offset[lane] = int'(offset);
          end else if (kept && offset != tuple_offset[lane]) begin
            fault($sformatf("reset_lane sweep: lane %0d delay %0d tuple %0d cycles after the answer, earlier %0d",
                            lane, delay, offset, tuple_offset[lane]));
          end else if (!kept && keep_from[lane] >= 0) begin
            fault($sformatf("reset_lane sweep: lane %0d frame lost at delay %0d after it was kept from delay %0d",
                            lane, delay, keep_from[lane]));
          end
        end

        span[lane] = tuple_offset[lane] - keep_from[lane];
        note($sformatf("reset_lane sweep: lane %0d keeps its frame from delay %0d, tuple %0d cycles after the answer",
                       lane, keep_from[lane], tuple_offset[lane]));
        if (keep_from[lane] <= FIRST_DELAY)
          fault($sformatf("reset_lane sweep: lane %0d kept its frame at every delay", lane));
      end

      for (int lane = 1; lane < 4; lane++)
        if (span[lane] != span[0])
          fault($sformatf("reset_lane sweep: lane %0d tuple %0d cycles after the first keeping reset, lane 0 %0d",
                          lane, span[lane], span[0]));
      u_chip.lane_mask = 4'hF;
      u_chip.hold_until = 0.0;
      settle_link();
      check_counters("reset_lane sweep", 0, 0);
      begin
        counters_t c;
        read_counters(c);
        if (c.drops != 0 || c.replays != 32'(lost_total))
          fault($sformatf("reset_lane sweep: DROPS %0d REPLAYS %0d, expected 0 and %0d", c.drops, c.replays,
                          lost_total));
      end
    end

    // Count bad and stale frames after the resets
    note("reset_lane: bad and stale frames on each lane after the resets");
    settle_link();
    clear_counters();
    for (int lane = 0; lane < 4; lane++) begin
      u_chip.lane_mask = 4'b0001 << lane;
      u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
    end
    u_chip.lane_mask = 4'hF;
    send_bad(4'hF, 3);
    random_traffic(60, 70);
    drain();
    settle_link();
    check_counters("reset_lane bad frames", 0);
  endtask

  task automatic test_clock_offset();
    counters_t c;
    start_up(0.990);
    settle_link();
    make_resident(64);
    clear_counters();

    // Stream misses with fast lanes
    note("clock_offset: misses at full rate with receive clocks at 0.990 ns");
    record(1);
    for (int i = 0; i < 1500; i++)
      push(chance(85) ? fresh_line() : any_resident(), chance(5));
    drain();
    record(0);
    $display("FIGURE miss_fast_rx_cycles_per_line %0.3f", steady_rate(100));
    settle_link();
    check_counters("clock_offset", 0);
    read_counters(c);
    if (c.replays != 0 || c.drops != 0)
      fault($sformatf("fast receive clocks: %0d replays and %0d drops on a healthy link", c.replays, c.drops));

    // Send a backlog on four lanes in step
    note("clock_offset: backlog of 40 answers sent in step on four lanes");
    for (int round = 0; round < 3; round++) begin
      clear_counters();
      u_chip.hold_until = $realtime + 150.0;
      for (int i = 0; i < 40; i++)
        push(fresh_line());
      drain();
      settle_link();
      check_counters("clock_offset backlog", 0);
      read_counters(c);
      if (c.replays != 0 || c.drops != 0)
        fault($sformatf("backlog in step on four lanes: %0d answers lost (%0d replays)", c.drops, c.replays));
    end

    // Keep the fill busy with stale frames on lanes 0 to 2 while lane 3 answers back to back
    // The four lanes run on one clock, aligned and reset together, so their frames complete in
    // the same cycles. A stale frame on lane 3 just before each round makes lane 3 the last in the
    // round robin, so where its next frame completes six cycles after the one before, it meets a
    // full hand-off register and is loaded a cycle late.
    note("clock_offset: 24 answers back to back on lane 3 served last, stale frames on lanes 0 to 2, all at 0.938 ns");
    section = "clock_offset lane 3 behind the fill";
    set_replay(40, 3);
    settle_link();
    for (int lane = 0; lane < 4; lane++)
      u_chip.rx_period[lane] = FASTEST_RECEIVE_NS;
    cycles(4);
    u_chip.align_lanes();
    cycles(4);
    pulse_lanes(4'hF, 10.0);
    cycles(30);
    clear_counters();
    for (int round = 0; round < 6; round++) begin
      logic [31:0] lines [$];
      int first_slot;
      u_chip.lane_mask = 4'b1000;
      u_chip.inject(8'hFF, 8'(random32()), random32());
      settle_link();
      u_chip.hold_until = 1.0e9;
      first_slot = random_below(512);
      for (int i = 0; i < 24; i++) begin
        lines.push_back(slot_line((first_slot + i * 13) % 512));
        push(lines[i]);
      end
      foreach (lines[i])
        wait_request(lines[i]);
      cycles(8);
      u_chip.hold_until = $realtime;
      for (int i = 0; i < 26; i++)
        for (int lane = 0; lane < 3; lane++)
          u_chip.schedule(8'hFF, 8'(random32()), random32(), $realtime, 4'b0001 << lane, 0);
      drain();
      settle_link();
    end
    section = "";
    u_chip.lane_mask = 4'hF;
    for (int lane = 0; lane < 4; lane++)
      u_chip.rx_period[lane] = 0.990;
    check_counters("clock_offset lane 3 behind the fill", 0);
    read_counters(c);
    note($sformatf("clock_offset lane 3 behind the fill: fills %0d, stale drops %0d, replays %0d",
                   c.fills, c.drops, c.replays));
    if (c.replays != 0 || c.fills != 6 * 24)
      fault($sformatf("lane 3 behind the fill: FILLS %0d REPLAYS %0d, expected %0d and 0, a frame was lost",
                      c.fills, c.replays, 6 * 24));
    set_replay(16, 3);
  endtask

  // Read the entries in use from STATUS
  task automatic expect_entries_busy(string phase, int count);
    logic [31:0] value;
    u_reg.read(REG_STATUS, value);
    if (value[15:8] !== 8'(count))
      fault($sformatf("%s: STATUS shows %0d entries in use, expected %0d", phase, value[15:8], count));
  endtask

  // Fill every miss-status entry and answer each one again while it is FILLED
  // An entry retires as soon as the walker starts on its line, so a first miss is filled while four hits
  // fill the egress queue with tup_tready low. Its waiter then holds the walker, and every later fill
  // stays FILLED until the sink runs again. A second answer for a FILLED entry must be dropped as stale,
  // and a FILLED entry must never be resent, however long it waits.
  task automatic test_entries();
    counters_t c;
    logic [31:0] first_line;
    logic [31:0] entry_lines [$];
    logic [15:0] keys [$];
    int first_slot;
    int owner [int];

    start_up();
    settle_link();
    make_resident(EGRESS_DEPTH);
    set_replay(16, 3);
    settle_link();
    clear_counters();

    // Fill the egress queue with hits and hold the walker on one waiter
    note("entries: tup_tready low, four hits in the egress queue, one miss holding the walker");
    section = "entries every entry filled";
    u_sink.hold_low = 1;
    foreach (resident[i])
      push(resident[i]);
    cycles(20);
    first_line = fresh_line();
    push(first_line);
    wait_request(first_line);
    settle_link();
    read_counters(c);
    if (c.hits != EGRESS_DEPTH || c.fills != 1)
      fault($sformatf("entries: HITS %0d FILLS %0d before the entries, expected %0d and 1", c.hits, c.fills,
                      EGRESS_DEPTH));
    expect_entries_busy("entries walker held", 0);

    // Allocate every entry with the answers held
    note($sformatf("entries: %0d misses to distinct sets, answers held", ENTRIES));
    u_chip.hold_until = 1.0e9;
    first_slot = random_below(512);
    for (int i = 0; i < ENTRIES; i++) begin
      entry_lines.push_back(slot_line((first_slot + i * 11) % 512));
      push(entry_lines[i]);
    end
    foreach (entry_lines[i])
      wait_request(entry_lines[i]);
    foreach (entry_lines[i]) begin
      keys.push_back(u_chip.line_key[entry_lines[i]]);
      if (owner.exists(int'(keys[i][15:8])))
        fault($sformatf("entries: entry %0d allocated for line %08h and line %08h", keys[i][15:8],
                        entry_lines[owner[int'(keys[i][15:8])]], entry_lines[i]));
      owner[int'(keys[i][15:8])] = i;
    end
    for (int entry = 0; entry < ENTRIES; entry++)
      if (!owner.exists(entry))
        fault($sformatf("entries: entry %0d not allocated by %0d misses", entry, ENTRIES));
    expect_entries_busy("entries allocated", ENTRIES);

    // Release the answers and wait for every fill
    note("entries: answers released, every entry filled with its waiter held");
    u_chip.hold_until = $realtime;
    settle_link();
    read_counters(c);
    if (c.fills != ENTRIES + 1 || c.drops != 0)
      fault($sformatf("entries: FILLS %0d DROPS %0d after the answers, expected %0d and 0", c.fills, c.drops,
                      ENTRIES + 1));
    expect_entries_busy("entries filled", ENTRIES);

    // Answer every FILLED entry again
    note("entries: second answer for every FILLED entry, each must be dropped");
    section = "entries second answers";
    foreach (keys[i])
      u_chip.inject(keys[i][15:8], keys[i][7:0], entry_lines[i]);
    settle_link();
    read_counters(c);
    note($sformatf("entries second answers: fills %0d drops %0d", c.fills, c.drops));
    if (c.fills != ENTRIES + 1 || c.drops != ENTRIES)
      fault($sformatf("entries second answers: FILLS %0d DROPS %0d, expected %0d and %0d, a FILLED entry took an answer",
                      c.fills, c.drops, ENTRIES + 1, ENTRIES));
    expect_entries_busy("entries second answers", ENTRIES);

    // Hold the waiters past the replay timeout
    note("entries: waiters held past the replay timeout of 16 ticks");
    cycles(16 * 16 + 64);
    read_counters(c);
    if (c.replays != 0 || c.requests != ENTRIES + 1)
      fault($sformatf("entries: REQUESTS %0d REPLAYS %0d while every entry was FILLED, expected %0d and 0",
                      c.requests, c.replays, ENTRIES + 1));
    expect_entries_busy("entries held", ENTRIES);
    section = "";

    // Release the waiters and check every line
    note("entries: tup_tready high, every waiter released");
    u_sink.hold_low = 0;
    drain();
    settle_link();
    if (gse_score_pkg::good_of(first_line) != 1)
      fault($sformatf("entries: first line %08h gave %0d good tuples, expected 1", first_line,
                      gse_score_pkg::good_of(first_line)));
    foreach (entry_lines[i])
      if (gse_score_pkg::good_of(entry_lines[i]) != 1 || gse_score_pkg::errors_of(entry_lines[i]) != 0)
        fault($sformatf("entries: entry %0d line %08h gave %0d good and %0d error tuples, expected 1 good",
                        keys[i][15:8], entry_lines[i], gse_score_pkg::good_of(entry_lines[i]),
                        gse_score_pkg::errors_of(entry_lines[i])));
    check_counters("entries", 0);
    expect_status_idle();
  endtask

  // STATUS.ERROR run

  localparam int SOURCE_FAIL = 4;
  localparam int FAIL_FIRST_OFFSET = 0;
  localparam int FAIL_LAST_OFFSET = 120;
  string source_name [5] = '{"lane 0", "lane 1", "lane 2", "lane 3", "failed entry"};
  logic [31:0] status_data [6] = '{32'h00000000, 32'hFFFFFFFF, 32'h01000000, 32'hFEFFFFFF, 32'h5A5AA5A5,
                                   32'h00800001};
  logic [7:0] other_address [18] = '{8'h00, 8'h04, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C,
                                     8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h48, 8'h88, 8'hC8};

  // Cause one error from a grid cycle, so that it is counted in the same cycle of each trial
  // The failed entry is a fresh line whose answers are all lost, so it fails at its first timeout.
  // That comes with the first prescaler tick after the send, and the tick's place on the grid
  // follows the cycles since the core reset, so the failure may be counted from offset 8 on and
  // its reads start at offset 0.
  task automatic error_on_grid(int source, output longint base);
    logic [31:0] line;
    if (source != SOURCE_FAIL) begin
      bad_frame_on_grid(source, base);
      return;
    end
    line = fresh_line();
    u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST;
    base = grid_anchor + COUNT_GRID * ((cycle - grid_anchor) / COUNT_GRID + 2);
    while (cycle < base)
      cycles(1);
    push(line);
  endtask

  function automatic bit error_shown(int source, logic [7:0] addr, logic [31:0] earlier, logic [31:0] value);
    if (addr == REG_STATUS)
      return value[24] != earlier[24];
    if (addr == REG_LANE_ERRORS)
      return value[8*source +: 8] != earlier[8*source +: 8];
    return value != earlier;
  endfunction

  task automatic quiet_link();
    drain();
    settle_link();
  endtask

  // Find the first access offset whose read sees the error of a source
  // STATUS is written before each trial, so that ERROR starts at 0.
  task automatic first_error_offset(int source, logic [7:0] addr, output int first);
    int seen [4];
    int start;
    int last;
    string label;
    label = $sformatf("error_bit offsets: %s, register %02h", source_name[source], addr);
    start = (source == SOURCE_FAIL) ? FAIL_FIRST_OFFSET : FIRST_OFFSET;
    last = (source == SOURCE_FAIL) ? FAIL_LAST_OFFSET : LAST_OFFSET;
    first = -1;
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] earlier;
      logic [31:0] value;
      longint base;
      quiet_link();
      if (addr == REG_STATUS)
        u_reg.write(REG_STATUS, random32());
      u_reg.read(addr, earlier);
      if (addr == REG_STATUS && earlier[24] !== 1'b0)
        fault($sformatf("%s: STATUS %08h after a write to STATUS on a quiet link", label, earlier));
      error_on_grid(source, base);
      seen[phase] = -1;
      for (int offset = start + phase; offset <= last && seen[phase] < 0; offset += 4) begin
        while (cycle < base + offset)
          cycles(1);
        u_reg.read(addr, value);
        if (error_shown(source, addr, earlier, value))
          seen[phase] = offset;
      end
      if (seen[phase] < 0 || seen[phase] == start + phase)
        fault($sformatf("%s: changed at offset %0d, outside the reads from %0d to %0d", label, seen[phase],
                        start + phase, last));
      else if (first < 0 || seen[phase] < first)
        first = seen[phase];
    end
    foreach (seen[phase])
      if (seen[phase] - first > 3)
        fault($sformatf("%s: first changed at offsets %0d %0d %0d %0d, not on one cycle", label,
                        seen[0], seen[1], seen[2], seen[3]));
  endtask

  // Write STATUS at the edge at which an error is counted, and one cycle later
  // The write one offset before the first read that sees the error takes effect at the error's own
  // edge, so ERROR must stay set. The write one offset later comes after the error and clears it.
  task automatic error_write_edge(int source, int first, string label);
    for (int offset = first - 1; offset <= first; offset++) begin
      logic [31:0] value;
      logic [31:0] data;
      longint base;
      quiet_link();
      u_reg.write(REG_STATUS, random32());
      data = status_data[random_below(6)];
      error_on_grid(source, base);
      while (cycle < base + offset)
        cycles(1);
      u_reg.write(REG_STATUS, data);
      quiet_link();
      u_reg.read(REG_STATUS, value);
      note($sformatf("%s: %s, STATUS written with %08h at offset %0d, %0d cycles from the error's edge, STATUS %08h",
                     label, source_name[source], data, offset, offset - first + 1, value));
      if (value[24] !== (offset < first))
        fault($sformatf("%s: %s, STATUS written at offset %0d, first read of the error at %0d, ERROR %0d expected %0d",
                        label, source_name[source], offset, first, value[24], offset < first));
    end
  endtask

  // Clear ERROR, then read the counter, then STATUS
  // The counter read always shows the error. Where the error came at or after the clear's edge,
  // ERROR must show it too, and where it came before, the clear must have taken it.
  task automatic error_firmware_order(int source, int first);
    logic [7:0] counter;
    counter = (source == SOURCE_FAIL) ? REG_FAILS : REG_LANE_ERRORS;
    for (int offset = first - 2; offset <= first; offset++) begin
      logic [31:0] earlier;
      logic [31:0] later;
      logic [31:0] status;
      longint base;
      quiet_link();
      u_reg.read(counter, earlier);
      error_on_grid(source, base);
      while (cycle < base + offset)
        cycles(1);
      u_reg.write(REG_STATUS, random32());
      u_reg.read(counter, later);
      u_reg.read(REG_STATUS, status);
      note($sformatf("error_bit firmware order: %s, clear at offset %0d, register %02h %08h then %08h, STATUS %08h",
                     source_name[source], offset, counter, earlier, later, status));
      if (!error_shown(source, counter, earlier, later))
        fault($sformatf("error_bit firmware order: %s, register %02h read after the clear at offset %0d misses the error",
                        source_name[source], counter, offset));
      if (status[24] !== (offset < first))
        fault($sformatf("error_bit firmware order: %s, clear at offset %0d, error counted from offset %0d, ERROR %0d expected %0d",
                        source_name[source], offset, first, status[24], offset < first));
    end
  endtask

  // Meet each error source with STATUS reads and writes on the grid
  task automatic error_timing(output int first [5]);
    set_replay(1, 0);
    quiet_link();
    clear_counters();
    grid_anchor = cycle;
    for (int source = 0; source < 5; source++) begin
      int counted;
      int flagged;
      logic [7:0] counter;
      counter = (source == SOURCE_FAIL) ? REG_FAILS : REG_LANE_ERRORS;
      first_error_offset(source, counter, counted);
      first_error_offset(source, REG_STATUS, flagged);
      note($sformatf("error_bit timing: %s, reads see the error in register %02h from offset %0d, in ERROR from %0d",
                     source_name[source], counter, counted, flagged));
      if (flagged != counted)
        fault($sformatf("error_bit timing: %s, ERROR first read at offset %0d, register %02h at %0d",
                        source_name[source], flagged, counter, counted));
      first[source] = counted;
      error_firmware_order(source, counted);
    end
    quiet_link();
    set_replay(16, 3);
    clear_counters();
  endtask

  // Hold every lane count at 255, then see each lane's next bad frame set ERROR
  // One lane, picked at random, is also timed and met with a STATUS write at the error's edge.
  task automatic error_saturated(int first [5]);
    logic [31:0] value;
    int lane;
    int flagged;
    quiet_link();
    clear_counters();
    send_bad(4'hF, 255, u_chip.DAMAGE_PARITY);
    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'hFFFFFFFF);
    for (lane = 0; lane < 4; lane++) begin
      logic [31:0] drops;
      u_reg.read(REG_DROPS, drops);
      clear_error(random32());
      expect_error($sformatf("error_bit saturated: lane %0d, STATUS written", lane), 0);
      send_bad(4'b0001 << lane, 1, u_chip.DAMAGE_PARITY);
      expect_error($sformatf("error_bit saturated: lane %0d, bad frame at 255", lane), 1);
      expect_drops($sformatf("error_bit saturated: lane %0d, bad frame at 255", lane), drops, 1);
    end
    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'hFFFFFFFF);

    lane = int'(random_below(4));
    first_error_offset(lane, REG_STATUS, flagged);
    note($sformatf("error_bit saturated: lane %0d at 255, reads see the error in ERROR from offset %0d, below 255 from %0d",
                   lane, flagged, first[lane]));
    if (flagged != first[lane])
      fault($sformatf("error_bit saturated: lane %0d at 255, ERROR from offset %0d, below 255 from %0d",
                      lane, flagged, first[lane]));
    error_write_edge(lane, first[lane], "error_bit saturated");
    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'hFFFFFFFF);
    quiet_link();
    check_counters("error_bit saturated", 0);
    clear_counters();
  endtask

  // Read STATUS in the first access after a core reset, which the port must take at once
  task automatic first_status_read(string label);
    logic [31:0] value;
    longint edge_number;
    u_reg.read(REG_STATUS, value);
    edge_number = u_reg.first_sample_cycle - release_cycle + 1;
    note($sformatf("%s: STATUS %08h in the first access, request sampled from rising edge %0d after the release",
                   label, value, edge_number));
    if (edge_number != 3)
      fault($sformatf("%s: first request sampled at rising edge %0d after the release, not the third", label,
                      edge_number));
    if (value !== STATUS_SWEEP)
      fault($sformatf("%s: STATUS %08h in the first access after the reset, expected %08h", label, value,
                      STATUS_SWEEP));
  endtask

  // Reset the core for exactly 8 cycles and read STATUS in the first access that must be taken
  // The reset falls and rises at falling edges of core_clk, or 20 ps before rising edges, and the
  // request is first sampled at the third rising edge after the release.
  task automatic shortest_core_reset(bit near_rise, logic [3:0] lanes);
    if (near_rise)
      before_core_edge(0.020);
    else
      cycles(1);
    core_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~lanes;
    if (near_rise)
      #(8.0 * period_ns);
    else
      cycles(8);
    core_rst_n = 1'b1;
    rx_rst_n = rx_rst_n | lanes;
    release_cycle = cycle;
    cycles(1);
    if (near_rise)
      first_status_read("error_bit reset released 20 ps before a rising edge");
    else
      first_status_read("error_bit reset released at a falling edge");
  endtask

  // Set and clear ERROR during the tag sweep
  // Every read compares the whole word, so init_busy shows that it came during the sweep.
  task automatic error_in_sweep(int lane);
    logic [31:0] data;
    string label;
    label = $sformatf("error_bit sweep: lane %0d", lane);
    cycles(20);
    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'h0);
    u_chip.inject_bad(lane, u_chip.DAMAGE_CRC);
    settle_link();
    note($sformatf("%s: bad frame sent, %0d cycles after the release", label, cycle - release_cycle));
    u_reg.expect_read(REG_STATUS, '1, STATUS_SWEEP | ERROR_BIT);
    u_reg.expect_read(REG_LANE_ERRORS, '1, 32'h1 << (8 * lane));
    data = status_data[random_below(6)];
    clear_error(data);
    u_reg.expect_read(REG_STATUS, '1, STATUS_SWEEP);
    u_chip.lane_mask = 4'b0001 << lane;
    u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
    u_chip.lane_mask = 4'hF;
    settle_link();
    u_reg.expect_read(REG_DROPS, '1, 32'd2);
    u_reg.expect_read(REG_STATUS, '1, STATUS_SWEEP);
    note($sformatf("%s: STATUS written with %08h, stale frame sent, last read %0d cycles after the release",
                   label, data, cycle - release_cycle));
  endtask

  // Wait for the end of the sweep
  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (idx_tready !== 1'b1 && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (idx_tready !== 1'b1)
      fault("error_bit: idx_tready never rose after the core reset");
    cycles(4);
  endtask

  task automatic test_error_bit();
    int first [5];
    logic [31:0] value;
    counters_t previous;
    counters_t latest;

    // Leave the reset that the run starts in after 8 cycles
    // The lanes stay in reset two cycles longer, because their clocks start up to 1.1 ns late.
    note("error_bit: core reset of 8 cycles from the start, STATUS in the first access that must be taken");
    u_chip.start(1.0);
    cycles(8);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    cycles(1);
    first_status_read("error_bit start");
    rx_rst_n = 4'hF;
    wait_sweep();
    settle_link();
    clear_counters();
    expect_status_idle();

    // Run traffic and frames that are no errors
    note("error_bit: no error from hits, misses, stale frames, header parity, a replay or a duplicate");
    set_replay(answer_ticks(), 3);
    clear_error(random32());
    make_resident(32);
    traffic(10, 80);
    random_traffic(200, 50);
    drain();
    traffic(0, 100);
    settle_link();
    expect_error("error_bit traffic", 0);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] drops;
      u_reg.read(REG_DROPS, drops);
      u_chip.lane_mask = 4'b0001 << lane;
      u_chip.inject(8'(ENTRIES + random_below(256 - ENTRIES)), 8'(random32()), random32());
      u_chip.lane_mask = 4'hF;
      u_chip.schedule(8'hFF, 8'(random32()), random32(), $realtime, 4'b0001 << lane, u_chip.DAMAGE_HEADER_PARITY);
      settle_link();
      expect_drops($sformatf("error_bit stale frame and header parity, lane %0d", lane), drops, 1);
      expect_error($sformatf("error_bit stale frame and header parity, lane %0d", lane), 0);
    end
    begin
      logic [31:0] line;
      logic [31:0] replays;
      logic [31:0] replays_before;
      u_reg.read(REG_REPLAYS, replays_before);
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_DROP_FIRST_SEND;
      push(line);
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_DUPLICATE;
      push(line);
      drain();
      settle_link();
      u_reg.read(REG_REPLAYS, replays);
      if (replays != replays_before + 32'd1)
        fault($sformatf("error_bit replay: REPLAYS %0d, expected %0d", replays, replays_before + 32'd1));
      expect_error("error_bit replay and duplicate", 0);
    end
    check_counters("error_bit no error", 0);

    // Send each damage on each lane alone
    note("error_bit: parity, CRC and truncated frames on each lane alone");
    for (int lane = 0; lane < 4; lane++) begin
      for (int damage = 1; damage <= 3; damage++) begin
        string phase;
        phase = $sformatf("error_bit lane %0d %s", lane, damage_name[damage]);
        clear_error(status_data[(lane + damage) % 6]);
        expect_error(phase, 0);
        send_bad(4'b0001 << lane, 1, damage);
        expect_error(phase, 1);
        expect_lane_errors(phase);
      end
    end
    check_counters("error_bit lanes", 0);

    // Fail an entry with three waiters
    note("error_bit: failed entry released with the error bit");
    set_replay(4, 1);
    settle_link();
    clear_counters();
    clear_error(random32());
    begin
      logic [31:0] line;
      line = fresh_line();
      u_chip.policy[line] = u_chip.POLICY_FAIL_FIRST;
      repeat (3)
        push(line);
      drain();
      settle_link();
      if (gse_score_pkg::errors_of(line) != 3)
        fault($sformatf("error_bit failed entry: line %08h gave %0d error tuples, expected 3", line,
                        gse_score_pkg::errors_of(line)));
    end
    expect_error("error_bit failed entry", 1);
    check_counters("error_bit failed entry", 1);
    set_replay(16, 3);

    // Read and write the other registers with ERROR set
    note("error_bit: reads of STATUS and writes elsewhere leave ERROR, a STATUS write leaves the other registers");
    expect_error("error_bit second read", 1);
    foreach (other_address[i]) begin
      u_reg.write(other_address[i], 32'hFFFFFFFF);
      expect_error($sformatf("error_bit after a write to %02h", other_address[i]), 1);
    end
    set_replay(9, 2);
    settle_link();
    clear_counters();
    random_traffic(60, 50);
    drain();
    settle_link();
    read_counters(previous);
    clear_error(32'hFFFFFFFF);
    read_counters(latest);
    if ({latest.hits, latest.allocs, latest.joins, latest.requests, latest.replays, latest.fills, latest.drops,
         latest.fails, latest.lane_errors} !== {previous.hits, previous.allocs, previous.joins, previous.requests,
         previous.replays, previous.fills, previous.drops, previous.fails, previous.lane_errors})
      fault("error_bit: a write to STATUS changed a counter");
    u_reg.expect_read(REG_REPLAY, 32'h0000073F, 32'h00000209);
    u_reg.expect_read(REG_ID, '1, ID_VALUE);
    expect_status_idle();
    set_replay(16, 3);
    check_counters("error_bit other registers", 0);

    // Meet every error source with STATUS accesses
    note("error_bit: ERROR against LANE_ERRORS and FAILS, STATUS written at the error's edge, clear then read");
    error_timing(first);

    note("error_bit: every lane count held at 255");
    error_saturated(first);

    // Reset lanes with ERROR set, and cut off bad frames with lane resets
    note("error_bit: lane resets leave ERROR, a bad frame cut off by a lane reset sets none");
    settle_link();
    clear_error(random32());
    send_bad(4'b0100, 1);
    expect_error("error_bit lane reset: bad frame on lane 2", 1);
    u_reg.read(REG_LANE_ERRORS, value);
    for (int lane = 0; lane < 5; lane++) begin
      logic [3:0] lanes;
      lanes = (lane < 4) ? 4'b0001 << lane : 4'hF;
      pulse_lanes(lanes, 10.0);
      cycles(30);
      expect_error($sformatf("error_bit lane reset: lanes %b reset", lanes), 1);
    end
    u_reg.expect_read(REG_LANE_ERRORS, '1, value);
    clear_error(random32());
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] drops;
      u_reg.read(REG_DROPS, drops);
      u_chip.inject_bad(lane, u_chip.DAMAGE_CRC, 17);
      wait_lane_beat(lane, 8);
      pulse_lanes(4'b0001 << lane, 10.0);
      settle_link();
      expect_drops($sformatf("error_bit lane %0d reset in a bad frame", lane), drops, 0);
      expect_error($sformatf("error_bit lane %0d reset in a bad frame", lane), 0);
    end
    u_reg.expect_read(REG_LANE_ERRORS, '1, value);

    // Reset the core with ERROR set, then set and clear it in the sweep
    note("error_bit: core resets of 8 cycles clear ERROR, errors and writes in the sweep");
    for (int round = 0; round < 2; round++) begin
      settle_link();
      send_bad(4'b0001 << (round + 1), 1);
      expect_error($sformatf("error_bit core reset %0d: before", round), 1);
      shortest_core_reset(round == 1, round == 1 ? 4'hF : 4'h0);
      error_in_sweep(round == 0 ? 3 : 0);
      wait_sweep();
      settle_link();
      expect_status_idle();
      u_reg.expect_read(REG_LANE_ERRORS, '1, 32'h1 << (8 * (round == 0 ? 3 : 0)));
    end

    // Reset the core in traffic
    note("error_bit: core resets in traffic after errors");
    for (int round = 0; round < 2; round++) begin
      settle_link();
      send_bad(4'b0001 << (2 * round), 1);
      expect_error($sformatf("error_bit core reset in traffic %0d: before", round), 1);
      traffic(10, 80);
      random_traffic(100, 60);
      cycles(40 + random_below(40));
      core_reset_now(round == 1 ? 4'hF : 4'h0, 1, fresh_line());
      traffic(0, 100);
      drain();
      settle_link();
      expect_error($sformatf("error_bit core reset in traffic %0d: after", round), 0);
    end
    settle_link();
    clear_counters();
    random_traffic(60, 60);
    drain();
    settle_link();
    check_counters("error_bit after", 0);
  endtask

  // Core reset around a request's launch edge

  // Record every change of tx_data in a trial, the value at the start first
  bit tx_watching = 0;
  realtime tx_change_times [$];
  logic [31:0] tx_change_values [$];

  always @(tx_data)
    if (tx_watching) begin
      tx_change_times.push_back($realtime);
      tx_change_values.push_back(tx_data);
    end

  function automatic void watch_tx(bit on);
    if (on) begin
      tx_change_times.delete();
      tx_change_values.delete();
      tx_change_times.push_back($realtime);
      tx_change_values.push_back(tx_data);
    end
    tx_watching = on;
  endfunction

  // Give the settled value of tx_data at a time, after every change in that time step
  function automatic logic [31:0] tx_value_at(realtime at);
    logic [31:0] value;
    value = 'x;
    foreach (tx_change_times[i])
      if (tx_change_times[i] <= at + 0.0001)
        value = tx_change_values[i];
    return value;
  endfunction

  localparam int TX_RESET_CYCLES = 8;
  localparam int TX_START_CYCLES = 400;
  localparam int TX_TARGET_DELAY = 4;
  localparam int TX_WATCH_CYCLES = 40;
  localparam int TX_EARLIEST = -8;
  localparam int TX_LATEST = 4;
  localparam real TX_EDGE_SKEW_NS = 0.001;

  logic [31:0] tx_marker_line;
  logic [31:0] tx_target_line;
  logic [63:0] tx_marker_word;
  logic [63:0] tx_target_word;
  int tx_marker_edge;
  int tx_launch_edge;
  longint tx_target_accept;
  realtime tx_origin;

  // Find the rising edge, counted from the origin, after which a word is on tx_data
  function automatic int tx_word_edge(logic [63:0] word);
    for (int index = 0; index < TX_WATCH_CYCLES; index++)
      if (tx_value_at(tx_origin + (real'(index) + 0.25) * period_ns) === word[31:0]
          && tx_value_at(tx_origin + (real'(index) + 0.75) * period_ns) === word[63:32])
        return index;
    return -1;
  endfunction

  // Give the cycle, counted from the origin, that holds a time, and its phase
  function automatic int tx_cycle_at(realtime at, output string phase);
    real position;
    int index;
    position = (at - tx_origin) / period_ns + 0.00001;
    index = int'($floor(position));
    phase = (position - real'(index) < 0.5) ? "high" : "low";
    return index;
  endfunction

  // Start a trial from a core reset and send the marker and target misses
  // Every trial releases its own reset at a falling edge and pushes at the same cycle after it, so both
  // requests take the same entries and generations and leave at the same edges. The pushes come a
  // quarter period after a rising edge, clear of the index driver's falling edge.
  task automatic reset_tx_traffic();
    drain();
    settle_link();
    core_rst_n = 1'b0;
    cycles(TX_RESET_CYCLES);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    while (cycle < release_cycle + TX_START_CYCLES)
      cycles(1);
    if (idx_tready !== 1'b1)
      fault($sformatf("reset_tx: idx_tready %b %0d cycles after the release", idx_tready, TX_START_CYCLES));

    @(posedge core_clk);
    tx_origin = $realtime;
    watch_tx(1);
    #(period_ns / 4.0);
    push(tx_marker_line);
    repeat (TX_TARGET_DELAY) @(posedge core_clk);
    #(period_ns / 4.0);
    push(tx_target_line);
  endtask

  // Find the launch edges in a trial without reset
  task automatic reset_tx_reference();
    logic [15:0] marker_key;
    logic [15:0] target_key;

    reset_tx_traffic();
    repeat (TX_WATCH_CYCLES) @(posedge core_clk);
    watch_tx(0);
    if (!u_chip.line_key.exists(tx_marker_line) || !u_chip.line_key.exists(tx_target_line)) begin
      fault($sformatf("reset_tx: no request for line %08h or %08h within %0d cycles", tx_marker_line,
                      tx_target_line, TX_WATCH_CYCLES));
      finish_run();
    end
    marker_key = u_chip.line_key[tx_marker_line];
    target_key = u_chip.line_key[tx_target_line];
    tx_marker_word = request_encode(marker_key[15:8], marker_key[7:0], tx_marker_line);
    tx_target_word = request_encode(target_key[15:8], target_key[7:0], tx_target_line);
    tx_marker_edge = tx_word_edge(tx_marker_word);
    tx_launch_edge = tx_word_edge(tx_target_word);
    tx_target_accept = u_index.last_accept_cycle - release_cycle;
    note($sformatf("reset_tx: without reset the marker word %016h (entry %0d gen %0d) leaves after edge %0d and the target word %016h (entry %0d gen %0d) after edge %0d of the origin, the target index taken %0d cycles after the release",
                   tx_marker_word, marker_key[15:8], marker_key[7:0], tx_marker_edge,
                   tx_target_word, target_key[15:8], target_key[7:0], tx_launch_edge, tx_target_accept));

    // Keep the marker clear of the earliest reset, and the target's push ahead of it
    if (tx_marker_edge < 0 || tx_launch_edge < 0) begin
      fault("reset_tx: the marker or target word was not found on tx_data in both phases");
      finish_run();
    end
    if (tx_launch_edge - tx_marker_edge < 1 - TX_EARLIEST / 4
        || tx_launch_edge + TX_EARLIEST / 4 <= TX_TARGET_DELAY) begin
      fault($sformatf("reset_tx: launch edges %0d and %0d leave no room for a reset %0d cycles before the target's",
                      tx_marker_edge, tx_launch_edge, -TX_EARLIEST / 4));
      finish_run();
    end
    drain();
  endtask

  // Drop core_rst_n at a quarter-period offset from the launch edge E and check the idle word
  // An offset on a clock edge drops the reset 1 ps after that edge. The edge then samples with the
  // reset still high and the simulator has no race between the two, so the cycle that starts at the
  // edge is the first of the reset. At half a period before E this makes the fall meet a low half
  // that the falling edge has just loaded.
  task automatic reset_tx_trial(int quarters);
    realtime launch;
    realtime fall;
    realtime fall_seen;
    realtime second;
    realtime release_at;
    realtime at;
    realtime time_now;
    realtime held;
    int first_cycle;
    int index;
    int samples;
    int changes;
    int faults_before;
    longint accepted;
    string phase;
    string label;
    logic [31:0] value;
    logic [31:0] previous;

    reset_tx_traffic();
    faults_before = gse_score_pkg::faults;
    launch = tx_origin + real'(tx_launch_edge) * period_ns;
    fall = launch + real'(quarters) * period_ns / 4.0;
    if (quarters % 2 == 0)
      fall += TX_EDGE_SKEW_NS;
    first_cycle = tx_launch_edge + ((quarters >= 0) ? quarters / 4 : -((3 - quarters) / 4));
    second = tx_origin + real'(first_cycle + 1) * period_ns;
    release_at = fall + real'(TX_RESET_CYCLES) * period_ns;
    label = $sformatf("reset_tx, fall at E%s%0d/4", (quarters < 0) ? "-" : "+", (quarters < 0) ? -quarters : quarters);

    // Drop the reset
    #(fall - $realtime);
    core_rst_n = 1'b0;
    fall_seen = $realtime;
    accepted = u_index.last_accept_cycle - release_cycle;

    // Sample both phases of every cycle from the second to the release
    samples = 0;
    index = first_cycle + 1;
    forever begin
      at = tx_origin + (real'(index) + 0.25) * period_ns;
      if (at >= release_at)
        break;
      #(at - $realtime);
      samples++;
      if (tx_data !== 32'h0)
        fault($sformatf("%s: cycle %0d of the reset, high phase, tx_data %08h", label, index - first_cycle + 1, tx_data));
      at += period_ns / 2.0;
      if (at >= release_at)
        break;
      #(at - $realtime);
      samples++;
      if (tx_data !== 32'h0)
        fault($sformatf("%s: cycle %0d of the reset, low phase, tx_data %08h", label, index - first_cycle + 1, tx_data));
      index++;
    end

    // Release the reset
    #(release_at - $realtime);
    core_rst_n = 1'b1;
    cycles(2);
    watch_tx(0);

    // Report every settled change from the second cycle to the release, except the fall to idle at its start
    changes = 0;
    for (int i = 1; i < tx_change_times.size(); i++) begin
      time_now = tx_change_times[i];
      if (time_now < second - 0.0001 || time_now > release_at - 0.0001)
        continue;
      if (i + 1 < tx_change_times.size() && tx_change_times[i + 1] < time_now + 0.0001)
        continue;
      previous = tx_value_at(time_now - 0.0005);
      value = tx_change_values[i];
      if (value === previous)
        continue;
      changes++;
      if (time_now < second + 0.0001 && value === 32'h0)
        continue;
      index = tx_cycle_at(time_now, phase);
      fault($sformatf("%s: cycle %0d of the reset, %s phase, tx_data changed from %08h to %08h at %0.3f ns",
                      label, index - first_cycle + 1, phase, previous, value, time_now));
    end

    // Check that the traffic repeated, and show what E launched
    if (tx_value_at(tx_origin + (real'(tx_marker_edge) + 0.25) * period_ns) !== tx_marker_word[31:0]
        || tx_value_at(tx_origin + (real'(tx_marker_edge) + 0.75) * period_ns) !== tx_marker_word[63:32])
      fault($sformatf("%s: marker word %016h not on tx_data after edge %0d, the traffic did not repeat",
                      label, tx_marker_word, tx_marker_edge));
    if (accepted != tx_target_accept)
      fault($sformatf("%s: target index taken %0d cycles after the release, not %0d, the traffic did not repeat",
                      label, accepted, tx_target_accept));
    value = tx_value_at(launch);
    held = -1.0;
    foreach (tx_change_times[i])
      if (held < 0.0 && tx_change_times[i] > launch + 0.0001)
        held = tx_change_times[i] - launch;
    if (held < 0.0)
      held = $realtime - launch;
    if (quarters >= 0 && value !== tx_target_word[31:0])
      fault($sformatf("%s: tx_data %08h after E, not the target's R[31:0] %08h, the traffic did not repeat",
                      label, value, tx_target_word[31:0]));
    note($sformatf("%s: core_rst_n fell %0.3f ns from E, %0d samples and %0d changes from the second cycle, target index taken %0d cycles after the release, marker %016h before the fall, tx_data %08h for %0.3f ns from E, %0d faults",
                   label, fall_seen - launch, samples, changes, accepted, tx_marker_word, value, held,
                   gse_score_pkg::faults - faults_before));
  endtask

  task automatic test_reset_tx();
    start_up();
    settle_link();
    tx_marker_line = fresh_line();
    tx_target_line = fresh_line();

    note("reset_tx: launch edges of the marker and target requests without reset");
    reset_tx_reference();

    note($sformatf("reset_tx: core_rst_n falls from %0d to %0d quarter periods from E, low for %0d cycles",
                   TX_EARLIEST, TX_LATEST, TX_RESET_CYCLES));
    for (int quarters = TX_EARLIEST; quarters <= TX_LATEST; quarters++)
      reset_tx_trial(quarters);

    // Run traffic after the last reset
    note("reset_tx: traffic after the resets");
    drain();
    settle_link();
    clear_counters();
    random_traffic(60, 50);
    drain();
    settle_link();
    check_counters("reset_tx after", 0);
  endtask

  // Run the selected test
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    #0.001;
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test, seed, period_ns));
    // Stop at once on a period that the bench cannot run at, before any stimulus
    if (!period_fits_grid())
      fault($sformatf("core_clk period %0.4f ns: 16 cycles are %0.3f ns, not a whole number of the %0.1f ns packing cycles of the 1.0 ns receive clock, which the 16-cycle grids of errors, hazards, reset_lane and error_bit rely on",
                      period_ns, 16.0 * period_ns, PACKING_NS));
    if (!period_drains_lanes())
      fault($sformatf("core_clk period %0.4f ns: above %0.4f ns, 4/3 of the fastest receive clock of the bench (%0.3f ns), so a lane at that clock overruns its elastic buffer, because the core side reads 8 beats of a lane in 3 cycles and the lane gives 2 a period",
                      period_ns, FASTEST_RECEIVE_NS * 4.0 / 3.0, FASTEST_RECEIVE_NS));
    if (!period_fits_grid() || !period_drains_lanes()) begin
      finish_run();
    end else begin
      check_vectors();

      case (test)
        "workload": begin
          cycle_limit = 40000;
          test_workload();
        end
        "basic": test_basic();
        "errors": test_errors();
        "hazards": test_hazards();
        "batches": test_batches();
        "reset_core": test_reset_core();
        "reset_lane": test_reset_lane();
        "scan_write": test_scan_write();
        "clock_offset": test_clock_offset();
        "entries": test_entries();
        "error_bit": test_error_bit();
        "reset_tx": test_reset_tx();
        default: fault($sformatf("unknown test %s", test));
      endcase
      drain();
      end_of_run();
      finish_run();
    end
  end

endmodule
