module fcu_top_tb;

  import fcu_top_tb_pkg::*;

  // RUN SETTINGS

  localparam real    RING_PERIOD_NS = 4.987;  // 5 ns, detuned so that the clock phases drift
  localparam longint WINDOW_QUIET   = 10;       // update latency bound without contention
  localparam longint WINDOW_LIGHT   = 80;       // a few lookups on the bank, 16 cycles per operation at most
  // A cell can find 7 cells ahead of it (station, skid buffer, lane queue), each
  // with 4 port operations on its bank, and every operation may wait 16 cycles.
  localparam longint WINDOW_HEAVY   = 640;
  localparam longint WINDOW_FOREVER = 64'h0000_0100_0000_0000;
  localparam int     RING_TIMEOUT   = 600;      // ring cycles for one packet, a refill included
  localparam string  CASES          = "tests/cases/";

  string  test_name;
  real    period_ns;
  real    ring_period_ns;
  longint cycle_limit;
  int     errors;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   depth_valid;
  logic [383:0] depth_data;
  logic [3:0]   depth_ready;
  logic         rx_valid;
  logic [39:0]  rx_cell;
  logic         rx_ready;
  logic         lookup_valid;
  logic [9:0]   lookup_dest;
  logic         lookup_ready;
  logic         result_valid;
  logic [3:0]   result_bundle;
  logic         bcast_valid;
  logic [127:0] bcast_cell;
  logic         bcast_ready;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [15:0]  ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic [87:0]  scan_in;
  logic [87:0]  scan_out;

  fcu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .depth_valid    (depth_valid),
    .depth_data     (depth_data),
    .depth_ready    (depth_ready),
    .rx_valid       (rx_valid),
    .rx_cell        (rx_cell),
    .rx_ready       (rx_ready),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .lookup_ready   (lookup_ready),
    .result_valid   (result_valid),
    .result_bundle  (result_bundle),
    .bcast_valid    (bcast_valid),
    .bcast_cell     (bcast_cell),
    .bcast_ready    (bcast_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE

  longint cycle;                                // rising clk edges so far
  longint ring_cycle;                           // rising ring_clk edges so far
  event   core_sampled;
  event   ring_sampled;
  logic [31:0] stimulus_state;

  // Core reset tracking, in clk edges
  longint core_fall_cycle;
  longint core_rise_cycle;
  bit     depth_ready_seen [4];
  bit     rx_ready_seen;
  bit     lookup_ready_seen;

  // Ring reset tracking, in ring_clk edges
  longint ring_fall_cycle;
  longint ring_rise_cycle;
  int     ring_reset_count;
  bit     ring_ready_seen;

  // Drivers
  logic [95:0] depth_queue [4][$];
  logic [64:0] depth_expected [4][$];           // {from a case file, level beat}
  bit          depth_enable [4];
  bit          depth_taken [4];
  logic [39:0] rx_queue [$];
  bit          rx_enable;
  bit          rx_taken;
  int          rx_gap;
  longint      rx_last_accept;
  longint      rx_present_cycle;
  longint      rx_longest_wait;
  longint      rx_stall_cycles;
  logic [9:0]  lookup_queue [$];
  bit          lookup_enable;
  bit          lookup_taken;
  int          bcast_mode;                      // 0 hold low, 1 high, 2 random
  int          bcast_percent;
  logic [16:0] ring_flits [$];                  // {first, data}
  bit          ring_taken;
  int          ring_gap_limit;                  // idle ring cycles after a flit, at most
  int          ring_gap_left;

  // Background traffic
  bit          traffic_on;
  bit          traffic_cells;
  int          traffic_bank;                    // -1 spreads lookups, else holds them on one bank
  int          traffic_dest;                    // -1 random, else one destination
  logic [15:0] traffic_depth [4][256];

  // Tile mirror
  logic [27:0]  tile_word [4][256];
  logic [2:0]   tile_k [4][8];
  logic [19:0]  tile_hyst [4][8];
  logic [139:0] tile_thresholds [4][8];
  int           drop_count [4];
  int           parity_count [4];
  int           expected_levels [4][256][$];
  int           levels_expected;
  bit           fault_pending;
  int           fault_tile;
  int           fault_queue;
  int           fault_bit;

  // Link-selection mirror
  typedef struct {
    longint     edge_at;
    int         bundle;                         // -1 for every field
    logic [3:0] weight;
    longint     window;
  } update_t;

  typedef struct {
    longint     due;
    longint     read_edge;
    logic [9:0] dest;
    logic [7:0] r;
  } lookup_t;

  update_t     history [1024][$];
  logic [63:0] base_word [1024];
  logic [31:0] level_map;
  logic [15:0] lfsr;
  longint      update_window;
  lookup_t     lookups_pending [$];
  logic [39:0] recent_cells [$];
  bit          refill_armed;
  longint      refill_low_start;
  bit          refill_done;

  // Top mirror
  logic [31:0] scratch;
  longint      bcast_count;

  // Observations
  longint      last_rx_edge;
  longint      last_lookup_edge;
  logic [3:0]  last_result;
  longint      last_result_edge;
  longint      lookup_before_fall;
  longint      lookup_ready_low;
  longint      lookup_ready_samples;
  longint      depth_stall_cycles;
  longint      rx_accepted;
  int          released_with_traffic;           // core resets that ended with a cell and a lookup waiting

  // Measurement window
  longint      measure_start;
  longint      measure_end;
  longint      measure_depth_count [4];
  longint      measure_depth_first [4];
  longint      measure_depth_last [4];
  longint      measure_lookup_count;
  longint      measure_lookup_first;
  longint      measure_lookup_last;
  longint      measure_rx_count;
  longint      measure_rx_first;
  longint      measure_rx_last;

  // Ring master
  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
  } packet_t;

  packet_t     ring_returned [$];
  logic [16:0] ring_assembly [$];
  int          ring_outstanding;
  longint      ring_header_sent;
  longint      ring_longest_packet;
  bit          ring_loop_done;
  bit          ring_present_now;                // caller is at a falling ring_clk edge
  int          seed;

  typedef enum int {EXPECT_EXACT, EXPECT_ERROR, EXPECT_OK_OR_ERROR, EXPECT_LOST_OR_ANY} expect_t;

  // REPORTING

  function automatic void finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "fcu_top_tb %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d ring cycle %0d: %s", test_name, cycle, ring_cycle, message);
    $error("%s", message);
    if (errors >= 10) begin
      finish_run();
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state % limit;
  endfunction

  // TILE MIRROR

  function automatic void tile_mirror_reset();
    for (int t = 0; t < 4; t++) begin
      for (int q = 0; q < 256; q++) begin
        tile_word[t][q] = UNREPORTED_WORD;
        expected_levels[t][q].delete();
      end
      for (int p = 0; p < 8; p++) begin
        tile_k[t][p]          = '0;
        tile_hyst[t][p]       = '0;
        tile_thresholds[t][p] = {7{THRESHOLD_RESET}};
      end
      drop_count[t]   = 0;
      parity_count[t] = 0;
    end
    levels_expected = 0;
  endfunction

  function automatic logic [63:0] tile_mirror_beat(int t, logic [95:0] data);
    logic [63:0] beat;
    logic [23:0] sample;
    logic [7:0]  queue;
    logic [29:0] outcome;
    logic [27:0] word;
    logic [2:0]  priority_index;

    beat = '0;
    for (int slot = 0; slot < 4; slot++) begin
      sample = data[24*slot +: 24];
      queue  = sample[23:16];
      if (int'(queue[7:6]) != slot) begin
        if (drop_count[t] < 16'hFFFF) begin
          drop_count[t]++;
        end
        continue;
      end

      priority_index = queue[2:0];
      outcome = tile_sample(tile_word[t][queue], sample[15:0], tile_k[t][priority_index],
                            tile_hyst[t][priority_index], tile_thresholds[t][priority_index]);
      word = outcome[27:0];
      if (fault_pending && fault_tile == t && fault_queue == int'(queue)) begin
        word[fault_bit] = ~word[fault_bit];
        fault_pending   = 1'b0;
      end
      tile_word[t][queue] = word;

      if (outcome[29] && parity_count[t] < 16'hFFFF) begin
        parity_count[t]++;
      end
      if (outcome[28]) begin
        beat[16*slot +: 16] = {1'b1, queue, outcome[22:20], 4'b0000};
        expected_levels[t][queue].push_back(int'(outcome[22:20]));
        levels_expected++;
      end
    end
    return beat;
  endfunction

  // LINK-SELECTION MIRROR

  function automatic void link_mirror_reset();
    for (int d = 0; d < 1024; d++) begin
      history[d].delete();
      base_word[d] = replicate_weight(LEVEL_MAP_RESET[3:0]);
    end
    level_map = LEVEL_MAP_RESET;
    lfsr      = LFSR_RESET;
    lookups_pending.delete();
    recent_cells.delete();
    refill_armed = 1'b0;
  endfunction

  function automatic void link_update(int dest, int bundle, logic [3:0] weight, longint edge_at, longint window);
    update_t entry;
    update_t oldest;

    entry.edge_at = edge_at;
    entry.bundle  = bundle;
    entry.weight  = weight;
    entry.window  = window;
    history[dest].push_back(entry);

    // Fold entries that every pending and later read sees
    while (history[dest].size() > 1) begin
      oldest = history[dest][0];
      if (oldest.edge_at + oldest.window + 12 >= cycle) begin
        break;
      end
      if (oldest.bundle < 0) begin
        base_word[dest] = replicate_weight(oldest.weight);
      end else begin
        base_word[dest][4*oldest.bundle +: 4] = oldest.weight;
      end
      void'(history[dest].pop_front());
    end
    if (history[dest].size() > 200) begin
      fail($sformatf("bench history of destination %0d overflows", dest));
    end
  endfunction

  function automatic void link_mirror_cell(logic [39:0] received, longint edge_at);
    int bundle;
    int group;

    bundle = int'(received[34:31]);
    group  = int'(received[30:24]);
    for (int i = 0; i < 8; i++) begin
      link_update(8 * group + i, bundle, level_map[4*int'(received[3*i +: 3]) +: 4], edge_at, update_window);
    end
    recent_cells.push_back(received);
    if (recent_cells.size() > 2) begin
      void'(recent_cells.pop_front());
    end
  endfunction

  // The refill is placed where its long stretch of low lookup_ready began. The last
  // two cells accepted before it may still sit in the top receive station, so they
  // may land after the refill and stay either weight.
  function automatic void link_mirror_refill(longint start_edge);
    logic [3:0] weight;
    int         bundle;
    int         group;

    weight = level_map[3:0];
    for (int d = 0; d < 1024; d++) begin
      link_update(d, -1, weight, start_edge + 1, 0);
    end
    for (int c = 0; c < recent_cells.size(); c++) begin
      bundle = int'(recent_cells[c][34:31]);
      group  = int'(recent_cells[c][30:24]);
      for (int i = 0; i < 8; i++) begin
        link_update(8 * group + i, bundle, level_map[4*int'(recent_cells[c][3*i +: 3]) +: 4],
                    start_edge + 1, WINDOW_FOREVER);
      end
    end
    refill_done = 1'b1;
  endfunction

  function automatic bit lookup_matches(lookup_t request, logic [3:0] seen, output string detail);
    logic [15:0] candidates [16];
    bit          settled [16];
    update_t     entry;
    int          choices [16][$];
    int          index [16];
    longint      combinations;
    logic [63:0] word;
    int          dest;

    dest = int'(request.dest);
    for (int b = 0; b < 16; b++) begin
      candidates[b] = '0;
      settled[b]    = 1'b0;
    end

    for (int i = history[dest].size() - 1; i >= 0; i--) begin
      entry = history[dest][i];
      if (entry.edge_at >= request.read_edge) begin
        continue;
      end
      for (int b = 0; b < 16; b++) begin
        if ((entry.bundle < 0 || entry.bundle == b) && !settled[b]) begin
          candidates[b][entry.weight] = 1'b1;
          if (request.read_edge > entry.edge_at + entry.window) begin
            settled[b] = 1'b1;
          end
        end
      end
    end

    combinations = 1;
    detail = "";
    for (int b = 0; b < 16; b++) begin
      if (!settled[b]) begin
        candidates[b][base_word[dest][4*b +: 4]] = 1'b1;
      end
      for (int w = 0; w < 16; w++) begin
        if (candidates[b][w]) begin
          choices[b].push_back(w);
        end
      end
      combinations *= choices[b].size();
      detail = {detail, $sformatf(" %0d:%h", b, candidates[b])};
      index[b] = 0;
    end
    if (combinations > 65536) begin
      fail($sformatf("bench cannot enumerate %0d weight combinations for destination %0d", combinations, dest));
      return 1'b1;
    end

    for (longint n = 0; n < combinations; n++) begin
      for (int b = 0; b < 16; b++) begin
        word[4*b +: 4] = 4'(choices[b][index[b]]);
      end
      if (weighted_pick(word, request.r, request.dest) == seen) begin
        return 1'b1;
      end
      for (int b = 0; b < 16; b++) begin
        index[b]++;
        if (index[b] < choices[b].size()) begin
          break;
        end
        index[b] = 0;
      end
    end
    return 1'b0;
  endfunction

  // REGISTER MIRROR

  function automatic void mirror_core_reset();
    tile_mirror_reset();
    link_mirror_reset();
    scratch     = '0;
    bcast_count = 0;
  endfunction

  function automatic void ring_expect(logic [15:0] header, logic [31:0] data, output logic [1:0] status,
                                      output logic [31:0] read_data, output bit data_checked);
    logic [1:0] op;
    int         node;
    int         address;
    int         t;
    int         p;

    op        = header[15:14];
    node      = int'(header[13:11]);
    address   = int'(header[8:0]);
    status    = STATUS_ERROR;
    read_data = data;

    if (node > 5) begin
      status = STATUS_NO_NODE;
    end else if (op == OP_RESERVED) begin
      status = STATUS_ERROR;
    end else if (node == 0) begin
      if (op == OP_READ) begin
        status = STATUS_OK;
        case (address)
          0:       read_data = 32'h0000_01F0;
          1:       read_data = 32'(bcast_count);
          2:       read_data = scratch;
          default: status = STATUS_ERROR;
        endcase
      end else if (op == OP_WRITE && (address == 1 || address == 2)) begin
        status = STATUS_OK;
      end
    end else if (node <= 4) begin
      t = node - 1;
      p = (address >> 3) & 7;
      if (op == OP_READ) begin
        status = STATUS_OK;
        if (address == 0) begin
          read_data = 32'h0000_0104;
        end else if (address == 1) begin
          read_data = 32'(drop_count[t]);
        end else if (address == 2) begin
          read_data = 32'(parity_count[t]);
        end else if (address >= 'h100 && address < 'h140 && (address & 7) == 7) begin
          read_data = {5'b0, tile_k[t][p], 4'b0, tile_hyst[t][p]};
        end else if (address >= 'h100 && address < 'h140) begin
          read_data = {12'b0, tile_thresholds[t][p][20*(address & 7) +: 20]};
        end else begin
          status = STATUS_ERROR;
        end
      end else if (op == OP_WRITE && (address == 1 || address == 2 || (address >= 'h100 && address < 'h140))) begin
        status = STATUS_OK;
      end
    end else begin
      if (op == OP_READ) begin
        status = STATUS_OK;
        case (address)
          0:       read_data = 32'h0000_0100;
          1:       read_data = level_map;
          2:       read_data = {16'b0, lfsr};
          default: status = STATUS_ERROR;
        endcase
      end else if (op == OP_WRITE && address == 1) begin
        status = STATUS_OK;
      end else if (op == OP_COMMAND && address == 1) begin
        status = STATUS_OK;
      end
    end

    data_checked = !(op == OP_READ && status == STATUS_ERROR);
  endfunction

  function automatic void ring_apply(logic [15:0] header, logic [31:0] data);
    int node;
    int address;
    int t;
    int p;

    node    = int'(header[13:11]);
    address = int'(header[8:0]);
    if (header[15:14] != OP_WRITE) begin
      return;
    end

    if (node == 0) begin
      if (address == 1) begin
        bcast_count = 0;
      end else if (address == 2) begin
        scratch = data;
      end
    end else if (node <= 4) begin
      t = node - 1;
      p = (address >> 3) & 7;
      if (address == 1) begin
        drop_count[t] = 0;
      end else if (address == 2) begin
        parity_count[t] = 0;
      end else if ((address & 7) == 7) begin
        tile_k[t][p]    = data[26:24];
        tile_hyst[t][p] = data[19:0];
      end else begin
        tile_thresholds[t][p][20*(address & 7) +: 20] = data[19:0];
      end
    end else if (node == 5) begin
      level_map = data;
    end
  endfunction

  // CORE SAMPLING

  function automatic bit core_window();
    return cycle > core_fall_cycle && cycle <= core_fall_cycle + 3;
  endfunction

  function automatic bit core_held_in_reset();
    return (!rst_n && cycle > core_fall_cycle + 3) || (rst_n && cycle <= core_rise_cycle + 3);
  endfunction

  function automatic bit in_measure();
    return cycle >= measure_start && cycle <= measure_end;
  endfunction

  function automatic void sample_depth();
    logic [95:0] data;
    logic [64:0] expected;
    logic [63:0] beat;

    for (int t = 0; t < 4; t++) begin
      if (depth_valid[t] && !depth_ready[t]) begin
        depth_stall_cycles++;
      end
      if (!(depth_valid[t] && depth_ready[t])) begin
        continue;
      end

      data     = depth_queue[t].pop_front();
      expected = depth_expected[t].pop_front();
      depth_taken[t] = 1'b1;
      beat = tile_mirror_beat(t, data);
      if (expected[64] && expected[63:0] != beat) begin
        fail($sformatf("bench mirror and model disagree on tile %0d beat %h: %h against %h", t, data, beat, expected[63:0]));
      end

      if (in_measure()) begin
        if (measure_depth_count[t] == 0) begin
          measure_depth_first[t] = cycle;
        end
        measure_depth_last[t] = cycle;
        measure_depth_count[t]++;
      end
    end
  endfunction

  function automatic void sample_rx();
    logic [39:0] received;

    if (rx_valid && !rx_ready) begin
      rx_stall_cycles++;
    end
    if (!(rx_valid && rx_ready)) begin
      return;
    end
    received = rx_queue.pop_front();
    rx_taken = 1'b1;
    rx_last_accept = cycle;
    last_rx_edge   = cycle;
    rx_accepted++;
    if (cycle - rx_present_cycle > rx_longest_wait) begin
      rx_longest_wait = cycle - rx_present_cycle;
    end
    link_mirror_cell(received, cycle);

    if (in_measure()) begin
      if (measure_rx_count == 0) begin
        measure_rx_first = cycle;
      end
      measure_rx_last = cycle;
      measure_rx_count++;
    end
  endfunction

  function automatic void sample_lookup();
    lookup_t request;

    if (lookup_valid) begin
      lookup_ready_samples++;
      if (!lookup_ready) begin
        lookup_ready_low++;
      end
    end
    if (!lookup_ready && last_lookup_edge == cycle - 1) begin
      lookup_before_fall++;
    end
    if (!(lookup_valid && lookup_ready)) begin
      return;
    end

    request.dest      = lookup_queue.pop_front();
    request.due       = cycle + 9;
    request.read_edge = cycle + 2;
    request.r         = lfsr[7:0];
    lfsr = lfsr_next(lfsr);
    lookups_pending.push_back(request);
    lookup_taken     = 1'b1;
    last_lookup_edge = cycle;

    if (in_measure()) begin
      if (measure_lookup_count == 0) begin
        measure_lookup_first = cycle;
      end
      measure_lookup_last = cycle;
      measure_lookup_count++;
    end
  endfunction

  function automatic void sample_result();
    lookup_t request;
    string   detail;

    if (lookups_pending.size() > 0 && lookups_pending[0].due == cycle) begin
      request = lookups_pending.pop_front();
      if (result_valid !== 1'b1) begin
        fail($sformatf("no result for the lookup of destination %0d accepted at edge %0d", request.dest, request.due - 9));
      end else begin
        last_result      = result_bundle;
        last_result_edge = cycle;
        if (!lookup_matches(request, result_bundle, detail)) begin
          fail($sformatf("lookup of destination %0d (r %0d, accepted at edge %0d) returned bundle %0d; candidate weights%s",
                         request.dest, request.r, request.due - 9, result_bundle, detail));
        end
      end
    end else if (result_valid !== 1'b0) begin
      fail("result_valid without an accepted lookup 8 cycles before");
    end
  endfunction

  function automatic void sample_bcast();
    logic [15:0] slot;
    int          tile;
    int          queue;
    int          half_tile [2];
    int          valid_slots;
    int          level;

    if (bcast_valid !== 1'b1) begin
      if (bcast_valid !== 1'b0) begin
        fail("bcast_valid unknown");
      end
      return;
    end
    if (!bcast_ready) begin
      return;
    end

    bcast_count++;
    valid_slots  = 0;
    half_tile[0] = -1;
    half_tile[1] = -1;
    for (int j = 0; j < 8; j++) begin
      slot = bcast_cell[16*j +: 16];
      if (!slot[15]) begin
        if (slot != 16'h0000) begin
          fail($sformatf("unused broadcast slot %0d is %h", j, slot));
        end
        continue;
      end

      valid_slots++;
      tile  = int'(slot[14:13]);
      queue = int'(slot[12:5]);
      level = int'(slot[4:2]);
      if (slot[1:0] != 2'b00) begin
        fail($sformatf("broadcast slot %0d has reserved bits set: %h", j, slot));
      end
      if ((queue >> 6) != (j % 4)) begin
        fail($sformatf("broadcast slot %0d carries queue %h of another bank", j, queue));
      end
      if (half_tile[j / 4] >= 0 && half_tile[j / 4] != tile) begin
        fail($sformatf("broadcast cell half %0d mixes tiles: %h", j / 4, bcast_cell));
      end
      half_tile[j / 4] = tile;

      if (expected_levels[tile][queue].size() == 0) begin
        fail($sformatf("unexpected level %0d for tile %0d queue %h", level, tile, queue));
      end else begin
        int wanted = expected_levels[tile][queue].pop_front();
        levels_expected--;
        if (wanted != level) begin
          fail($sformatf("tile %0d queue %h reported level %0d, expected %0d", tile, queue, level, wanted));
        end
      end
    end
    if (valid_slots == 0) begin
      fail("broadcast cell without a valid slot");
    end
  endfunction

  function automatic void sample_readies();
    longint since_rise;

    since_rise = cycle - core_rise_cycle;
    if (core_held_in_reset()) begin
      if (depth_ready !== 4'b0000 || rx_ready !== 1'b0 || lookup_ready !== 1'b0) begin
        fail($sformatf("a ready is high in core reset (depth %b rx %b lookup %b)", depth_ready, rx_ready, lookup_ready));
      end
      if (bcast_valid !== 1'b0 || result_valid !== 1'b0) begin
        fail("an output valid is high in core reset");
      end
      return;
    end
    if (!rst_n) begin
      return;
    end

    // Initialization keeps the readies low
    for (int t = 0; t < 4; t++) begin
      if (depth_ready[t] === 1'b1) begin
        if (!depth_ready_seen[t] && since_rise <= 64) begin
          fail($sformatf("depth_ready[%0d] rose %0d cycles after the core reset, before the state words were written", t, since_rise));
        end
        depth_ready_seen[t] = 1'b1;
      end else if (!depth_ready_seen[t] && since_rise > 64 + 48) begin
        fail($sformatf("depth_ready[%0d] still low %0d cycles after the core reset", t, since_rise));
        depth_ready_seen[t] = 1'b1;
      end
    end
    if (rx_ready === 1'b1 && !rx_ready_seen) begin
      if (since_rise <= 256) begin
        fail($sformatf("rx_ready rose %0d cycles after the core reset, before the weights were written", since_rise));
      end
      rx_ready_seen = 1'b1;
    end
    if (lookup_ready === 1'b1 && !lookup_ready_seen) begin
      if (since_rise <= 256) begin
        fail($sformatf("lookup_ready rose %0d cycles after the core reset, before the weights were written", since_rise));
      end
      lookup_ready_seen = 1'b1;
    end
    if ((!rx_ready_seen || !lookup_ready_seen) && since_rise > 256 + 48) begin
      fail($sformatf("rx_ready or lookup_ready still low %0d cycles after the core reset", since_rise));
      rx_ready_seen     = 1'b1;
      lookup_ready_seen = 1'b1;
    end
  endfunction

  function automatic void sample_refill();
    if (!refill_armed) begin
      return;
    end
    if (lookup_ready) begin
      refill_low_start = -1;
      return;
    end
    if (refill_low_start < 0) begin
      refill_low_start = cycle;
    end
    if (cycle - refill_low_start == 20) begin
      link_mirror_refill(refill_low_start);
      refill_armed = 1'b0;
    end
  endfunction

  function automatic void sample_core();
    if (cycle > cycle_limit) begin
      fail("watchdog: the run took too long");
      finish_run();
    end

    // Transfers always leave the driver queues
    if (core_window()) begin
      for (int t = 0; t < 4; t++) begin
        if (depth_valid[t] && depth_ready[t]) begin
          void'(depth_queue[t].pop_front());
          void'(depth_expected[t].pop_front());
          depth_taken[t] = 1'b1;
        end
      end
      if (rx_valid && rx_ready) begin
        void'(rx_queue.pop_front());
        rx_taken = 1'b1;
      end
      if (lookup_valid && lookup_ready) begin
        void'(lookup_queue.pop_front());
        lookup_taken = 1'b1;
      end
      if (cycle == core_fall_cycle + 3) begin
        mirror_core_reset();
        depth_ready_seen  = '{default: 1'b0};
        rx_ready_seen     = 1'b0;
        lookup_ready_seen = 1'b0;
      end
      return;
    end

    if (cycle == core_rise_cycle + 1 && rx_valid && lookup_valid) begin
      released_with_traffic++;
    end

    sample_readies();
    if (core_held_in_reset() || !rst_n) begin
      return;
    end
    sample_result();
    sample_bcast();
    sample_depth();
    sample_rx();
    sample_lookup();
    sample_refill();
  endfunction

  // CORE DRIVERS

  function automatic void drive_core();
    for (int t = 0; t < 4; t++) begin
      if (!depth_valid[t] || depth_taken[t]) begin
        depth_taken[t] = 1'b0;
        depth_valid[t] = 1'b0;
        if (depth_enable[t] && depth_queue[t].size() > 0) begin
          depth_valid[t] = 1'b1;
          depth_data[96*t +: 96] = depth_queue[t][0];
        end
      end
    end

    if (!rx_valid || rx_taken) begin
      rx_taken = 1'b0;
      rx_valid = 1'b0;
      if (rx_enable && rx_queue.size() > 0 && cycle + 1 >= rx_last_accept + rx_gap) begin
        rx_valid = 1'b1;
        rx_cell  = rx_queue[0];
        rx_present_cycle = cycle + 1;
      end
    end

    if (!lookup_valid || lookup_taken) begin
      lookup_taken = 1'b0;
      lookup_valid = 1'b0;
      if (lookup_enable && lookup_queue.size() > 0) begin
        lookup_valid = 1'b1;
        lookup_dest  = lookup_queue[0];
      end
    end

    case (bcast_mode)
      0:       bcast_ready = 1'b0;
      1:       bcast_ready = 1'b1;
      default: bcast_ready = random_below(100) < bcast_percent;
    endcase
  endfunction

  // The program acts on core_sampled, after the outputs of an edge were read, and
  // the drivers apply its changes at the falling edge.
  always @(posedge clk) begin
    cycle = cycle + 1;
    sample_core();
    -> core_sampled;
  end

  always @(negedge clk) begin
    drive_core();
  end

  // RING SAMPLING AND DRIVER

  function automatic bit ring_window();
    return ring_cycle > ring_fall_cycle && ring_cycle <= ring_fall_cycle + 3;
  endfunction

  function automatic void sample_ring();
    packet_t packet;
    longint  since_rise;

    if (ring_window()) begin
      if (ring_in_valid && ring_in_ready) begin
        void'(ring_flits.pop_front());
        ring_taken = 1'b1;
      end
      if (ring_cycle == ring_fall_cycle + 3) begin
        ring_flits.delete();
        ring_assembly.delete();
        ring_returned.delete();
        ring_outstanding = 0;
        ring_ready_seen  = 1'b0;
        ring_taken       = 1'b1;
      end
      return;
    end

    // Ready during and after the ring reset
    since_rise = ring_cycle - ring_rise_cycle;
    if (!ring_rst_n || since_rise <= 9) begin
      if (ring_in_ready !== 1'b0) begin
        fail("ring_in_ready high in the ring reset or in the 8 ring cycles after it");
      end
      if (!ring_rst_n && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high in ring reset");
      end
    end else if (ring_in_ready === 1'b1) begin
      ring_ready_seen = 1'b1;
    end else if (!ring_ready_seen && since_rise > 16) begin
      fail($sformatf("ring_in_ready still low %0d ring cycles after the ring reset ended", since_rise));
      ring_ready_seen = 1'b1;
    end
    if (!ring_rst_n) begin
      return;
    end

    // Flits to the ring
    if (ring_in_valid && ring_in_ready) begin
      if (ring_in_first) begin
        ring_header_sent = ring_cycle;
      end
      void'(ring_flits.pop_front());
      ring_taken = 1'b1;
    end

    // Flits from the ring
    if (ring_out_valid === 1'b1) begin
      if (ring_outstanding == 0) begin
        fail($sformatf("ring flit %h returned with no packet outstanding", ring_out_data));
      end
      if (ring_out_first) begin
        if (ring_assembly.size() != 0) begin
          fail("ring header returned inside a packet");
        end
        ring_assembly.delete();
      end else if (ring_assembly.size() == 0) begin
        fail($sformatf("ring data flit %h returned without a header", ring_out_data));
        return;
      end
      ring_assembly.push_back({ring_out_first, ring_out_data});
      if (ring_assembly.size() == 3) begin
        packet.header = ring_assembly[0][15:0];
        packet.data   = {ring_assembly[2][15:0], ring_assembly[1][15:0]};
        ring_returned.push_back(packet);
        ring_assembly.delete();
        if (ring_cycle - ring_header_sent > ring_longest_packet) begin
          ring_longest_packet = ring_cycle - ring_header_sent;
        end
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end
  endfunction

  function automatic void drive_ring();
    if (ring_taken && ring_gap_limit > 0) begin
      ring_gap_left = int'(random_below(ring_gap_limit + 1));
    end
    if (!ring_in_valid || ring_taken) begin
      ring_taken    = 1'b0;
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      if (ring_gap_left > 0) begin
        ring_gap_left--;
      end else if (ring_flits.size() > 0) begin
        ring_in_valid = 1'b1;
        ring_in_first = ring_flits[0][16];
        ring_in_data  = ring_flits[0][15:0];
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    sample_ring();
    -> ring_sampled;
  end

  always @(negedge ring_clk) begin
    drive_ring();
  end

  // CLOCKS

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    ring_period_ns = RING_PERIOD_NS;
    ring_clk = 1'b0;
    #(1.3ns);
    forever begin
      #(ring_period_ns * 0.5ns);
      ring_clk = ~ring_clk;
    end
  end

  // PROGRAM HELPERS

  task automatic wait_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_sampled);
  endtask

  // With start_at_rise the drivers present their queued transfers from the first
  // cycle after the reset ends.
  task automatic core_reset_pulse(int length, bit start_at_rise = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    if (start_at_rise) begin
      enable_all(1'b1);
      drive_core();
    end
  endtask

  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_fall_cycle = ring_cycle;
    ring_reset_count++;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
  endtask

  task automatic wait_core_ready();
    int waited;

    waited = 0;
    while (!rst_n || cycle <= core_fall_cycle + 3 || !(rx_ready_seen && lookup_ready_seen && depth_ready_seen[0] &&
           depth_ready_seen[1] && depth_ready_seen[2] && depth_ready_seen[3])) begin
      @(core_sampled);
      waited++;
      if (waited > 2000) begin
        fail("the core did not become ready");
        return;
      end
    end
  endtask

  task automatic wait_ring_ready();
    int waited;

    waited = 0;
    while (!ring_ready_seen || !ring_rst_n || ring_in_ready !== 1'b1) begin
      @(ring_sampled);
      waited++;
      if (waited > 200) begin
        fail("the ring did not become ready");
        return;
      end
    end
  endtask

  task automatic power_on(int core_length, int ring_length);
    fork
      begin
        repeat (core_length) @(negedge clk);
        rst_n = 1'b1;
        core_rise_cycle = cycle;
      end
      begin
        repeat (ring_length) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise_cycle = ring_cycle;
      end
    join
    wait_core_ready();
    wait_ring_ready();
  endtask

  function automatic bit core_busy();
    return depth_queue[0].size() + depth_queue[1].size() + depth_queue[2].size() + depth_queue[3].size() > 0 ||
           rx_queue.size() > 0 || lookup_queue.size() > 0 || lookups_pending.size() > 0 || levels_expected > 0 ||
           depth_valid != 4'b0000 || rx_valid || lookup_valid;
  endfunction

  // Waits until every queued transfer is done and every expected output has come.
  task automatic drain(int limit);
    int waited;

    waited = 0;
    while (core_busy()) begin
      @(core_sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timed out: %0d levels not broadcast, %0d lookups pending, %0d cells and %0d lookups queued",
                       levels_expected, lookups_pending.size(), rx_queue.size(), lookup_queue.size()));
        clear_queues();
        return;
      end
    end
    wait_cycles(16);
  endtask

  function automatic void enable_all(bit on);
    depth_enable  = '{default: on};
    rx_enable     = on;
    lookup_enable = on;
  endfunction

  // Stops the drivers once their held transfers are done, then empties their queues.
  task automatic stop_drivers();
    int waited;

    traffic_on = 1'b0;
    enable_all(1'b0);
    waited = 0;
    while (depth_valid != 4'b0000 || rx_valid || lookup_valid) begin
      @(core_sampled);
      waited++;
      if (waited > 2000) begin
        fail("a held transfer was never accepted");
        return;
      end
    end
    clear_queues();
  endtask

  function automatic void clear_queues();
    for (int t = 0; t < 4; t++) begin
      if (!depth_valid[t]) begin
        depth_queue[t].delete();
        depth_expected[t].delete();
      end
    end
    if (!rx_valid) begin
      rx_queue.delete();
    end
    if (!lookup_valid) begin
      lookup_queue.delete();
    end
  endfunction

  function automatic void push_beat(int t, logic [95:0] beat);
    depth_queue[t].push_back(beat);
    depth_expected[t].push_back('0);
  endfunction

  function automatic logic [39:0] make_cell(int bundle, int group, logic [23:0] levels);
    return {5'b0, 4'(bundle), 7'(group), levels};
  endfunction

  function automatic logic [23:0] same_levels(int level);
    return {8{3'(level)}};
  endfunction

  // RING MASTER

  task automatic ring_transfer(logic [15:0] header, logic [31:0] data, output packet_t returned, output bit lost);
    int resets;
    int waited;

    resets = ring_reset_count;
    lost   = 1'b0;
    ring_returned.delete();
    ring_outstanding = 1;
    ring_flits.push_back({1'b1, header});
    ring_flits.push_back({1'b0, data[15:0]});
    ring_flits.push_back({1'b0, data[31:16]});
    if (ring_present_now) begin
      ring_present_now = 1'b0;
      drive_ring();
    end

    waited = 0;
    while (ring_returned.size() == 0) begin
      @(ring_sampled);
      waited++;
      if (ring_reset_count != resets && ring_cycle > ring_fall_cycle + 3) begin
        lost = 1'b1;
        return;
      end
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("ring packet %h %h did not return", header, data));
        ring_flits.delete();
        ring_outstanding = 0;
        lost = 1'b1;
        return;
      end
    end
    returned = ring_returned.pop_front();
    ring_outstanding = 0;
  endtask

  task automatic ring_access(logic [15:0] header, logic [31:0] data, expect_t mode, output packet_t returned,
                             output bit lost);
    logic [1:0]  status;
    logic [31:0] read_data;
    bit          data_checked;
    logic [1:0]  seen_status;

    ring_transfer(header, data, returned, lost);
    if (lost) begin
      if (mode != EXPECT_LOST_OR_ANY) begin
        fail($sformatf("ring packet %h %h lost", header, data));
      end
      return;
    end

    seen_status = returned.header[10:9];
    if ({returned.header[15:11], returned.header[8:0]} != {header[15:11], header[8:0]}) begin
      fail($sformatf("ring header %h returned as %h", header, returned.header));
    end
    if (header[15:14] != OP_READ && returned.data != data) begin
      fail($sformatf("ring packet %h returned data %h for %h", header, returned.data, data));
    end

    ring_expect(header, data, status, read_data, data_checked);
    case (mode)
      EXPECT_EXACT: begin
        if (seen_status != status) begin
          fail($sformatf("ring packet %h %h returned status %0d, expected %0d", header, data, seen_status, status));
        end else if (data_checked && returned.data != read_data) begin
          fail($sformatf("ring packet %h returned data %h, expected %h", header, returned.data, read_data));
        end
        if (seen_status == STATUS_OK) begin
          ring_apply(header, data);
        end
      end
      EXPECT_ERROR: begin
        if (seen_status != (header[13:11] > 5 ? STATUS_NO_NODE : STATUS_ERROR)) begin
          fail($sformatf("ring packet %h returned status %0d while its core was not ready", header, seen_status));
        end
      end
      default: begin
        if (header[13:11] <= 5 && seen_status != STATUS_OK && seen_status != STATUS_ERROR) begin
          fail($sformatf("ring packet %h returned status %0d", header, seen_status));
        end
      end
    endcase
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data);
    packet_t returned;
    bit      lost;

    ring_access(make_header(OP_WRITE, 3'(node), 9'(address)), data, EXPECT_EXACT, returned, lost);
    if (!lost && returned.header[10:9] != STATUS_OK) begin
      fail($sformatf("ring write to node %0d address %h failed", node, address));
    end
  endtask

  task automatic ring_read(int node, int address);
    packet_t returned;
    bit      lost;

    ring_access(make_header(OP_READ, 3'(node), 9'(address)), 32'h0, EXPECT_EXACT, returned, lost);
  endtask

  task automatic ring_read_value(int node, int address, output logic [31:0] value);
    packet_t returned;
    bit      lost;

    ring_access(make_header(OP_READ, 3'(node), 9'(address)), 32'h0, EXPECT_OK_OR_ERROR, returned, lost);
    value = returned.data;
    if (lost || returned.header[10:9] != STATUS_OK) begin
      fail($sformatf("ring read of node %0d address %h failed", node, address));
    end
  endtask

  function automatic void arm_refill();
    refill_armed     = 1'b1;
    refill_low_start = -1;
    refill_done      = 1'b0;
  endfunction

  // The mirror places the refill where lookup_ready went low for it.
  task automatic refill_command();
    packet_t returned;
    bit      lost;

    ring_access(make_header(OP_COMMAND, 3'd5, 9'd1), 32'h0, EXPECT_EXACT, returned, lost);
    if (!lost && returned.header[10:9] != STATUS_OK) begin
      fail("REFILL failed");
    end
    if (refill_armed) begin
      fail("lookup_ready did not stay low while the refill ran");
      link_mirror_refill(cycle);
      refill_armed = 1'b0;
    end
  endtask

  task automatic refill(logic [31:0] map);
    ring_write(5, 1, map);
    arm_refill();
    refill_command();
  endtask

  // CASE FILES

  logic [255:0] tile_vectors [0:1023];
  logic [95:0]  pick_vectors [0:1023];
  logic [15:0]  lfsr_vectors [0:1023];
  logic [127:0] ring_vectors [0:1023];
  logic [47:0]  config_packets [0:1023];
  logic [95:0]  depth_beats [0:32767];
  logic [63:0]  level_beats [0:32767];
  logic [39:0]  cell_entries [0:4095];
  logic [15:0]  lookup_entries [0:8191];

  // The bench's own arithmetic must agree with the reference model.
  task automatic check_arithmetic();
    logic [29:0]  outcome;
    logic [255:0] v;
    logic [15:0]  s;

    tile_vectors[0] = '0;
    $readmemh({CASES, "tile_vectors.hex"}, tile_vectors);
    $readmemh({CASES, "pick_vectors.hex"}, pick_vectors);
    $readmemh({CASES, "lfsr_sequence.hex"}, lfsr_vectors);
    if (tile_vectors[0] == '0 || lfsr_vectors[0] != LFSR_RESET) begin
      fail("arithmetic case files are missing");
    end
    if (tile_vectors[0][27:0] != UNREPORTED_WORD) begin
      fail($sformatf("the initialized state word is %h in the model", tile_vectors[0][27:0]));
    end

    for (int i = 0; i < 600; i++) begin
      v = tile_vectors[i];
      outcome = tile_sample(v[27:0], v[43:28], v[49:47], v[69:50], v[209:70]);
      if (outcome != v[239:210]) begin
        fail($sformatf("tile vector %0d: bench gives %h, model %h", i, outcome, v[239:210]));
      end
    end
    for (int i = 0; i < 600; i++) begin
      if (weighted_pick(pick_vectors[i][63:0], pick_vectors[i][71:64], pick_vectors[i][81:72]) != pick_vectors[i][85:82]) begin
        fail($sformatf("pick vector %0d disagrees with the model", i));
      end
    end
    s = LFSR_RESET;
    for (int i = 0; i < 1024; i++) begin
      if (s != lfsr_vectors[i]) begin
        fail($sformatf("LFSR state %0d is %h, model %h", i, s, lfsr_vectors[i]));
      end
      s = lfsr_next(s);
    end
  endtask

  task automatic configure_from_file(string name);
    int count;

    config_packets[0] = '0;
    $readmemh({CASES, name}, config_packets);
    count = int'(config_packets[0]);
    if (count == 0) begin
      fail({"no configuration in ", name});
    end
    for (int i = 1; i <= count; i++) begin
      ring_write(int'(config_packets[i][13:11]), int'(config_packets[i][8:0]), config_packets[i][47:16]);
    end
  endtask

  task automatic load_beats(string depth_name, string level_name);
    int count;

    depth_beats[0] = '0;
    $readmemh({CASES, depth_name}, depth_beats);
    $readmemh({CASES, level_name}, level_beats);
    count = int'(depth_beats[0]);
    if (count == 0 || count != int'(level_beats[0])) begin
      fail({"bad beat files ", depth_name});
    end
    for (int i = 1; i <= count; i++) begin
      depth_queue[(i - 1) % 4].push_back(depth_beats[i]);
      depth_expected[(i - 1) % 4].push_back({1'b1, level_beats[i]});
    end
  endtask

  // BACKGROUND TRAFFIC

  // Priority 7 carries no traffic, so the reset runs can write its registers at any time.
  function automatic logic [95:0] random_beat(int t);
    logic [95:0] beat;
    logic [7:0]  queue;
    int          roll;

    for (int slot = 0; slot < 4; slot++) begin
      queue = {2'(slot), 6'(random_below(64))};
      if (queue[2:0] == 3'd7) begin
        queue[2:0] = 3'(random_below(7));
      end
      roll = int'(random_below(100));
      if (roll < 10) begin
        traffic_depth[t][queue] = 16'(random_below(400));
      end else if (roll < 60) begin
        traffic_depth[t][queue] = 16'(int'(traffic_depth[t][queue]) + int'(random_below(9)) - 4);
      end
      beat[24*slot +: 24] = {queue, traffic_depth[t][queue]};
      if (roll < 2) begin
        beat[24*slot + 22 +: 2] = 2'(slot + 1);
      end
    end
    return beat;
  endfunction

  function automatic logic [9:0] random_dest();
    logic [9:0] dest;

    if (traffic_dest >= 0) begin
      return 10'(traffic_dest);
    end
    dest = 10'(random_below(1024));
    if (traffic_bank >= 0) begin
      dest[1:0] = 2'(traffic_bank);
    end
    return dest;
  endfunction

  function automatic logic [39:0] random_cell();
    logic [23:0] levels;

    for (int i = 0; i < 8; i++) begin
      levels[3*i +: 3] = 3'(random_below(8));
    end
    return make_cell(int'(random_below(16)), int'(random_below(128)), levels);
  endfunction

  always @(core_sampled) begin
    if (traffic_on) begin
      for (int t = 0; t < 4; t++) begin
        if (depth_queue[t].size() < 2) begin
          push_beat(t, random_beat(t));
        end
      end
      if (rx_queue.size() < 2 && traffic_cells) begin
        rx_queue.push_back(random_cell());
      end
      if (lookup_queue.size() < 2) begin
        lookup_queue.push_back(random_dest());
      end
    end
  end

  task automatic traffic_config();
    for (int t = 0; t < 4; t++) begin
      for (int p = 1; p < 8; p += 5) begin
        ring_write(1 + t, 'h100 + 8 * p, 32'(100 << 4));
        ring_write(1 + t, 'h101 + 8 * p, 32'(200 << 4));
        ring_write(1 + t, 'h107 + 8 * p, {5'b0, 3'(t), 24'(8 << 4)});
      end
    end
  endtask

  task automatic start_traffic(int percent);
    traffic_on    = 1'b1;
    traffic_cells = 1'b1;
    rx_gap        = 8;
    bcast_mode    = 2;
    bcast_percent = percent;
    enable_all(1'b1);
  endtask

  // Stops traffic and waits for everything in flight.
  task automatic quiesce(int limit);
    traffic_on = 1'b0;
    bcast_mode = 1;
    drain(limit);
  endtask

  // Reads back everything that the configuration writes may have set.
  task automatic check_configuration();
    for (int t = 0; t < 4; t++) begin
      for (int p = 1; p < 8; p += 5) begin
        ring_read(1 + t, 'h100 + 8 * p);
        ring_read(1 + t, 'h101 + 8 * p);
        ring_read(1 + t, 'h107 + 8 * p);
      end
      ring_read(1 + t, 'h13E);
    end
    ring_read(0, 2);
    ring_read(5, 1);
  endtask

  // Reads every counter; traffic must be stopped.
  task automatic check_counters();
    for (int t = 0; t < 4; t++) begin
      ring_read(1 + t, 1);
      ring_read(1 + t, 2);
    end
    ring_read(0, 1);
    ring_read(5, 2);
  endtask

  // RUN: WORKLOAD

  task automatic run_workload();
    int     lookup_count;
    int     cell_count;
    longint start;
    real    refresh;
    real    worst_refresh;
    real    lookup_interval;
    real    update_interval;

    update_window = WINDOW_HEAVY;
    configure_from_file("workload_config.hex");
    load_beats("workload_depth.hex", "workload_levels.hex");

    cell_entries[0]   = '0;
    lookup_entries[0] = '0;
    $readmemh({CASES, "workload_cells.hex"}, cell_entries);
    $readmemh({CASES, "workload_lookups.hex"}, lookup_entries);
    cell_count   = int'(cell_entries[0]);
    lookup_count = int'(lookup_entries[0]);
    if (cell_count == 0 || lookup_count == 0) begin
      fail("workload files are empty");
    end
    for (int i = 1; i <= cell_count; i++) begin
      rx_queue.push_back(cell_entries[i]);
    end
    for (int i = 1; i <= lookup_count; i++) begin
      lookup_queue.push_back(lookup_entries[i][9:0]);
    end

    // Full rate everywhere, bcast_ready high three cycles in four. The window
    // opens after the first refresh, whose levels are all reported.
    @(core_sampled);
    start         = cycle;
    measure_start = start + 400;
    measure_end   = start + 2400;
    rx_gap        = 8;
    bcast_mode    = 2;
    bcast_percent = 75;
    enable_all(1'b1);

    // Keep the ring busy with reads of the static configuration
    fork
      begin
        int index = 1;
        ring_loop_done = 1'b0;
        while (core_busy()) begin
          ring_read(int'(config_packets[index][13:11]), int'(config_packets[index][8:0]));
          index = index % int'(config_packets[0]) + 1;
        end
        ring_loop_done = 1'b1;
      end
    join_none

    drain(20000);
    wait (ring_loop_done);
    bcast_mode = 1;
    check_counters();

    worst_refresh = 0.0;
    for (int t = 0; t < 4; t++) begin
      if (measure_depth_count[t] < 2) begin
        fail($sformatf("tile %0d accepted no beats in the measurement window", t));
        return;
      end
      refresh = real'(measure_depth_last[t] - measure_depth_first[t]) / real'(measure_depth_count[t] - 1) * 64.0;
      if (refresh > worst_refresh) begin
        worst_refresh = refresh;
      end
    end
    if (measure_lookup_count < 2 || measure_rx_count < 2) begin
      fail("no lookups or cells in the measurement window");
      return;
    end
    lookup_interval = real'(measure_lookup_last - measure_lookup_first) / real'(measure_lookup_count - 1);
    update_interval = real'(measure_rx_last - measure_rx_first) / real'(measure_rx_count - 1) / 8.0;
    $display("FIGURE refresh_cycles %0d", longint'($ceil(worst_refresh - 1e-6)));
    $display("FIGURE lookup_interval_cycles %.2f", lookup_interval);
    $display("FIGURE update_interval_cycles %.2f", update_interval);
  endtask

  // RUN: LEVEL WRITE LATENCY

  // One cell and one lookup per experiment, the lookup at a chosen offset from the cell,
  // on a group whose other bundles weigh zero so that the pick is deterministic.
  task automatic run_level_write();
    localparam int GROUP  = 37;
    localparam int BUNDLE = 3;
    bit     seen [8][11];
    int     weight;
    int     latency;
    int     worst;
    longint cell_edge;
    longint lookup_edge;
    int     level;
    int     dest;
    int     first_seen;
    longint previous;

    update_window = WINDOW_QUIET;
    rx_gap = 8;
    enable_all(1'b1);
    for (int b = 0; b < 16; b++) begin
      rx_queue.push_back(make_cell(b, GROUP, same_levels(7)));
    end
    drain(2000);
    weight = 0;

    for (int d = 0; d < 8; d++) begin
      dest = 8 * GROUP + d;
      for (int offset = 0; offset <= 10; offset++) begin
        level  = weight == 0 ? 0 : 7;
        previous = rx_accepted;
        @(core_sampled);
        rx_queue.push_back(make_cell(BUNDLE, GROUP, same_levels(level)));
        if (offset > 0) begin
          wait_cycles(offset);
        end
        lookup_queue.push_back(10'(dest));
        wait_cycles(14);

        cell_edge   = last_rx_edge;
        lookup_edge = last_lookup_edge;
        if (rx_accepted != previous + 1 || lookup_edge - cell_edge != offset || last_result_edge != lookup_edge + 9) begin
          fail($sformatf("experiment at offset %0d did not run as scheduled (cell edge %0d, lookup edge %0d, result edge %0d)",
                         offset, cell_edge, lookup_edge, last_result_edge));
        end
        weight = level == 0 ? 15 : 0;
        seen[d][offset] = level == 0 ? last_result == 4'(BUNDLE) : last_result == 4'(dest);
        wait_cycles(12);
      end
    end
    drain(1000);

    worst = 0;
    for (int d = 0; d < 8; d++) begin
      first_seen = -1;
      for (int offset = 0; offset <= 10; offset++) begin
        if (seen[d][offset] && first_seen < 0) begin
          first_seen = offset;
        end
        if (!seen[d][offset] && first_seen >= 0) begin
          fail($sformatf("destination %0d: level seen at offset %0d but not at %0d", 8 * GROUP + d, first_seen, offset));
        end
      end
      if (first_seen < 0) begin
        fail($sformatf("destination %0d: level not written 11 edges after its cell", 8 * GROUP + d));
        first_seen = 11;
      end
      latency = first_seen + 1;
      $display("level write: destination %0d written %0d edges after its cell", 8 * GROUP + d, latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE level_write_cycles %0d", worst);
  endtask

  // RUN: CORE RESET ALONE

  task automatic run_core_reset();
    localparam int TILE  = 1;
    localparam int QUEUE = 'h45;                // bank 1, priority 5
    packet_t     returned;
    bit          lost;
    logic [95:0] beat;
    logic [95:0] quiet;

    update_window = WINDOW_HEAVY;
    traffic_config();
    ring_write(0, 2, 32'hC0FF_EE11);
    ring_write(5, 1, 32'h1357_9BDF);

    // A queue reported at level 7
    for (int i = 0; i < 7; i++) begin
      ring_write(1 + TILE, 'h100 + 8 * 5 + i, 32'((50 * (i + 1)) << 4));
    end
    quiet = {24'hC0_0000, 24'h80_0000, 24'h40_0001, 24'h00_0000};
    beat  = quiet;
    beat[24 +: 24] = {8'(QUEUE), 16'd400};
    enable_all(1'b1);
    push_beat(TILE, beat);
    drain(2000);

    // Mid traffic, with valids held through the reset
    start_traffic(60);
    wait_cycles(300);
    fork
      begin
        wait_ring_cycles(3);
        core_reset_pulse(400);
      end
    join_none
    ring_access(make_header(OP_READ, 3'(1 + TILE), 9'h128), 32'h0, EXPECT_OK_OR_ERROR, returned, lost);

    // The ring keeps running and answers every node with an error
    while (!rst_n && cycle < core_fall_cycle + 320) begin
      ring_access(make_header(OP_READ, 3'(random_below(6)), 9'h000), 32'h0, EXPECT_ERROR, returned, lost);
    end
    wait (rst_n);
    wait_core_ready();
    wait_ring_cycles(4);
    check_configuration();
    ring_read(1 + TILE, 'h128);
    wait_cycles(400);

    // The queue reported high again before the next reset
    stop_drivers();
    for (int i = 0; i < 7; i++) begin
      ring_write(1 + TILE, 'h100 + 8 * 5 + i, 32'((50 * (i + 1)) << 4));
    end
    push_beat(TILE, beat);
    enable_all(1'b1);
    drain(2000);
    enable_all(1'b0);

    // Accesses in the first cycle after a minimum reset ends
    for (int t = 0; t < 4; t++) begin
      push_beat(t, {{2'd3, 6'(t + 1), 16'(30 * t)}, {2'd2, 6'(t + 2), 16'(200)}, {2'd1, 6'(t + 9), 16'(7)},
                    {2'd0, 6'(t), 16'(90)}});
    end
    rx_queue.push_back(make_cell(6, 21, 24'o01234567));
    lookup_queue.push_back(10'd170);
    lookup_queue.push_back(10'd171);
    core_reset_pulse(32, 1'b1);
    wait_core_ready();
    drain(2000);

    // State words start unreported, so a depth of 0 reports level 0 again
    for (int i = 0; i < 7; i++) begin
      ring_write(1 + TILE, 'h100 + 8 * 5 + i, 32'((50 * (i + 1)) << 4));
    end
    beat[24 +: 24] = {8'(QUEUE), 16'd0};
    push_beat(TILE, beat);
    drain(2000);
    for (int i = 0; i < 8; i++) begin
      lookup_queue.push_back(10'(168 + i));
    end
    drain(2000);
    check_configuration();
    check_counters();
    scratch_read_sweep();
  endtask

  // A SCRATCH read with rst_n asserted in each clk cycle from its header to its
  // return. The read returns ok with the written value, or error with its data
  // flits unchanged.
  task automatic scratch_read_sweep();
    packet_t     returned;
    bit          lost;
    logic [31:0] value;
    longint      header_cycle;
    longint      return_cycle;
    int          ok_count;
    int          error_count;

    ok_count    = 0;
    error_count = 0;
    for (int delay = 0; delay < 200; delay++) begin
      value = xorshift(32'(delay) * 32'h9E37_79B9 + 32'h5C4A_7C11);
      ring_write(0, 2, value);
      return_cycle = -1;
      fork
        begin
          ring_access(make_header(OP_READ, 3'd0, 9'h002), ~value, EXPECT_OK_OR_ERROR, returned, lost);
          return_cycle = cycle;
        end
        begin
          wait (ring_in_valid && ring_in_first && ring_in_ready);
          @(ring_sampled);
          header_cycle = cycle;
          while (cycle < header_cycle + delay) begin
            @(core_sampled);
          end
          core_reset_pulse(32);
        end
      join

      if (!lost && returned.header[10:9] == STATUS_OK) begin
        ok_count++;
        if (returned.data != value) begin
          fail($sformatf("SCRATCH read with the core reset %0d cycles after its header returned ok with %h, written %h",
                         delay, returned.data, value));
        end
      end else if (!lost) begin
        error_count++;
        if (returned.data != ~value) begin
          fail($sformatf("SCRATCH read failed by a core reset returned data %h, sent %h", returned.data, ~value));
        end
      end
      wait (rst_n);
      wait_core_ready();
      wait_ring_cycles(4);
      ring_read(0, 2);

      // The packet was back before the reset started, so later starts change nothing
      if (return_cycle >= 0 && return_cycle < core_fall_cycle) begin
        break;
      end
    end
    $display("core_reset: SCRATCH read swept over its handshake, %0d ok and %0d error", ok_count, error_count);
    if (ok_count == 0 || error_count == 0) begin
      fail("the SCRATCH read sweep did not reach both outcomes");
    end
  endtask

  // RUN: RING RESET THAT CUTS A REFILL

  // A REFILL cut by a minimum ring reset, then LEVEL_MAP accesses whose first
  // request reaches the link select in each core cycle around the refill's end.
  // The ring period steps by 10 ps within 1% of 5 ns to move that request by
  // about half a core cycle at a time.
  task automatic run_refill_cut();
    packet_t     returned;
    bit          lost;
    logic [31:0] written;
    int          count;
    int          waited;

    count = 0;
    for (int step = 0; step < 10; step++) begin
      ring_period_ns = 4.95 + 0.01 * step;
      for (int delay = 13; delay <= 22; delay++) begin
        count++;
        written = {8'(count), 24'h46_9BDF};
        arm_refill();
        fork
          ring_access(make_header(OP_COMMAND, 3'd5, 9'd1), 32'h0, EXPECT_LOST_OR_ANY, returned, lost);
          begin
            waited = 0;
            while (lookup_ready && waited < 2000) begin
              @(core_sampled);
              waited++;
            end
            if (lookup_ready) begin
              fail("the REFILL did not lower lookup_ready");
            end
            wait_ring_cycles(delay);
            ring_reset_pulse(8);
          end
        join
        wait_ring_ready();
        if (count % 2 == 0) begin
          ring_read(5, 1);
        end
        ring_write(5, 1, written);
        ring_read(5, 1);
        waited = 0;
        while (!lookup_ready && waited < 2000) begin
          @(core_sampled);
          waited++;
        end
        if (!lookup_ready) begin
          fail("lookup_ready did not rise after the REFILL");
        end
      end
    end
    ring_period_ns = RING_PERIOD_NS;
    check_counters();
  endtask

  // RUN: RING RESET ALONE

  task automatic run_ring_reset();
    localparam int ADDRESS = 'h13E;             // priority 7, threshold 6
    packet_t     returned;
    bit          lost;
    logic [31:0] value;
    logic [19:0] written;

    update_window = WINDOW_HEAVY;
    traffic_config();
    ring_write(0, 2, 32'h1234_5678);
    ring_write(5, 1, 32'h0123_4567);
    start_traffic(70);
    wait_cycles(200);

    // A write cut by the ring reset may or may not land in the core
    for (int cut = 0; cut < 24; cut += 2) begin
      written = 20'(cut * 1000 + 1);
      fork
        ring_access(make_header(OP_WRITE, 3'd3, 9'(ADDRESS)), {12'b0, written}, EXPECT_LOST_OR_ANY, returned, lost);
        begin
          wait (ring_in_valid && ring_in_first);
          wait_ring_cycles(cut);
          ring_reset_pulse(10);
        end
      join
      wait_ring_ready();
      ring_read_value(3, ADDRESS, value);
      if (value[19:0] != tile_thresholds[2][7][20*6 +: 20] && value[19:0] != written) begin
        fail($sformatf("threshold reads %h after a cut write of %h over %h", value, written, tile_thresholds[2][7][20*6 +: 20]));
      end
      tile_thresholds[2][7][20*6 +: 20] = value[19:0];
    end
    check_configuration();
    threshold_write_sweep();

    // A header in each of the first ring cycles after the reset
    for (int offset = 0; offset <= 12; offset++) begin
      ring_reset_pulse(8);
      repeat (offset) @(negedge ring_clk);
      ring_present_now = 1'b1;
      ring_read(0, 2);
      ring_write(0, 2, 32'(offset) << 20);
    end

    // A header already waiting when the reset ends
    fork
      ring_reset_pulse(8);
      begin
        wait (!ring_rst_n);
        wait_ring_cycles(4);
        ring_read(5, 1);
      end
    join

    check_configuration();
    quiesce(5000);
    check_counters();
  endtask

  // A THRESHOLD write to u_tile0 with a minimum ring reset started in each ring cycle
  // from its header to its return. The register then holds the old or the new value,
  // and its neighbours keep theirs.
  task automatic threshold_write_sweep();
    localparam int ADDRESS = 'h13B;             // priority 7, threshold 3
    packet_t     returned;
    bit          lost;
    int          span;
    longint      started;
    logic [31:0] value;
    logic [19:0] written;
    logic [19:0] previous;
    int          kept;
    int          landed;

    for (int i = 0; i < 8; i++) begin
      ring_write(1, 'h138 + i, 32'('h0F00 + 16 * i));
    end
    ring_longest_packet = 0;
    ring_read(1, ADDRESS);
    span = int'(ring_longest_packet) + 2;

    kept   = 0;
    landed = 0;
    for (int offset = 0; offset <= span; offset++) begin
      previous = tile_thresholds[0][7][20*3 +: 20];
      written  = 20'(xorshift(32'(offset) + 32'h00A5_1F00));
      fork
        ring_access(make_header(OP_WRITE, 3'd1, 9'(ADDRESS)), {12'b0, written}, EXPECT_LOST_OR_ANY, returned, lost);
        begin
          wait (ring_in_valid && ring_in_first);
          @(ring_sampled);
          started = ring_cycle;
          while (ring_cycle < started + offset) begin
            @(ring_sampled);
          end
          ring_reset_pulse(8);
        end
      join
      wait_ring_ready();

      ring_read_value(1, ADDRESS, value);
      if (value[19:0] == written && written != previous) begin
        landed++;
      end else if (value[19:0] == previous) begin
        kept++;
      end else begin
        fail($sformatf("THRESHOLD reads %h after a ring reset %0d ring cycles into a write of %h over %h",
                       value, offset, written, previous));
      end
      tile_thresholds[0][7][20*3 +: 20] = value[19:0];
      ring_read(1, ADDRESS - 1);
      ring_read(1, ADDRESS + 1);
      ring_read(1, 'h13F);
      ring_read(1, 'h100);
    end
    for (int i = 0; i < 8; i++) begin
      ring_read(1, 'h138 + i);
    end
    $display("ring_reset: THRESHOLD write cut in each of %0d ring cycles, %0d kept the old value and %0d the new",
             span + 1, kept, landed);
    if (kept == 0 || landed == 0) begin
      fail("the THRESHOLD write sweep did not reach both outcomes");
    end
  endtask

  // RUN: MINIMUM RESETS

  // Each kind of reset at its minimum length, started in every ring cycle of a packet.
  task automatic run_reset_min();
    packet_t     returned;
    bit          lost;
    int          span;
    int          node;
    int          address;
    int          t;
    int          p;
    logic [15:0] header;
    logic [31:0] data;
    logic [31:0] stored;
    logic [31:0] previous;
    logic [31:0] value;
    longint      started;

    update_window = WINDOW_HEAVY;
    traffic_config();
    start_traffic(80);
    wait_cycles(100);

    // Longest packet, to the node at the end of the ring
    ring_longest_packet = 0;
    ring_read(5, 1);
    span = int'(ring_longest_packet) + 2;
    $display("reset_min: a packet takes %0d ring cycles", span - 2);

    // Kinds: ring reset, core reset, both, then a core reset on every write to the top
    // node, whose handshake is the tightest for the core reset length.
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset <= span; offset++) begin
        node    = kind == 3 ? 0 : (offset + kind) % 6;
        address = node == 0 ? 2 : node == 5 ? 1 : 'h100 + 8 * 7 + (offset % 8);
        data    = {16'(random_below(65536)), 16'(random_below(65536))};
        t       = node - 1;
        p       = 7;
        stored  = node == 0 || node == 5 ? data : (address & 7) == 7 ? {5'b0, data[26:24], 4'b0, data[19:0]} :
                  {12'b0, data[19:0]};

        // The level map is only changed with no cell in flight
        if (node == 5) begin
          traffic_cells = 1'b0;
          rx_enable     = 1'b0;
          wait (!rx_valid);
          wait_cycles(40);
        end
        ring_read_value(node, address, previous);
        header = make_header(OP_WRITE, 3'(node), 9'(address));

        fork
          ring_access(header, data, kind == 1 || kind == 3 ? EXPECT_OK_OR_ERROR : EXPECT_LOST_OR_ANY, returned, lost);
          begin
            wait (ring_in_valid && ring_in_first);
            @(ring_sampled);
            started = ring_cycle;
            while (ring_cycle < started + offset) begin
              @(ring_sampled);
            end
            case (kind)
              0:       ring_reset_pulse(8);
              1, 3:    core_reset_pulse(32);
              default: begin
                fork
                  ring_reset_pulse(8);
                  core_reset_pulse(32);
                join
              end
            endcase
          end
        join

        if (kind > 0) begin
          wait_core_ready();
        end
        wait_ring_ready();
        ring_read_value(node, address, value);

        // A ring reset alone keeps the core's registers, with or without the cut write
        if (kind == 0) begin
          if (value != previous && value != stored) begin
            fail($sformatf("node %0d address %h reads %h after a ring reset cut a write of %h over %h",
                           node, address, value, data, previous));
          end
          if (node == 0) begin
            scratch = value;
          end else if (node == 5) begin
            level_map = value;
          end else if ((address & 7) == 7) begin
            tile_k[t][p]    = value[26:24];
            tile_hyst[t][p] = value[19:0];
          end else begin
            tile_thresholds[t][p][20*(address & 7) +: 20] = value[19:0];
          end
        end
        ring_read(node, address);
        ring_read(0, 2);
        traffic_cells = 1'b1;
        rx_enable     = 1'b1;
        if (kind > 0) begin
          wait_cycles(40);
        end
      end
    end

    check_configuration();
    quiesce(5000);
    check_counters();
    $display("reset_min: %0d core resets ended with a cell and a lookup waiting", released_with_traffic);
    if (released_with_traffic == 0) begin
      fail("no core reset ended with a cell and a lookup waiting");
    end
  endtask

  // RUN: ERRORS

  task automatic run_errors();
    packet_t      returned;
    bit           lost;
    logic [1:0]   status;
    logic [31:0]  read_data;
    bit           data_checked;
    int           count;
    logic [127:0] v;
    int           queue;
    int           bank;
    int           bit_index;
    int           t;
    logic [95:0]  beat;

    update_window = WINDOW_QUIET;

    // Register map, status codes and data against the model, with gaps between flits
    ring_gap_limit  = 3;
    ring_vectors[0] = '0;
    $readmemh({CASES, "ring_vectors.hex"}, ring_vectors);
    count = int'(ring_vectors[0]);
    if (count == 0) begin
      fail("ring_vectors.hex is empty");
    end
    for (int i = 1; i <= count; i++) begin
      v = ring_vectors[i];
      ring_expect(v[15:0], v[47:16], status, read_data, data_checked);
      if ({status, data_checked} != {v[58:57], v[96]} || (data_checked && read_data != v[95:64])) begin
        fail($sformatf("bench register mirror disagrees with the model on packet %h %h", v[15:0], v[47:16]));
      end
      if (v[15:14] == OP_COMMAND && v[13:11] == 3'd5 && v[8:0] == 9'd1) begin
        arm_refill();
      end
      ring_access(v[15:0], v[47:16], EXPECT_EXACT, returned, lost);
      if (!lost && v[96] && returned.data != v[95:64]) begin
        fail($sformatf("ring packet %h %h returned data %h, model %h", v[15:0], v[47:16], returned.data, v[95:64]));
      end
      if (!lost && returned.header != v[63:48]) begin
        fail($sformatf("ring packet %h returned header %h, model %h", v[15:0], returned.header, v[63:48]));
      end
      if (refill_armed && v[15:14] == OP_COMMAND && v[13:11] == 3'd5 && v[8:0] == 9'd1) begin
        fail("lookup_ready did not stay low while the refill ran");
        link_mirror_refill(cycle);
        refill_armed = 1'b0;
      end
    end
    ring_gap_limit = 0;

    // Samples in the wrong slot are dropped and counted
    enable_all(1'b1);
    for (int tile = 0; tile < 4; tile++) begin
      for (int i = 0; i <= tile; i++) begin
        push_beat(tile, {{2'd0, 6'(i), 16'd5}, {2'd2, 6'(i), 16'd5}, {2'd3, 6'(i), 16'd5}, {2'd0, 6'(i), 16'd5}});
      end
    end
    drain(2000);
    check_counters();
    for (int tile = 0; tile < 4; tile++) begin
      ring_write(1 + tile, 1, 32'hFFFF_FFFF);
    end
    check_counters();

    // One flipped bit in each parity group, data and parity bits, in each tile
    for (int tile = 0; tile < 4; tile++) begin
      for (int i = 0; i < 7; i++) begin
        ring_write(1 + tile, 'h100 + 8 * 5 + i, 32'((100 * (i + 1)) << 4));
      end
      ring_write(1 + tile, 'h100 + 8 * 5 + 7, 32'(50 << 4));
    end
    for (int e = 0; e < 12; e++) begin
      t         = e % 4;
      bank      = (e / 2) % 4;
      queue     = (bank << 6) | ((8 * e) % 64) | 5;
      bit_index = e < 8 ? 6 * (e % 4) + (e % 6) : 24 + (e % 4);

      // Establish the word, then corrupt its next write
      beat = {24'hC0_0001, 24'h80_0001, 24'h40_0001, 24'h00_0001};
      beat[24*bank +: 24] = {8'(queue), 16'd520};
      push_beat(t, beat);
      drain(500);
      fcu_ram_fault::address   = 32'(queue & 63);
      fcu_ram_fault::bit_index = 32'(bit_index);
      fcu_ram_fault::armed     = 1'b1;
      fault_tile    = t;
      fault_queue   = queue;
      fault_bit     = bit_index;
      fault_pending = 1'b1;
      beat[24*bank +: 24] = {8'(queue), 16'd480};
      push_beat(t, beat);
      drain(500);
      if (fcu_ram_fault::armed || fault_pending) begin
        fail($sformatf("the state word of tile %0d queue %h was not written", t, queue));
        fcu_ram_fault::armed = 1'b0;
        fault_pending = 1'b0;
      end

      // The next sample sees bad parity, reseeds and reports
      push_beat(t, beat);
      drain(500);
    end

    // A flipped level bit that the reseed gives back must still be reported
    queue = 'h8D;
    beat  = {24'hC0_0001, 24'h80_0001, 24'h40_0001, 24'h00_0001};
    beat[48 +: 24] = {8'(queue), 16'd520};
    push_beat(2, beat);
    beat[48 +: 24] = {8'(queue), 16'd480};
    push_beat(2, beat);
    drain(500);
    fcu_ram_fault::address   = 32'(queue & 63);
    fcu_ram_fault::bit_index = 20;
    fcu_ram_fault::armed     = 1'b1;
    fault_tile    = 2;
    fault_queue   = queue;
    fault_bit     = 20;
    fault_pending = 1'b1;
    push_beat(2, beat);
    drain(500);
    push_beat(2, beat);
    drain(500);

    check_counters();
    for (int tile = 0; tile < 4; tile++) begin
      ring_write(1 + tile, 2, 32'h0);
    end
    check_counters();
  endtask

  // RUN: REGISTER MAP

  // Every read-write register of every node takes a pattern and then its complement,
  // and is read back only after its neighbours were written.
  task automatic run_registers();
    logic [31:0] pattern;

    update_window = WINDOW_HEAVY;
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < 4; t++) begin
        for (int address = 'h100; address < 'h140; address++) begin
          pattern = xorshift(32'(address) * 32'h9E37_79B9 + 32'(t));
          ring_write(1 + t, address, pass == 0 ? pattern : ~pattern);
        end
        for (int address = 'h100; address < 'h140; address++) begin
          ring_read(1 + t, address);
        end
      end
      pattern = xorshift(32'h0BAD_F00D + 32'(pass));
      ring_write(0, 2, pass == 0 ? pattern : ~pattern);
      ring_write(5, 1, pass == 0 ? pattern : ~pattern);
      ring_read(0, 2);
      ring_read(5, 1);
    end
    ring_write(5, 1, LEVEL_MAP_RESET);
    check_counters();

    // Traffic with unsorted thresholds at priority 0
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 7; i++) begin
        ring_write(1 + t, 'h100 + i, 32'(((i * 3 + t) % 7 + 1) * (40 << 4)));
      end
      ring_write(1 + t, 'h107, {5'b0, 3'(t + 1), 24'(12 << 4)});
    end
    start_traffic(80);
    wait_cycles(2500);
    quiesce(5000);
    check_configuration();
    check_counters();
  endtask

  // RUN: STALL AND RELEASE

  // Cells go in pairs, each pair to its own group with one bundle from each half, so
  // that the receive station also releases two cells of one group back to back. Every
  // level maps to a nonzero weight over words of weight 0.
  task automatic run_stall();
    localparam int CELLS = 120;
    int     bundle;
    logic [23:0] levels;
    longint depth_stalls;
    longint rx_stalls;

    update_window = WINDOW_HEAVY;
    refill(32'h7654_3210);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 7; i++) begin
        ring_write(1 + t, 'h100 + 8 * (t + 1) + i, 32'((20 * (i + 1)) << 4));
      end
    end

    // Hold the broadcast output, and the cell path with lookups on one bank
    bcast_mode   = 0;
    traffic_bank = 2;
    rx_gap       = 1;
    for (int c = 0; c < CELLS; c++) begin
      bundle = (c % 2 == 0) ? 8 + (c % 8) : (c % 8);
      for (int i = 0; i < 8; i++) begin
        levels[3*i +: 3] = 3'(1 + random_below(7));
      end
      rx_queue.push_back(make_cell(bundle, c / 2, levels));
    end
    for (int i = 0; i < 1000; i++) begin
      lookup_queue.push_back(random_dest());
    end
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 400; i++) begin
        push_beat(t, {{2'd3, 6'(i % 64), 16'(random_below(200))}, {2'd2, 6'(i % 64), 16'(random_below(200))},
                      {2'd1, 6'(i % 64), 16'(random_below(200))}, {2'd0, 6'(i % 64), 16'(random_below(200))}});
      end
    end
    depth_stalls = depth_stall_cycles;
    rx_stalls    = rx_stall_cycles;
    enable_all(1'b1);
    $display("stall: held from edge %0d", cycle);
    wait_cycles(700);
    depth_stalls = depth_stall_cycles - depth_stalls;
    rx_stalls    = rx_stall_cycles - rx_stalls;
    $display("stall: %0d of %0d cells accepted, %0d beat cycles and %0d cell cycles held", rx_accepted, CELLS,
             depth_stalls, rx_stalls);
    if (depth_stalls < 100) begin
      fail("the tiles never stalled while bcast_ready was low");
    end
    if (rx_stalls < 100 || rx_queue.size() == 0) begin
      fail("the cell path never filled");
    end

    // Release everything at once
    lookup_enable = 1'b0;
    wait (!lookup_valid);
    lookup_queue.delete();
    lookup_enable = 1'b1;
    bcast_mode    = 1;
    drain(20000);

    // Every cell landed, checked once no update can still be in flight
    traffic_bank = -1;
    wait_cycles(int'(WINDOW_HEAVY) + 20);
    for (int round = 0; round < 3; round++) begin
      for (int d = 0; d < 8 * CELLS / 2; d++) begin
        lookup_queue.push_back(10'(d));
      end
    end
    drain(5000);
    check_counters();
  endtask

  // RUN: LOOKUPS HELD ON ONE BANK

  task automatic run_one_bank();
    longint low_before;
    longint samples_before;
    real    low_share;

    update_window = WINDOW_HEAVY;
    rx_gap        = 8;
    bcast_mode    = 1;

    for (int phase = 0; phase < 2; phase++) begin
      traffic_bank = phase == 0 ? 1 : -1;
      traffic_dest = phase == 0 ? -1 : 'h155;
      for (int i = 0; i < 1500; i++) begin
        lookup_queue.push_back(random_dest());
      end
      for (int i = 0; i < 150; i++) begin
        rx_queue.push_back(i % 4 == 0 ? make_cell(int'(random_below(16)), 'h155 / 8, {8{3'(random_below(8))}})
                                      : random_cell());
      end
      rx_longest_wait    = 0;
      lookup_before_fall = 0;
      low_before         = lookup_ready_low;
      samples_before     = lookup_ready_samples;
      enable_all(1'b1);
      drain(20000);

      low_share = real'(lookup_ready_low - low_before) / real'(lookup_ready_samples - samples_before);
      $display("one_bank phase %0d: lookup_ready low in %.3f of the cycles with a lookup waiting, longest cell wait %0d cycles, %0d lookups just before a fall",
               phase, low_share, rx_longest_wait, lookup_before_fall);
      if (low_share > 0.5) begin
        fail($sformatf("lookup_ready low in %.3f of the cycles", low_share));
      end
      if (lookup_before_fall == 0) begin
        fail("no lookup was accepted in the cycle before lookup_ready fell");
      end
      if (rx_longest_wait > 256) begin
        fail($sformatf("a cell waited %0d cycles at the top port", rx_longest_wait));
      end
    end

    // Every update landed
    traffic_bank  = -1;
    traffic_dest  = -1;
    update_window = WINDOW_QUIET;
    for (int i = 0; i < 400; i++) begin
      lookup_queue.push_back(random_dest());
    end
    for (int i = 0; i < 16; i++) begin
      lookup_queue.push_back(10'('h155));
    end
    drain(5000);
    check_counters();
  endtask

  // RUN: LARGE K

  task automatic run_large_k();
    update_window = WINDOW_QUIET;
    configure_from_file("large_k_config.hex");
    load_beats("large_k_depth.hex", "large_k_levels.hex");
    bcast_mode    = 2;
    bcast_percent = 90;
    enable_all(1'b1);
    drain(40000);
    bcast_mode = 1;
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 4; i++) begin
          ring_read(1 + t, 'h100 + 8 * p + i);
        end
        ring_read(1 + t, 'h107 + 8 * p);
      end
    end
    check_counters();
  endtask

  // RUN: CONFIGURATION, REFILL AND COLLISIONS

  task automatic run_config();
    int group;

    update_window = WINDOW_LIGHT;
    rx_gap        = 8;
    bcast_mode    = 1;
    enable_all(1'b1);

    // Lookups around a LEVEL_MAP write, and a cell straight after it
    for (int i = 0; i < 200; i++) begin
      lookup_queue.push_back(10'(random_below(1024)));
    end
    ring_write(5, 1, 32'h1357_9BDF);
    rx_queue.push_back(make_cell(9, 40, 24'o76543210));
    for (int i = 0; i < 8; i++) begin
      lookup_queue.push_back(10'(320 + i));
    end
    drain(2000);

    // Lookups and a cell waiting while the refill runs are served straight after it
    ring_write(5, 1, 32'h7654_3210);
    arm_refill();
    fork
      refill_command();
      begin
        wait (refill_done);
        for (int i = 0; i < 16; i++) begin
          lookup_queue.push_back(10'(320 + i));
        end
        rx_queue.push_back(make_cell(4, 41, 24'o12345670));
      end
    join
    drain(2000);
    for (int i = 0; i < 8; i++) begin
      lookup_queue.push_back(10'(328 + i));
    end
    drain(2000);

    // A refill with updates pending on a lane held by lookups
    update_window = WINDOW_HEAVY;
    traffic_bank  = 3;
    rx_gap       = 1;
    for (int i = 0; i < 800; i++) begin
      lookup_queue.push_back(random_dest());
    end
    for (int c = 0; c < 24; c++) begin
      rx_queue.push_back(make_cell(int'(random_below(16)), 2 * c + 1, {8{3'(1 + random_below(7))}}));
    end
    wait_cycles(150);
    if (rx_queue.size() == 0) begin
      fail("no update was pending when the refill started");
    end
    refill(32'h7654_3210);
    drain(5000);
    traffic_bank = -1;
    for (int c = 0; c < 24; c++) begin
      for (int i = 0; i < 8; i++) begin
        lookup_queue.push_back(10'(8 * (2 * c + 1) + i));
      end
    end
    drain(2000);
    update_window = WINDOW_LIGHT;

    // Same-word collisions at every spacing the cell path allows
    for (int gap = 1; gap <= 10; gap++) begin
      group  = 60 + 2 * gap;
      rx_gap = 8;
      rx_queue.push_back(make_cell(9, group, same_levels(7)));
      drain(500);

      // Two updates of one field, then two fields of one word
      rx_gap = gap;
      rx_queue.push_back(make_cell(2, group, same_levels(3)));
      rx_queue.push_back(make_cell(2, group, same_levels(7)));
      rx_queue.push_back(make_cell(4, group + 1, same_levels(5)));
      rx_queue.push_back(make_cell(12, group + 1, same_levels(6)));

      // Lookups against the updates, then after them
      for (int i = 0; i < 48; i++) begin
        lookup_queue.push_back(10'(8 * group + (i % 16)));
      end
      drain(2000);
      update_window = WINDOW_QUIET;
      for (int i = 0; i < 32; i++) begin
        lookup_queue.push_back(10'(8 * group + (i % 16)));
      end
      drain(1000);
      update_window = WINDOW_LIGHT;
    end
    rx_gap = 8;
    check_counters();
  endtask

  // MAIN

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    depth_valid   = '0;
    depth_data    = '0;
    rx_valid      = 1'b0;
    rx_cell       = '0;
    lookup_valid  = 1'b0;
    lookup_dest   = '0;
    bcast_ready   = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;

    cycle             = 0;
    ring_cycle        = 0;
    errors            = 0;
    core_fall_cycle   = 0;
    core_rise_cycle   = 64'h7FFF_FFFF_FFFF;
    ring_fall_cycle   = 0;
    ring_rise_cycle   = 64'h7FFF_FFFF_FFFF;
    ring_reset_count  = 0;
    depth_ready_seen  = '{default: 1'b0};
    rx_ready_seen     = 1'b0;
    lookup_ready_seen = 1'b0;
    ring_ready_seen   = 1'b0;
    depth_enable      = '{default: 1'b0};
    depth_taken       = '{default: 1'b0};
    rx_enable         = 1'b0;
    rx_taken          = 1'b0;
    rx_gap            = 8;
    rx_last_accept    = -100;
    rx_present_cycle  = 0;
    rx_longest_wait   = 0;
    rx_stall_cycles   = 0;
    lookup_enable     = 1'b0;
    lookup_taken      = 1'b0;
    bcast_mode        = 1;
    bcast_percent     = 100;
    ring_taken        = 1'b0;
    ring_gap_limit    = 0;
    ring_gap_left     = 0;
    ring_loop_done    = 1'b1;
    ring_present_now  = 1'b0;
    traffic_on        = 1'b0;
    traffic_cells     = 1'b1;
    traffic_bank      = -1;
    traffic_dest      = -1;
    fault_pending     = 1'b0;
    fault_tile        = 0;
    fault_queue       = 0;
    fault_bit         = 0;
    fcu_ram_fault::armed = 1'b0;
    refill_armed      = 1'b0;
    refill_low_start  = -1;
    refill_done       = 1'b0;
    update_window     = WINDOW_HEAVY;
    last_rx_edge      = -1;
    last_lookup_edge  = -1;
    last_result       = '0;
    last_result_edge  = -1;
    lookup_before_fall   = 0;
    lookup_ready_low     = 0;
    lookup_ready_samples = 0;
    depth_stall_cycles   = 0;
    rx_accepted          = 0;
    released_with_traffic = 0;
    measure_start        = 64'h7FFF_FFFF_FFFF;
    measure_end          = 0;
    measure_depth_count  = '{default: 0};
    measure_depth_first  = '{default: 0};
    measure_depth_last   = '{default: 0};
    measure_lookup_count = 0;
    measure_lookup_first = 0;
    measure_lookup_last  = 0;
    measure_rx_count     = 0;
    measure_rx_first     = 0;
    measure_rx_last      = 0;
    ring_outstanding     = 0;
    ring_header_sent     = 0;
    ring_longest_packet  = 0;
    for (int t = 0; t < 4; t++) begin
      for (int q = 0; q < 256; q++) begin
        traffic_depth[t][q] = 16'(q);
      end
    end
    mirror_core_reset();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    stimulus_state = 32'h1F2E_3D4C;
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_state = xorshift(32'(seed) ^ 32'h9E37_79B9);
    end
    cycle_limit = 200000;

    check_arithmetic();
    if (test_name == "reset_min") begin
      power_on(32, 8);
    end else begin
      power_on(40, 10);
    end

    case (test_name)
      "workload":    run_workload();
      "level_write": run_level_write();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "reset_min":   run_reset_min();
      "errors":      run_errors();
      "registers":   run_registers();
      "stall":       run_stall();
      "one_bank":    run_one_bank();
      "large_k":     run_large_k();
      "config":      run_config();
      "refill_cut":  run_refill_cut();
      default:       fail({"unknown test ", test_name});
    endcase

    drain(5000);
    $display("%s: %0d cycles, %0d cells, %0d broadcast cells", test_name, cycle, rx_accepted, bcast_count);
    finish_run();
  end

endmodule
