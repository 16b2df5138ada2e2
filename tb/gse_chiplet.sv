// Feature-memory chiplet model

`timescale 1ns/1ps

module gse_chiplet (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_mode,
  input  logic [3:0]       rx_rst_n,
  input  logic [31:0]      tx_data,
  input  logic             tx_fclk,
  output logic [3:0]       rx_fclk,
  output logic [3:0][31:0] rx_data,
  output logic [3:0]       rx_frame,
  output logic [3:0]       rx_parity
);

  import gse_tb_pkg::*;

  // Answer policies of a line
  localparam int POLICY_NONE = 0;
  localparam int POLICY_FAIL_FIRST = 1;
  localparam int POLICY_FAIL_FIRST_STALE = 2;
  localparam int POLICY_DROP_FIRST_SEND = 3;
  localparam int POLICY_LATE_FIRST_SEND = 4;
  localparam int POLICY_DUPLICATE = 5;

  // Frame damage
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_PARITY = 1;
  localparam int DAMAGE_CRC = 2;
  localparam int DAMAGE_TRUNCATE = 3;
  localparam int DAMAGE_HEADER_PARITY = 4;

  typedef struct {
    real         due;
    logic [3:0]  lanes;
    logic [7:0]  entry;
    logic [7:0]  gen;
    logic [31:0] line;
    int          damage;
    int          beat;
    bit          filler;
  } answer_t;

  // Clocks
  real core_period = 1.0;
  real rx_period [4] = '{1.0, 1.0, 1.0, 1.0};
  real rx_phase [4];
  bit  started = 0;

  // Controls
  int  response_cycles = 32;
  real hold_until = 0.0;
  real extra_ns = 0.0;
  logic [3:0] lane_mask = 4'hF;
  logic [3:0] filler = 4'h0;
  logic [3:0] duplicate_lanes = 4'h0;
  int unsigned drop_percent = 0;
  int unsigned parity_percent = 0;
  int unsigned crc_percent = 0;
  int unsigned truncate_percent = 0;
  int unsigned duplicate_percent = 0;
  int unsigned late_percent = 0;
  int unsigned header_parity_percent = 0;
  int unsigned idle_header_percent = 0;
  real late_ns = 200.0;
  int  policy [logic [31:0]];
  real line_delay_ns [logic [31:0]];

  // Requests seen
  longint requests = 0;
  longint replays = 0;
  longint allocations = 0;
  int     sends [logic [15:0]];
  real    send_times [logic [15:0]][$];
  logic [31:0] send_line [logic [15:0]];
  logic [15:0] first_allocation [logic [31:0]];
  logic [15:0] line_key [logic [31:0]];
  logic [7:0] last_gen [ENTRIES_MAX];
  bit     gen_known [ENTRIES_MAX];
  real    core_up_time = 1.0e9;

  // Answers
  answer_t pending [$];
  answer_t stale_store [$];
  answer_t late_store [logic [15:0]];
  longint frames_counted = 0;
  longint frames_bad = 0;
  longint lane_bad [4] = '{0, 0, 0, 0};
  longint frames_sent = 0;
  longint filler_frames = 0;
  longint answers_dropped = 0;
  longint answers_damaged = 0;
  longint stale_injected = 0;
  longint scan_frames = 0;
  real    delivered_at [logic [15:0]];
  real    last_beat_time = 0.0;

  // Lanes
  logic [31:0] lane_words [4][18];
  logic        lane_flip [4][18];
  int          lane_length [4];
  int          lane_position [4];
  int          lane_driven [4];
  real         lane_drive_time [4];
  bit          lane_busy [4];
  logic [15:0] lane_key [4];
  logic [31:0] lane_line [4];
  real         lane_up_time [4] = '{0.0, 0.0, 0.0, 0.0};

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    rx_fclk = '0;
    rx_data = '0;
    rx_frame = '0;
    rx_parity = '1;
    for (int e = 0; e < ENTRIES_MAX; e++)
      gen_known[e] = 0;
    for (int n = 0; n < 4; n++) begin
      lane_busy[n] = 0;
      lane_driven[n] = -1;
    end
  end

  // Start the receive clocks
  function automatic void start(real period_ns);
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = period_ns;
      rx_phase[n] = $realtime + 0.1 + period_ns * real'(random_below(1000)) / 1000.0;
    end
    started = 1;
  endfunction

  // Keep answers in flight over a core reset
  always @(negedge core_rst_n) begin
    sends.delete();
    send_times.delete();
    send_line.delete();
    line_key.delete();
    first_allocation.delete();
    stale_store.delete();
    late_store.delete();
    for (int e = 0; e < ENTRIES_MAX; e++)
      gen_known[e] = 0;
    core_up_time = 1.0e9;
  end

  always @(posedge core_rst_n)
    core_up_time = $realtime + 4.0 * core_period;

  // Schedule one answer frame
  function automatic void schedule(logic [7:0] entry, logic [7:0] gen, logic [31:0] line, real due,
                                   logic [3:0] lanes, int damage, int beat = -1);
    answer_t answer;
    answer.due = due;
    answer.lanes = lanes;
    answer.entry = entry;
    answer.gen = gen;
    answer.line = line;
    answer.damage = damage;
    answer.beat = 0;
    answer.filler = 0;
    if (damage == DAMAGE_PARITY)
      answer.beat = 1 + random_below(17);
    else if (damage == DAMAGE_CRC)
      answer.beat = 1 + random_below(17);
    else if (damage == DAMAGE_TRUNCATE)
      answer.beat = 2 + random_below(15);
    if (beat >= 0)
      answer.beat = beat;
    pending.push_back(answer);
  endfunction

  function automatic logic [3:0] other_lane(logic [3:0] lanes);
    for (int i = 0; i < 4; i++)
      if (lanes != (4'b0001 << i) && lane_mask[i])
        return 4'b0001 << i;
    return lanes;
  endfunction

  function automatic void mark_may_fail(logic [31:0] line);
    gse_score_pkg::may_fail[line] = 1;
  endfunction

  // Answer a request
  function automatic void request(logic [7:0] entry, logic [7:0] gen, logic [31:0] line, real t_last);
    logic [15:0] key;
    real due;
    int rule;
    int damage;
    key = {entry, gen};
    requests++;
    send_times[key].push_back(t_last);
    if (entry >= ENTRIES_MAX) begin
      gse_score_pkg::fault($sformatf("request for entry %0d", entry));
      return;
    end

    // Check generations and replays
    if (sends.exists(key)) begin
      if (send_line[key] !== line)
        gse_score_pkg::fault($sformatf("entry %0d gen %0d sent for line %08h, then for %08h",
                                       entry, gen, send_line[key], line));
      sends[key]++;
      replays++;
    end else begin
      if (gen_known[entry] && gen !== 8'(last_gen[entry] + 1))
        gse_score_pkg::fault($sformatf("entry %0d allocated with gen %0d after gen %0d",
                                       entry, gen, last_gen[entry]));
      gen_known[entry] = 1;
      last_gen[entry] = gen;
      sends[key] = 1;
      send_line[key] = line;
      line_key[line] = key;
      allocations++;

      // Inject a kept stale answer
      foreach (stale_store[i]) begin
        if (stale_store[i].entry == entry && stale_store[i].gen != gen) begin
          stale_store[i].due = t_last + real'(response_cycles - 4) * core_period;
          pending.push_back(stale_store[i]);
          stale_store.delete(i);
          stale_injected++;
          break;
        end
      end
    end

    due = t_last + real'(response_cycles) * core_period + extra_ns;
    if (line_delay_ns.exists(line))
      due += line_delay_ns[line];

    // Apply the line policy
    rule = policy.exists(line) ? policy[line] : POLICY_NONE;
    if (rule != POLICY_NONE && !first_allocation.exists(line))
      first_allocation[line] = key;
    if (rule != POLICY_NONE && first_allocation[line] == key) begin
      case (rule)
        POLICY_FAIL_FIRST: begin
          mark_may_fail(line);
          answers_dropped++;
          return;
        end
        POLICY_FAIL_FIRST_STALE: begin
          mark_may_fail(line);
          answers_dropped++;
          if (sends[key] == 1) begin
            answer_t kept;
            kept.due = 0.0;
            kept.lanes = lane_mask;
            kept.entry = entry;
            kept.gen = gen;
            kept.line = line;
            kept.damage = DAMAGE_NONE;
            kept.beat = 0;
            kept.filler = 0;
            stale_store.push_back(kept);
          end
          return;
        end
        POLICY_DROP_FIRST_SEND: begin
          if (sends[key] == 1) begin
            answers_dropped++;
            return;
          end
        end
        POLICY_DUPLICATE: begin
          schedule(entry, gen, line, due + core_period,
                   (duplicate_lanes != 4'h0) ? duplicate_lanes : other_lane(lane_mask), DAMAGE_NONE);
        end
        POLICY_LATE_FIRST_SEND: begin
          if (sends[key] == 1) begin
            answer_t kept;
            kept.due = due;
            kept.lanes = lane_mask;
            kept.entry = entry;
            kept.gen = gen;
            kept.line = line;
            kept.damage = DAMAGE_NONE;
            kept.beat = 0;
            kept.filler = 0;
            late_store[key] = kept;
            return;
          end else if (late_store.exists(key)) begin
            // Send the held first answer
            late_store[key].due = t_last + 2.0 * core_period;
            pending.push_back(late_store[key]);
            late_store.delete(key);
          end
        end
        default: ;
      endcase
    end

    // Apply random damage
    if (chance(drop_percent)) begin
      mark_may_fail(line);
      answers_dropped++;
      return;
    end
    damage = DAMAGE_NONE;
    if (chance(parity_percent))
      damage = DAMAGE_PARITY;
    else if (chance(crc_percent))
      damage = DAMAGE_CRC;
    else if (chance(truncate_percent))
      damage = DAMAGE_TRUNCATE;
    else if (chance(header_parity_percent))
      damage = DAMAGE_HEADER_PARITY;
    if (damage != DAMAGE_NONE) begin
      mark_may_fail(line);
      answers_damaged++;
    end
    if (chance(late_percent))
      due += late_ns;
    schedule(entry, gen, line, due, lane_mask, damage);
    if (chance(duplicate_percent))
      schedule(entry, gen, line, due + core_period * real'(random_below(20)), other_lane(lane_mask),
               DAMAGE_NONE);
  endfunction

  // Check that the data pins move only at tx_fclk edges
  // The transmit constraints compare each data pin with the tx_fclk edge that the same core_clk edge
  // makes (a multicycle of 0 for setup and -1 for hold), which holds only if both move together.
  // The check waits for the end of the time step, because in a netlist the clock pin may settle a
  // few delta cycles after the data pins. A tx_fclk held still, as in a core reset, allows no move.
  realtime last_clock_edge = -1.0;

  always @(posedge tx_fclk or negedge tx_fclk) begin
    last_clock_edge = $realtime;
  end

  always @(tx_data) begin
    realtime moved;
    bit judged;
    moved = $realtime;
    judged = core_rst_n === 1'b1 && !gse_score_pkg::scan_active;
    #0.001;
    if (judged && core_rst_n === 1'b1 && !gse_score_pkg::scan_active && !$isunknown(tx_fclk)
        && last_clock_edge != moved)
      gse_score_pkg::fault($sformatf("tx_data moved at %0t, away from the tx_fclk edge at %0t",
                                     moved, last_clock_edge));
  end

  // Check that the transmit pins stay low in scan mode
  // Both pins are judged at every core_clk edge from one full cycle after scan_mode rises, once the
  // edge has settled, as in the check above.
  realtime scan_since = 0.0;
  longint scan_edges_checked = 0;

  always @(posedge scan_mode)
    scan_since = $realtime;

  always @(core_clk) begin
    bit judged;
    judged = scan_mode === 1'b1 && $realtime - scan_since >= core_period - 0.001;
    #0.001;
    if (judged && scan_mode === 1'b1) begin
      scan_edges_checked++;
      if (tx_fclk !== 1'b0 || tx_data !== 32'h0)
        gse_score_pkg::fault($sformatf("tx_fclk %b tx_data %08h at a core_clk edge while scan_mode is 1",
                                       tx_fclk, tx_data));
    end
  end

  // Decode request words
  // A word is taken only from a high phase that began after the last reset, because tx_fclk may
  // stay low through a core reset and start again some cycles after it. A word that scan_mode
  // meets is dropped, because the pins fall to 0 when it rises, even in the middle of a word.
  logic [31:0] low_half;
  bit high_seen = 0;

  always @(negedge core_rst_n)
    high_seen = 0;

  always @(posedge tx_fclk) begin
    #(core_period / 4.0);
    low_half = tx_data;
    high_seen = core_rst_n === 1'b1 && scan_mode === 1'b0;
  end

  always @(negedge tx_fclk) begin
    real t_fall;
    logic [63:0] word;
    logic [7:0] entry;
    logic [7:0] gen;
    logic [31:0] line;
    t_fall = $realtime;
    #(core_period / 4.0);
    word = {tx_data, low_half};
    if (core_rst_n === 1'b1 && scan_mode === 1'b0 && $realtime > core_up_time && high_seen) begin
      if ($isunknown(word))
        gse_score_pkg::fault($sformatf("request word unknown: %016h", word));
      else if (word[0] === 1'b0 && word !== 64'h0)
        gse_score_pkg::fault($sformatf("idle request word not zero: %016h", word));
      else if (word[0] === 1'b1) begin
        if (!request_decode(word, entry, gen, line))
          gse_score_pkg::fault($sformatf("request word with bad check or zero field: %016h", word));
        else
          request(entry, gen, line, t_fall);
      end
    end
    high_seen = 0;
  end

  // Load the next frame
  function automatic void load_frame(int n);
    int chosen;
    real now;
    answer_t answer;
    logic [31:0] words [18];
    logic [31:0] crc;
    now = $realtime + rx_period[n] / 4.0;
    chosen = -1;
    if (now >= hold_until) begin
      foreach (pending[i])
        if (pending[i].lanes[n] && pending[i].due <= now && (chosen < 0 || pending[i].due < pending[chosen].due))
          chosen = i;
    end
    if (chosen >= 0) begin
      answer = pending[chosen];
      pending.delete(chosen);
    end else if (filler[n]) begin
      answer.due = now;
      answer.lanes = 4'b0001 << n;
      answer.entry = 8'hFF;
      answer.gen = 8'(random32());
      answer.line = random32();
      answer.damage = DAMAGE_NONE;
      answer.beat = 0;
      answer.filler = 1;
      filler_frames++;
    end else begin
      return;
    end

    frame_words(answer.entry, answer.gen, answer.line, words);
    for (int i = 0; i < 18; i++) begin
      lane_words[n][i] = words[i];
      lane_flip[n][i] = 1'b0;
    end
    lane_length[n] = 18;
    // Follow a truncated frame
    if (answer.damage == DAMAGE_TRUNCATE) begin
      answer_t follow;
      follow = answer;
      follow.damage = DAMAGE_NONE;
      follow.lanes = 4'b0001 << n;
      follow.due = 0.0;
      pending.push_front(follow);
    end

    case (answer.damage)
      DAMAGE_PARITY: lane_flip[n][answer.beat] = 1'b1;
      DAMAGE_CRC: lane_words[n][answer.beat] ^= 32'h1 << random_below(32);
      DAMAGE_TRUNCATE: lane_length[n] = answer.beat;
      DAMAGE_HEADER_PARITY: lane_flip[n][0] = 1'b1;
      default: ;
    endcase
    if (answer.damage != DAMAGE_HEADER_PARITY)
      frames_counted++;
    if (answer.damage inside {DAMAGE_PARITY, DAMAGE_CRC, DAMAGE_TRUNCATE}) begin
      frames_bad++;
      lane_bad[n]++;
    end
    frames_sent++;
    if (scan_mode === 1'b1 && !answer.filler)
      scan_frames++;
    lane_position[n] = 0;
    lane_busy[n] = 1;
    lane_key[n] = answer.filler ? 16'hFFFF : {answer.entry, answer.gen};
    lane_line[n] = answer.line;
  endfunction

  // Drive the next beat
  function automatic void drive_beat(int n);
    logic [31:0] data;
    logic frame;
    logic parity;
    if (!lane_busy[n])
      load_frame(n);
    if (lane_busy[n]) begin
      // Allow errors for answers sent into a lane reset
      if (lane_key[n] != 16'hFFFF && (rx_rst_n[n] !== 1'b1 || core_rst_n !== 1'b1 || $realtime < lane_up_time[n]))
        mark_may_fail(lane_line[n]);
      lane_driven[n] = lane_position[n];
      data = lane_words[n][lane_position[n]];
      frame = (lane_position[n] == 0);
      parity = parity_bit(data, frame) ^ lane_flip[n][lane_position[n]];
      lane_position[n]++;
      if (lane_position[n] == lane_length[n]) begin
        lane_busy[n] = 0;
        last_beat_time = $realtime;
        if (lane_key[n] != 16'hFFFF)
          delivered_at[lane_key[n]] = $realtime;
      end
    end else begin
      lane_driven[n] = -1;
      data = random32();
      frame = 1'b0;
      parity = parity_bit(data, frame);
      if (chance(idle_header_percent)) begin
        // A header with bad parity outside a frame must be ignored
        frame = 1'b1;
        parity = ~parity_bit(data, frame);
      end
    end
    lane_drive_time[n] = $realtime;
    rx_data[n] = data;
    rx_frame[n] = frame;
    rx_parity[n] = parity;
  endfunction

  // Run the lane clocks and beats
  real next_rise [4];
  real rise_delay [4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always @(posedge rx_rst_n[n] or posedge core_rst_n)
      lane_up_time[n] = $realtime + 30.0;

    initial begin
      real next_edge;
      wait (started);
      next_edge = rx_phase[n];
      forever begin
        #(next_edge - $realtime);
        rx_fclk[n] = ~rx_fclk[n];
        #(rx_period[n] / 4.0);
        drive_beat(n);
        next_edge += rx_period[n] / 2.0;
        if (rx_fclk[n] == 1'b1) begin
          next_edge += rise_delay[n];
          rise_delay[n] = 0.0;
        end
        next_rise[n] = rx_fclk[n] ? next_edge + rx_period[n] / 2.0 : next_edge;
      end
    end
  end

  // Bring the rising edges of all lanes together
  // Each lane but the latest holds its clock high once for up to a period, which only slows it.
  // The lanes must run at one period.
  function automatic void align_lanes();
    real latest;
    latest = next_rise[0];
    for (int n = 1; n < 4; n++)
      if (next_rise[n] > latest)
        latest = next_rise[n];
    for (int n = 0; n < 4; n++)
      rise_delay[n] = latest - next_rise[n];
  endfunction

  // Find the earliest load threshold of the enabled lanes at or after a given time
  // A lane loads a held answer at a beat whose time plus a quarter period reaches hold_until. Beats
  // fall on whole picoseconds, so hold_until half a picosecond below a threshold lets that beat load
  // and no earlier one.
  function automatic real next_load(real after, output int lane);
    real best;
    best = -1.0;
    lane = -1;
    for (int n = 0; n < 4; n++) begin
      real threshold;
      if (!lane_mask[n])
        continue;
      if (rise_delay[n] != 0.0)
        gse_score_pkg::fault($sformatf("lane %0d beats predicted while its clock edge is being moved", n));
      threshold = lane_drive_time[n] + rx_period[n] / 4.0;
      while (threshold < after)
        threshold += rx_period[n] / 2.0;
      if (best < 0.0 || threshold < best) begin
        best = threshold;
        lane = n;
      end
    end
    return best;
  endfunction

  // Send a frame that answers no request
  function automatic void inject(logic [7:0] entry, logic [7:0] gen, logic [31:0] line);
    schedule(entry, gen, line, $realtime, lane_mask, DAMAGE_NONE);
  endfunction

  // Send a damaged frame for an entry that is never allocated, at a random beat unless one is given
  // The frame after a truncated one carries the same entry, so it is dropped as stale.
  function automatic void inject_bad(int lane, int damage, int beat = -1);
    schedule(8'hFF, 8'(random32()), random32(), $realtime, 4'b0001 << lane, damage, beat);
  endfunction

  // Queries for tests
  function automatic bit quiet();
    bit busy;
    busy = 0;
    for (int n = 0; n < 4; n++)
      if (lane_busy[n] && lane_key[n] != 16'hFFFF)
        busy = 1;
    return pending.size() == 0 && !busy;
  endfunction


endmodule
