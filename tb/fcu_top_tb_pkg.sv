package fcu_top_tb_pkg;

  localparam logic [15:0] LFSR_RESET      = 16'hACE1;
  localparam logic [31:0] LEVEL_MAP_RESET = 32'h0246_9BDF;
  localparam logic [19:0] THRESHOLD_RESET = 20'hF_FFFF;
  localparam logic [27:0] UNREPORTED_WORD = 28'hF00_0000;

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_COMMAND  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_SENT    = 2'd0;
  localparam logic [1:0] STATUS_OK      = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;
  localparam logic [1:0] STATUS_NO_NODE = 2'd3;

  // LOOKUP ARITHMETIC

  function automatic logic [15:0] lfsr_next(logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

  function automatic logic [3:0] weighted_pick(logic [63:0] word, logic [7:0] r, logic [9:0] dest);
    int total;
    int threshold;
    int prefix;

    total = 0;
    for (int b = 0; b < 16; b++) begin
      total += int'(word[4*b +: 4]);
    end
    if (total == 0) begin
      return dest[3:0];
    end

    threshold = (int'(r) * total) >> 8;
    prefix = 0;
    for (int b = 0; b < 16; b++) begin
      prefix += int'(word[4*b +: 4]);
      if (prefix > threshold) begin
        return 4'(b);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [63:0] replicate_weight(logic [3:0] weight);
    return {16{weight}};
  endfunction

  // TILE ARITHMETIC

  function automatic logic [3:0] parity_bits(logic [23:0] data);
    logic [3:0] bits;

    for (int j = 0; j < 4; j++) begin
      bits[j] = ^data[6*j +: 6];
    end
    return bits;
  endfunction

  function automatic logic [27:0] make_word(logic [19:0] average, logic [2:0] level, logic flag);
    logic [23:0] data;

    data = {flag, level, average};
    return {parity_bits(data), data};
  endfunction

  function automatic logic [2:0] level_count(logic [20:0] average, logic [139:0] thresholds);
    int count;

    count = 0;
    for (int i = 0; i < 7; i++) begin
      if ({1'b0, thresholds[20*i +: 20]} <= average) begin
        count++;
      end
    end
    return 3'(count);
  endfunction

  // Returns {parity error, report, new word}.
  function automatic logic [29:0] tile_sample(logic [27:0] word, logic [15:0] depth, logic [2:0] k,
                                              logic [19:0] hyst, logic [139:0] thresholds);
    logic [3:0]         wrong;
    logic [19:0]        target;
    logic [19:0]        average;
    logic [2:0]         stored_level;
    logic               flag;
    logic signed [21:0] diff;
    logic signed [21:0] step;
    logic [2:0]         rise;
    logic [2:0]         low;
    logic [2:0]         level;
    logic               unreported;

    wrong  = word[27:24] ^ parity_bits(word[23:0]);
    target = {depth, 4'b0000};

    // Reseed on a parity error
    if (wrong != 4'h0 && wrong != 4'hF) begin
      return {1'b1, 1'b1, make_word(target, level_count({1'b0, target}, thresholds), 1'b0)};
    end

    unreported = wrong == 4'hF;
    if (unreported) begin
      average      = '0;
      stored_level = '0;
      flag         = 1'b0;
    end else begin
      average      = word[19:0];
      stored_level = word[22:20];
      flag         = word[23];
    end

    // Averaging step
    diff    = $signed({2'b00, target}) - $signed({2'b00, average});
    step    = diff >>> k;
    average = 20'($signed({2'b00, average}) + step);

    // Level with hysteresis
    rise  = level_count({1'b0, average}, thresholds);
    low   = level_count({1'b0, average} + {1'b0, hyst}, thresholds);
    level = stored_level;
    if (rise > stored_level) begin
      level = rise;
      flag  = 1'b1;
    end else if (low < stored_level) begin
      level = low;
      flag  = 1'b0;
    end

    return {1'b0, unreported || level != stored_level, make_word(average, level, flag)};
  endfunction

  // RING HEADER

  function automatic logic [15:0] make_header(logic [1:0] op, logic [2:0] node, logic [8:0] address,
                                              logic [1:0] status = STATUS_SENT);
    return {op, node, status, address};
  endfunction

  // STIMULUS RANDOM SOURCE

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

endpackage
