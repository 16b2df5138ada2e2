// Testbench functions and constants

package gse_tb_pkg;

  localparam int ENTRIES_MAX = 48;
  localparam int BATCHES = 64;
  localparam int EGRESS_DEPTH = 4;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] ID_VALUE = 32'h47534501;
  localparam logic [31:0] REPLAY_RESET = 32'h00000310;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REPLAY = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_HITS = 8'h10;
  localparam logic [7:0] REG_ALLOCS = 8'h14;
  localparam logic [7:0] REG_JOINS = 8'h18;
  localparam logic [7:0] REG_REQUESTS = 8'h1C;
  localparam logic [7:0] REG_REPLAYS = 8'h20;
  localparam logic [7:0] REG_FILLS = 8'h24;
  localparam logic [7:0] REG_DROPS = 8'h28;
  localparam logic [7:0] REG_FAILS = 8'h2C;
  localparam logic [7:0] REG_LANE_ERRORS = 8'h30;

  // Random numbers for every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // Line address fields
  function automatic logic [7:0] line_set(logic [31:0] line);
    return line[8:1];
  endfunction

  function automatic logic line_bank(logic [31:0] line);
    return ^line[8:0];
  endfunction

  function automatic logic [8:0] line_slot(logic [31:0] line);
    return {line_bank(line), line_set(line)};
  endfunction

  // Line data pattern
  function automatic logic [31:0] data_word(logic [31:0] line, int beat);
    logic [31:0] x;
    x = line * 32'h9E3779B1 + 32'(beat) * 32'h85EBCA77 + 32'h2545F491;
    x ^= x >> 15;
    x = x * 32'h2C1B3C6D;
    x ^= x >> 12;
    x = x * 32'h297A2D39;
    x ^= x >> 15;
    return x;
  endfunction

  function automatic logic [511:0] line_data(logic [31:0] line);
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = data_word(line, k);
    return value;
  endfunction

  // Request word
  function automatic logic [7:0] request_check(logic [63:0] word);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 7; i++)
      check ^= word[8*i +: 8];
    return check;
  endfunction

  function automatic logic [63:0] request_encode(logic [7:0] entry, logic [7:0] gen, logic [31:0] line);
    logic [63:0] word;
    word = {8'h00, 7'h00, line, gen, entry, 1'b1};
    word[63:56] = request_check(word);
    return word;
  endfunction

  function automatic bit request_decode(logic [63:0] word, output logic [7:0] entry,
                                        output logic [7:0] gen, output logic [31:0] line);
    entry = word[8:1];
    gen = word[16:9];
    line = word[48:17];
    return word[0] === 1'b1 && word[55:49] === 7'h00 && word[63:56] === request_check(word);
  endfunction

  // Response frame
  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc ^= CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic parity_bit(logic [31:0] data, logic frame);
    return ~(^{data, frame});
  endfunction

  function automatic logic [31:0] header_word(logic [7:0] entry, logic [7:0] gen);
    return {16'h0000, gen, entry};
  endfunction

  // Build the 18 frame words
  function automatic void frame_words(logic [7:0] entry, logic [7:0] gen, logic [31:0] line,
                                      output logic [31:0] words [18]);
    logic [31:0] crc;
    words[0] = header_word(entry, gen);
    for (int k = 0; k < 16; k++)
      words[k+1] = data_word(line, k);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 17; i++)
      crc = crc_word(crc, words[i]);
    words[17] = crc;
  endfunction

  // Receive lane packing
  function automatic logic [137:0] pack_group(logic [32:0] b0, logic [32:0] b1, logic [32:0] b2,
                                              logic [32:0] b3, logic [3:0] perr);
    logic [45:0] w0;
    logic [45:0] w1;
    logic [45:0] w2;
    w0 = {1'b0, perr[0], b1[10:0], b0};
    w1 = {1'b0, perr[1], b2[21:0], b1[32:11]};
    w2 = {perr[3], perr[2], b3, b2[32:22]};
    return {w2, w1, w0};
  endfunction

endpackage
