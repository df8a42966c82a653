module fcu_top_order_tb;

  import fcu_top_tb_pkg::*;

  // RUN SETTINGS

  localparam real    RING_PERIOD_NS = 5.0;
  localparam longint CYCLE_LIMIT    = 40000;  // watchdog, in clk edges
  localparam int     LEVEL_STEP     = 32;     // depth units between thresholds
  localparam int     FILL_BEATS     = 32;     // per tile, more than its pipeline and the stations hold
  localparam int     BACKED_UP      = 32;     // edges with a beat held and depth_ready low
  localparam int     RING_TIMEOUT   = 400;    // ring edges for one packet

  string test_name;
  real   period_ns;
  bit    failed;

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
  bit     judging;                              // core reset has acted and the tiles are ready
  bit     ready_seen [4];
  bit     bcast_open;

  // Depth drivers
  logic [95:0] depth_queue [4][$];
  bit          depth_taken [4];
  int          beats_made [4];
  longint      first_take [4];
  int          held_low [4];

  // Tile mirror, priority 0 only
  logic [139:0] thresholds;
  logic [27:0]  tile_word [4][256];
  logic [2:0]   plan_level [4][256];
  bit           plan_seen [4][256];
  logic [63:0]  beats_expected [4][$];

  // Broadcast checks
  typedef struct {
    int first;
    int second;                                 // -1 for a lone beat
  } pair_t;

  pair_t  pairs_expected [$];
  int     pointer;                              // tile after the last one served
  longint cells_taken;
  longint beats_broadcast;
  longint first_valid_edge;
  int     releases;

  // Ring master
  bit          ring_live;
  bit          ring_taken;
  logic [16:0] ring_flits [$];                  // {first, data}
  logic [16:0] ring_returned [$];

  // REPORTING

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string pair_text(int first, int second);
    if (second < 0) begin
      return $sformatf("(%0d)", first);
    end
    return $sformatf("(%0d,%0d)", first, second);
  endfunction

  // TILE MIRROR

  function automatic void mirror_reset();
    for (int t = 0; t < 4; t++) begin
      for (int q = 0; q < 256; q++) begin
        tile_word[t][q]  = UNREPORTED_WORD;
        plan_level[t][q] = '0;
        plan_seen[t][q]  = 1'b0;
      end
      beats_expected[t].delete();
      depth_queue[t].delete();
    end
    thresholds = {7{THRESHOLD_RESET}};
    pairs_expected.delete();
    pointer = 0;
  endfunction

  // Every slot takes a level other than the one its queue holds, except slot 3 of
  // every third beat, which repeats it so that unchanged slots are also seen.
  function automatic logic [95:0] make_beat(int t);
    logic [95:0] data;
    logic [7:0]  queue;
    int          b;
    int          target;

    b = beats_made[t];
    beats_made[t]++;
    for (int i = 0; i < 4; i++) begin
      queue = {2'(i), 3'((b + i + t) % 8), 3'b000};
      if (!plan_seen[t][queue]) begin
        target = (b + 2 * i + t) % 8;
      end else if (i == 3 && b % 3 == 2) begin
        target = int'(plan_level[t][queue]);
      end else begin
        target = (int'(plan_level[t][queue]) + 1 + (3 * b + i + t) % 7) % 8;
      end
      plan_level[t][queue] = 3'(target);
      plan_seen[t][queue]  = 1'b1;
      data[24*i +: 24] = {queue, 16'(target * LEVEL_STEP + (5 * b + 3 * i + t) % LEVEL_STEP)};
    end
    return data;
  endfunction

  function automatic void take_beat(int t, logic [95:0] data);
    logic [63:0] beat;
    logic [23:0] sample;
    logic [7:0]  queue;
    logic [29:0] outcome;

    beat = '0;
    for (int i = 0; i < 4; i++) begin
      sample  = data[24*i +: 24];
      queue   = sample[23:16];
      outcome = tile_sample(tile_word[t][queue], sample[15:0], 3'd0, 20'd0, thresholds);
      tile_word[t][queue] = outcome[27:0];
      if (outcome[28]) begin
        beat[16*i +: 16] = {1'b1, queue, outcome[22:20], 4'b0000};
      end
    end
    if (beat == '0) begin
      fail($sformatf("stimulus beat %h of tile %0d changes no level", data, t));
    end
    beats_expected[t].push_back(beat);
    if (first_take[t] < 0) begin
      first_take[t] = cycle;
    end
  endfunction

  // BROADCAST CHECKS

  function automatic int half_tile(logic [63:0] half);
    for (int i = 0; i < 4; i++) begin
      if (half[16*i + 15]) begin
        return int'(half[16*i + 13 +: 2]);
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] cell_half(int t, logic [63:0] beat);
    logic [63:0] half;

    half = '0;
    for (int i = 0; i < 4; i++) begin
      if (beat[16*i + 15]) begin
        half[16*i +: 16] = {1'b1, 2'(t), beat[16*i + 7 +: 8], beat[16*i + 4 +: 3], 2'b00};
      end
    end
    return half;
  endfunction

  function automatic void check_cell();
    logic [63:0] half;
    logic [63:0] beat;
    logic [63:0] wanted_half;
    int          tiles [2];
    pair_t       wanted;

    cells_taken++;
    for (int h = 0; h < 2; h++) begin
      half     = bcast_cell[64*h +: 64];
      tiles[h] = half_tile(half);
      if (tiles[h] < 0) begin
        if (half != '0) begin
          fail($sformatf("cell %h: slots %0d to %0d hold no valid slot but are not zero", bcast_cell, 4 * h, 4 * h + 3));
        end
        continue;
      end
      if (beats_expected[tiles[h]].size() == 0) begin
        fail($sformatf("cell %h: slots %0d to %0d carry a beat of tile %0d, which has none outstanding",
                       bcast_cell, 4 * h, 4 * h + 3, tiles[h]));
        return;
      end
      beat        = beats_expected[tiles[h]].pop_front();
      wanted_half = cell_half(tiles[h], beat);
      if (half != wanted_half) begin
        fail($sformatf("cell %h: slots %0d to %0d expected %h (next beat of tile %0d), seen %h",
                       bcast_cell, 4 * h, 4 * h + 3, wanted_half, tiles[h], half));
      end
      beats_broadcast++;
    end

    if (tiles[0] < 0) begin
      fail($sformatf("cell %h has no beat in slots 0 to 3", bcast_cell));
    end
    if (tiles[0] == tiles[1]) begin
      fail($sformatf("cell %h takes two beats of tile %0d", bcast_cell, tiles[0]));
    end
    if (pairs_expected.size() > 0) begin
      wanted = pairs_expected.pop_front();
      if (wanted.first != tiles[0] || wanted.second != tiles[1]) begin
        fail($sformatf("release %0d: pointer %0d, expected tiles %s, seen %s (cell %h)", releases, pointer,
                       pair_text(wanted.first, wanted.second), pair_text(tiles[0], tiles[1]), bcast_cell));
      end
    end
    pointer = ((tiles[1] >= 0 ? tiles[1] : tiles[0]) + 1) % 4;
  endfunction

  // CORE SAMPLING AND DRIVERS

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run took too long");
    end

    if (rst_n) begin
      for (int t = 0; t < 4; t++) begin
        if (depth_ready[t] === 1'b1) begin
          ready_seen[t] = 1'b1;
        end
      end
    end

    if (judging) begin
      if ($isunknown(bcast_valid) || $isunknown(depth_ready)) begin
        fail($sformatf("unknown output: bcast_valid %b depth_ready %b", bcast_valid, depth_ready));
      end
      if (bcast_valid && first_valid_edge < 0) begin
        first_valid_edge = cycle;
      end
      if (bcast_valid && bcast_ready) begin
        check_cell();
      end
      for (int t = 0; t < 4; t++) begin
        if (depth_valid[t] && depth_ready[t]) begin
          depth_taken[t] = 1'b1;
          take_beat(t, depth_data[96*t +: 96]);
        end
        held_low[t] = (depth_valid[t] && !depth_ready[t]) ? held_low[t] + 1 : 0;
      end
    end
    -> core_sampled;
  end

  always @(negedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (depth_taken[t]) begin
        depth_taken[t] = 1'b0;
        depth_valid[t] = 1'b0;
        void'(depth_queue[t].pop_front());
      end
      if (!depth_valid[t] && depth_queue[t].size() > 0) begin
        depth_valid[t] = 1'b1;
        depth_data[96*t +: 96] = depth_queue[t][0];
      end
    end
    bcast_ready = bcast_open;
  end

  // RING MASTER

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_in_valid && ring_in_ready) begin
      ring_taken = 1'b1;
    end
    if (ring_live && ring_out_valid === 1'b1) begin
      ring_returned.push_back({ring_out_first, ring_out_data});
    end
    -> ring_sampled;
  end

  always @(negedge ring_clk) begin
    if (ring_taken) begin
      ring_taken = 1'b0;
      void'(ring_flits.pop_front());
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    if (ring_live && ring_in_ready === 1'b1 && ring_flits.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_first = ring_flits[0][16];
      ring_in_data  = ring_flits[0][15:0];
    end
  end

  task automatic ring_write(int node, int address, logic [31:0] data);
    logic [15:0] header;
    logic [15:0] wanted;
    int          waited;

    header = make_header(OP_WRITE, 3'(node), 9'(address));
    wanted = make_header(OP_WRITE, 3'(node), 9'(address), STATUS_OK);
    ring_returned.delete();
    ring_flits.push_back({1'b1, header});
    ring_flits.push_back({1'b0, data[15:0]});
    ring_flits.push_back({1'b0, data[31:16]});

    waited = 0;
    while (ring_returned.size() < 3) begin
      @(ring_sampled);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("ring write %h %h did not return", header, data));
        return;
      end
    end
    if (ring_returned[0] != {1'b1, wanted} || ring_returned[1] != {1'b0, data[15:0]} ||
        ring_returned[2] != {1'b0, data[31:16]}) begin
      fail($sformatf("ring write %h %h returned %h %h %h", header, data, ring_returned[0], ring_returned[1],
                     ring_returned[2]));
    end
  endtask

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
    ring_clk = 1'b0;
    #(1.3ns);
    forever begin
      #(RING_PERIOD_NS * 0.5ns);
      ring_clk = ~ring_clk;
    end
  end

  // PROGRAM HELPERS

  task automatic wait_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_tiles_ready();
    int waited;

    waited = 0;
    while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
      @(core_sampled);
      waited++;
      if (waited > 500) begin
        fail($sformatf("depth_ready did not rise after the core reset (seen %p)", ready_seen));
        return;
      end
    end
    judging = 1'b1;
  endtask

  task automatic power_on();
    int waited;

    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_tiles_ready();

    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      @(ring_sampled);
      waited++;
      if (waited > 100) begin
        fail("ring_in_ready did not rise after the ring reset");
        return;
      end
    end
    ring_live = 1'b1;
    repeat (20) @(ring_sampled);
  endtask

  // Beats in transit are lost in the reset, so the mirror starts over.
  task automatic core_reset();
    for (int t = 0; t < 4; t++) begin
      if (depth_queue[t].size() > 0) begin
        fail($sformatf("tile %0d still has beats to send at the core reset", t));
      end
    end
    @(negedge clk);
    judging = 1'b0;
    rst_n   = 1'b0;
    repeat (40) @(negedge clk);
    mirror_reset();
    ready_seen = '{default: 1'b0};
    rst_n = 1'b1;
    wait_tiles_ready();
    repeat (20) @(ring_sampled);
  endtask

  task automatic configure_tiles();
    for (int i = 0; i < 7; i++) begin
      thresholds[20*i +: 20] = 20'((i + 1) * LEVEL_STEP) << 4;
    end
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 7; i++) begin
        ring_write(1 + t, 'h100 + i, {12'h000, thresholds[20*i +: 20]});
      end
      ring_write(1 + t, 'h107, 32'h0000_0000);
    end
  endtask

  function automatic void send_beats(int t, int count);
    for (int i = 0; i < count; i++) begin
      depth_queue[t].push_back(make_beat(t));
    end
  endfunction

  function automatic void expect_pair(int first, int second);
    pair_t entry;

    entry.first  = first;
    entry.second = second;
    pairs_expected.push_back(entry);
  endfunction

  task automatic wait_backed_up(logic [3:0] mask);
    int  waited;
    bit  done;

    waited = 0;
    done   = 1'b0;
    while (!done) begin
      @(core_sampled);
      done = 1'b1;
      for (int t = 0; t < 4; t++) begin
        if (!mask[t]) begin
          continue;
        end
        if (depth_queue[t].size() == 0) begin
          fail($sformatf("tile %0d sent all its beats without backing up", t));
          return;
        end
        if (held_low[t] < BACKED_UP) begin
          done = 1'b0;
        end
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("tiles %b did not back up (held low %p)", mask, held_low));
        return;
      end
    end
  endtask

  // Waits until every beat sent has been broadcast, then watches for strays.
  task automatic drain();
    int waited;
    int left;

    waited = 0;
    forever begin
      left = 0;
      for (int t = 0; t < 4; t++) begin
        left += depth_queue[t].size() + beats_expected[t].size();
      end
      if (left == 0 && depth_valid == 4'b0000) begin
        break;
      end
      @(core_sampled);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%0d beats not sent or not broadcast", left));
        return;
      end
    end
    wait_cycles(40);
    if (pairs_expected.size() > 0) begin
      fail($sformatf("release %0d: %0d expected cells never came", releases, pairs_expected.size()));
    end
  endtask

  // RELEASES

  // Only the pairs listed are fixed. Once a tile's two station entries are used up,
  // its refill races the next cell, so later cells are checked for content alone.
  task automatic release_cells(string label);
    string wanted;
    int    waited;

    releases++;
    wanted = "";
    foreach (pairs_expected[c]) begin
      wanted = {wanted, " ", pair_text(pairs_expected[c].first, pairs_expected[c].second)};
    end
    bcast_open = 1'b1;
    waited = 0;
    while (pairs_expected.size() > 0) begin
      @(core_sampled);
      waited++;
      if (waited > 200) begin
        fail($sformatf("release %0d: %0d expected cells never came", releases, pairs_expected.size()));
        return;
      end
    end
    $display("%s: release %0d, %s, cells%s", test_name, releases, label, wanted);
    drain();
  endtask

  // One beat with the output open goes alone into slots 0 to 3.
  task automatic lone_beat(int t);
    longint latency;
    int     waited;

    bcast_open = 1'b1;
    first_take = '{default: -1};
    first_valid_edge = -1;
    wait_cycles(1);
    send_beats(t, 1);
    expect_pair(t, -1);
    waited = 0;
    while (first_valid_edge < 0) begin
      @(core_sampled);
      waited++;
      if (waited > 100) begin
        fail($sformatf("the lone beat of tile %0d was never broadcast", t));
        return;
      end
    end
    latency = first_valid_edge - 1 - first_take[t];
    if (latency != 11 && latency != 12) begin
      fail($sformatf("lone beat of tile %0d taken at edge %0d raised bcast_valid at edge n + %0d, expected n + 12 or n + 11",
                     t, first_take[t], latency));
    end
    drain();
    $display("%s: lone beat of tile %0d broadcast alone at n + %0d, pointer %0d", test_name, t, latency, pointer);
  endtask

  // Every tile takes its first beat at the same edge, so the first two cells are
  // packed with all four tiles waiting.
  task automatic fill_at_once();
    bcast_open = 1'b0;
    first_take = '{default: -1};
    wait_cycles(1);
    for (int t = 0; t < 4; t++) begin
      send_beats(t, FILL_BEATS);
    end
    wait_backed_up(4'b1111);
    if (first_take[0] != first_take[1] || first_take[0] != first_take[2] || first_take[0] != first_take[3]) begin
      fail($sformatf("tiles took their first beats at edges %p, so the first cells are not fixed", first_take));
    end
    wait_cycles(20);
  endtask

  // The filler alone fills the broadcast station with two lone cells, and moves the
  // pointer to the tile after it, before the other tiles send anything.
  task automatic fill_in_turn(int filler, logic [3:0] mask);
    bcast_open = 1'b0;
    wait_cycles(1);
    send_beats(filler, FILL_BEATS);
    wait_backed_up(4'(1 << filler));
    for (int t = 0; t < 4; t++) begin
      if (mask[t] && t != filler) begin
        send_beats(t, FILL_BEATS);
      end
    end
    wait_backed_up(mask);
    wait_cycles(20);
    expect_pair(filler, -1);
    expect_pair(filler, -1);
  endtask

  task automatic release_from_tile0(string label);
    fill_at_once();
    for (int c = 0; c < 3; c++) begin
      expect_pair(0, 1);
      expect_pair(2, 3);
    end
    release_cells(label);
  endtask

  // RUNS

  task automatic run_order();
    configure_tiles();

    // Pointer to tile 3
    lone_beat(2);

    // All four tiles from pointer 3
    fill_at_once();
    expect_pair(3, 0);
    expect_pair(1, 2);
    expect_pair(3, 0);
    expect_pair(1, 2);
    expect_pair(3, 0);
    expect_pair(1, 2);
    release_cells("all tiles at once from pointer 3");

    // Tiles 1 and 3, wrapping to tile 1
    fill_in_turn(1, 4'b1010);
    expect_pair(3, 1);
    expect_pair(3, 1);
    release_cells("tiles 1 and 3 after tile 1");

    // Tiles 0, 1 and 3, skipping tile 2
    fill_in_turn(3, 4'b1011);
    expect_pair(0, 1);
    expect_pair(3, 0);
    expect_pair(1, 3);
    release_cells("tiles 0, 1 and 3 after tile 3");

    // Tiles 0 and 2, wrapping to tile 0
    fill_in_turn(0, 4'b0101);
    expect_pair(2, 0);
    expect_pair(2, 0);
    release_cells("tiles 0 and 2 after tile 0");

    // All four tiles after tile 1
    fill_in_turn(1, 4'b1111);
    expect_pair(2, 3);
    expect_pair(0, 1);
    expect_pair(2, 3);
    expect_pair(0, 1);
    release_cells("all tiles after tile 1");
  endtask

  task automatic run_order_reset();
    longint cells_before;

    configure_tiles();

    // Pointer from the power-on reset
    release_from_tile0("all tiles at once after power-on");

    // Pointer to tile 2, with beats still held
    lone_beat(1);
    bcast_open = 1'b0;
    send_beats(1, 3);
    wait_cycles(60);
    if (pointer != 2) begin
      fail($sformatf("pointer before the core reset is %0d, expected 2", pointer));
    end

    // No cell survives the core reset
    core_reset();
    cells_before = cells_taken;
    bcast_open = 1'b1;
    wait_cycles(100);
    if (cells_taken != cells_before) begin
      fail($sformatf("%0d cells sent after the core reset with no beat sent", cells_taken - cells_before));
    end
    bcast_open = 1'b0;

    // Pointer from the core reset
    configure_tiles();
    release_from_tile0("all tiles at once after a core reset from pointer 2");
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
    bcast_ready   = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;

    failed           = 1'b0;
    cycle            = 0;
    ring_cycle       = 0;
    judging          = 1'b0;
    ready_seen       = '{default: 1'b0};
    bcast_open       = 1'b0;
    depth_taken      = '{default: 1'b0};
    beats_made       = '{default: 0};
    first_take       = '{default: -1};
    held_low         = '{default: 0};
    cells_taken      = 0;
    beats_broadcast  = 0;
    first_valid_edge = -1;
    releases         = 0;
    ring_live        = 1'b0;
    ring_taken       = 1'b0;
    mirror_reset();

    test_name = "order";
    void'($value$plusargs("test=%s", test_name));

    power_on();
    case (test_name)
      "order":       run_order();
      "order_reset": run_order_reset();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d releases, %0d cells, %0d beats broadcast, %0d cycles", test_name, releases, cells_taken,
             beats_broadcast, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
