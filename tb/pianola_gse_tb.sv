// Pianola-GSE testbench

`timescale 1ns/1ps

module pianola_gse_tb;

  import gse_tb_pkg::*;

  // Clock and resets
  real period_ns = 1.25;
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
      u_reg.expect_read(REG_STATUS, 32'h1, 32'h1);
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

  // Counters

  longint base_accepted;
  longint base_requests;
  longint base_replays;
  longint base_allocations;
  longint base_frames;

  task automatic take_base();
    base_accepted = gse_score_pkg::accepted;
    base_requests = u_chip.requests;
    base_replays = u_chip.replays;
    base_allocations = u_chip.allocations;
    base_frames = u_chip.frames_counted;
  endtask

  task automatic clear_counters();
    for (int addr = 8'h10; addr <= 8'h2C; addr += 4)
      u_reg.write(8'(addr), random32());
    take_base();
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
  endtask

  task automatic expect_status_idle();
    u_reg.expect_read(REG_STATUS, 32'h00FFFF01, 32'h00800000);
  endtask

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
  // answer released in cycle r is chosen by the fill near cycle r + ANSWER_CHOICE_CYCLES, within a
  // cycle either way with the lane clock phase.
  localparam int SEND_SEEN_CYCLES = 4;
  localparam int ANSWER_CHOICE_CYCLES = 19;
  localparam int ENTRIES = 44;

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
    release_at = choice_cycle - ANSWER_CHOICE_CYCLES;
    if (release_at <= cycle)
      fault($sformatf("answer release for cycle %0d comes too late", choice_cycle));
    u_chip.hold_until = $realtime + real'(release_at - cycle) * period_ns;
    while (cycle < release_at)
      cycles(1);
  endtask

  // Find the next start of a receive period after a given time
  // Sixteen core cycles are 20 periods of a 1.0 ns receive clock, 40 beats and 15 elastic-buffer
  // pairs, so every frame released at such a start crosses to core_clk in the same number of
  // cycles. The half picosecond keeps the release clear of every lane edge.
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
    // completes 6 cycles after its last one while the fill still serves the other lanes.
    note("basic: four lanes deliver 40 answers back to back in step, receive clocks 0.94 to 1.00 ns");
    section = "basic lanes in step";
    foreach (step_periods[round]) begin
      logic [31:0] step_lines [$];
      int first_slot;
      for (int n = 0; n < 4; n++)
        u_chip.rx_period[n] = step_periods[round];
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
    u_reg.expect_read(REG_STATUS, 32'h00FFFF01, {8'h00, 8'd118, 8'd5, 8'h00});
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
    u_reg.write(8'h30, 32'hFFFFFFFF);
    u_reg.expect_read(8'h30, '1, 32'h0);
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
  // 8 cycles around the target, which covers the lane clock phase. A fill and a failure in
  // neighbouring cycles may end either way, so the waiters must only agree.
  task automatic answer_near_failure(string label, int distance);
    logic [31:0] line;
    set_replay(5, 1);
    settle_link();
    clear_counters();
    for (int round = 0; round < 8; round++) begin
      logic [15:0] key;
      longint resend_cycle;
      longint check_cycle;
      int offset;
      offset = distance + round - 4;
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
      release_answers(check_cycle + offset);
      drain();
      if (gse_score_pkg::good_of(line) == 2 && gse_score_pkg::errors_of(line) == 0)
        note($sformatf("%s: round %0d, answer released for a choice %0d cycles from the failure check (cycle %0d), line filled",
                       label, round, offset, check_cycle));
      else if (gse_score_pkg::good_of(line) == 0 && gse_score_pkg::errors_of(line) == 2)
        note($sformatf("%s: round %0d, answer released for a choice %0d cycles from the failure check (cycle %0d), entry failed",
                       label, round, offset, check_cycle));
      else
        fault($sformatf("%s: line %08h gave %0d good and %0d error tuples, expected 2 of one kind",
                        label, line, gse_score_pkg::good_of(line), gse_score_pkg::errors_of(line)));
    end
    settle_link();
    check_counters(label);
  endtask

  task automatic test_errors();
    logic [31:0] pool [$];
    logic [31:0] line;
    logic [31:0] keep;
    logic [31:0] stale_lines [$];
    counters_t c;

    start_up();
    set_replay(6, 3);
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

    // Exhaust the retries of one line
    note("errors: retries exhausted");
    section = "errors retries";
    set_replay(6, 1);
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
    set_replay(6, 3);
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
    set_replay(6, 1);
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
      set_replay(6, 1);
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
    note("errors: failure while two other entries fill back to back");
    set_replay(8, 0);
    clear_counters();
    section = "errors failure beside fills";
    if (tick_phase < 0)
      fault("errors failure beside fills: no resend seen yet to give the prescaler phase");
    for (int round = 0; round < 12; round++) begin
      logic [31:0] first;
      logic [31:0] second;
      longint check_cycle;
      int offset;
      offset = round % 6 - 3;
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
      release_answers(check_cycle - 1 + offset);
      drain();
      note($sformatf("errors failure beside fills: round %0d, answers released for a first choice %0d cycles from the failure check (cycle %0d, offsets -4 to 1 swept)",
                     round, offset - 1, check_cycle));
      if (gse_score_pkg::errors_of(line) != 2 || gse_score_pkg::good_of(first) != 1 || gse_score_pkg::good_of(second) != 1)
        fault($sformatf("failure beside fills: line %08h %0d error tuples, lines %08h and %08h %0d and %0d good tuples",
                        line, gse_score_pkg::errors_of(line), first, second,
                        gse_score_pkg::good_of(first), gse_score_pkg::good_of(second)));
    end
    section = "";
    settle_link();
    check_counters("errors failure beside fills", 12);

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
    set_replay(6, 3);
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
    for (int i = 0; i < 10; i++) begin
      held.push_back(fresh_line());
      u_chip.line_delay_ns[held[i]] = period_ns * real'(16 + 20 * i);
      push(held[i]);
    end
    cycles(24);
    core_reset_now(4'h0, 0, fresh_line());
    for (int i = 0; i < 12; i++)
      push(fresh_line());
    drain();
    settle_link();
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

  string guarded [8] = '{"fakeram_256x128 ce_in", "fakeram_256x128 we_in", "fakeram7_256x32 ce_in",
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
    set_replay(6, 3);
    settle_link();
    make_resident(64);

    // Reset every lane with the link quiet
    note("reset_lane: DROPS unchanged across a quiet reset of each lane");
    settle_link();
    clear_counters();
    for (int lane = 0; lane < 4; lane++) begin
      pulse_lanes(4'b0001 << lane, 10.0 + real'(lane) * period_ns);
      cycles(30);
    end
    read_counters(latest);
    if (latest.drops != 0)
      fault($sformatf("reset_lane quiet: DROPS %0d after quiet lane resets, expected 0", latest.drops));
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
    // Every event sits on a grid of 16 core cycles (20 ns), a whole number of lane clock periods
    // and of packing groups, so each trial of a lane sees the same frame timing. A frame is kept
    // when the reset reaches the core side after the fill chose it, so on every lane the kept
    // tuple leaves a fixed number of cycles after the first reset cycle that keeps the frame.
    note("reset_lane: reset swept cycle by cycle past a frame's hand-off on each lane");
    traffic(0, 100);
    set_replay(6, 3);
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
      default: fault($sformatf("unknown test %s", test));
    endcase
    drain();
    finish_run();
  end

endmodule
