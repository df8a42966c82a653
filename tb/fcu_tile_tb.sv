`timescale 1ns / 1ps

module fcu_tile_tb;

  // CLOCKS, RESETS AND STRAPS
  real         period_ns = 1.0;
  real         ring_period_ns = 5.013;       // 5 ns, detuned so that the clock phases drift
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [2:0]  node_id = 3'd1;

  // DEPTH AND LEVEL STREAMS
  logic        depth_valid = 1'b0;
  logic [95:0] depth_data = '0;
  logic        depth_ready;
  logic        level_valid;
  logic [63:0] level_data;
  logic        level_ready = 1'b0;

  // RING
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  fcu_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .node_id        (node_id),
    .depth_valid    (depth_valid),
    .depth_data     (depth_data),
    .depth_ready    (depth_ready),
    .level_valid    (level_valid),
    .level_data     (level_data),
    .level_ready    (level_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  // CONSTANTS
  localparam logic [27:0] UNREPORTED_WORD = 28'h F00_0000;
  localparam logic [19:0] THRESHOLD_RESET = 20'h F_FFFF;
  localparam logic [31:0] STATUS_VALUE = 32'h 0000_0104;
  localparam logic [1:0]  OP_READ = 2'd0;
  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_COMMAND = 2'd2;
  localparam logic [1:0]  OP_RESERVED = 2'd3;
  localparam logic [1:0]  STATUS_SENT = 2'd0;
  localparam logic [1:0]  STATUS_OK = 2'd1;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;
  localparam logic [8:0]  ADDRESS_STATUS = 9'h000;
  localparam logic [8:0]  ADDRESS_DROP_COUNT = 9'h001;
  localparam logic [8:0]  ADDRESS_PARITY_COUNT = 9'h002;
  localparam int          INIT_CYCLES = 64;
  localparam int          READY_RISE_LIMIT = 110;     // initialization plus pipeline, after the release edge
  localparam int          STALL_EDGES = 2;            // level_ready pin register, then the registered depth_ready
  localparam int          RING_TIMEOUT = 400;
  localparam int          DRAIN_CYCLES = 64;
  localparam int          SAMPLE_VECTORS = 400;
  localparam int          STREAM_DEPTH = 4096;
  localparam int          EXPECT_DEPTH = 4096;

  // RUN CONTROL
  string       test_name = "";
  int          max_errors = 1;
  int          error_count = 0;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  longint      watchdog_cycles = 200000;
  int unsigned seed = 1;

  function automatic int unsigned random_below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  function automatic void finish_fail(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR time %0t cycle %0d ring %0d test %s: %s", $realtime, cycle, ring_cycle, test_name, message);
    if (error_count >= max_errors) begin
      finish_fail("error limit reached");
    end
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      finish_fail($sformatf("watchdog expired after %0d cycles", cycle));
    end
  end

  // SCOREBOARD STATE
  logic [27:0] model_word [256];
  logic [2:0]  config_k [8];
  logic [19:0] config_hyst [8];
  logic [19:0] config_threshold [8][7];
  int          drop_count = 0;
  int          parity_count = 0;
  logic [63:0] expected_beats [$];
  logic [63:0] observed_beats [$];
  int          fault_queue = -1;
  int          fault_bit = 0;
  bit          fault_every_write = 1'b0;     // every write of words 0 to 7 of bank 0 is corrupted

  function automatic logic [3:0] parity_of(input logic [23:0] data);
    logic [3:0] bits;
    for (int group = 0; group < 4; group++) begin
      bits[group] = ^data[6*group +: 6];
    end
    return bits;
  endfunction

  function automatic logic [27:0] make_word(input logic [19:0] average, input logic [2:0] level, input logic flag);
    return {parity_of({flag, level, average}), flag, level, average};
  endfunction

  function automatic logic [2:0] count_at_or_below(input logic [19:0] thresholds [7], input logic [20:0] value);
    int count = 0;
    for (int index = 0; index < 7; index++) begin
      if ({1'b0, thresholds[index]} <= value) count++;
    end
    return 3'(count);
  endfunction

  // One sample applied to one state word
  function automatic void tile_sample(input logic [27:0] word, input logic [15:0] depth, input logic [2:0] k,
                                      input logic [19:0] hyst, input logic [19:0] thresholds [7],
                                      output logic [27:0] new_word, output bit report, output bit parity_error);
    logic [3:0]         wrong;
    logic [19:0]        average;
    logic [2:0]         level;
    logic               flag;
    logic signed [20:0] difference;
    logic signed [20:0] step;
    logic [20:0]        sum;
    logic [19:0]        new_average;
    logic [2:0]         raw_level;
    logic [2:0]         low_level;
    logic [2:0]         new_level;
    logic               new_flag;

    wrong = parity_of(word[23:0]) ^ word[27:24];
    report = 1'b0;
    parity_error = 1'b0;
    average = word[19:0];
    level = word[22:20];
    flag = word[23];
    if (wrong == 4'hF) begin
      average = '0;
      level = '0;
      flag = 1'b0;
      report = 1'b1;
    end else if (wrong != 4'h0) begin
      parity_error = 1'b1;
    end

    if (parity_error) begin
      new_average = {depth, 4'b0000};
      new_level = count_at_or_below(thresholds, {1'b0, new_average});
      new_flag = 1'b0;
      report = 1'b1;
    end else begin
      difference = $signed({1'b0, depth, 4'b0000}) - $signed({1'b0, average});
      step = difference >>> k;
      sum = 21'($signed({1'b0, average}) + step);
      new_average = sum[19:0];
      raw_level = count_at_or_below(thresholds, {1'b0, new_average});
      low_level = count_at_or_below(thresholds, {1'b0, new_average} + {1'b0, hyst});
      if (raw_level > level) begin
        new_level = raw_level;
        new_flag = 1'b1;
      end else if (low_level < level) begin
        new_level = low_level;
        new_flag = 1'b0;
      end else begin
        new_level = level;
        new_flag = flag;
      end
      if (new_level != level) report = 1'b1;
    end
    new_word = make_word(new_average, new_level, new_flag);
  endfunction

  function automatic void model_reset();
    for (int queue = 0; queue < 256; queue++) model_word[queue] = UNREPORTED_WORD;
    for (int p = 0; p < 8; p++) begin
      config_k[p] = '0;
      config_hyst[p] = '0;
      for (int index = 0; index < 7; index++) config_threshold[p][index] = THRESHOLD_RESET;
    end
    drop_count = 0;
    parity_count = 0;
    expected_beats.delete();
    fault_queue = -1;
  endfunction

  function automatic void model_beat(input logic [95:0] beat);
    logic [63:0] level_beat;
    logic [23:0] sample;
    logic [7:0]  queue;
    logic [27:0] new_word;
    bit          report;
    bit          parity_error;

    level_beat = '0;
    for (int slot = 0; slot < 4; slot++) begin
      sample = beat[24*slot +: 24];
      queue = sample[23:16];
      if (queue[7:6] != 2'(slot)) begin
        if (drop_count < 16'hFFFF) drop_count++;
      end else begin
        tile_sample(model_word[queue], sample[15:0], config_k[queue[2:0]], config_hyst[queue[2:0]],
                    config_threshold[queue[2:0]], new_word, report, parity_error);
        model_word[queue] = new_word;
        if (fault_every_write && queue < 8'd8) model_word[queue] = new_word ^ (28'd1 << fault_bit);
        if (fault_queue == int'(queue)) begin
          model_word[queue] = new_word ^ (28'd1 << fault_bit);
          fault_queue = -1;
        end
        if (parity_error && parity_count < 16'hFFFF) parity_count++;
        if (report) level_beat[16*slot +: 16] = {1'b1, queue, new_word[22:20], 4'b0000};
      end
    end
    if (level_beat != '0) expected_beats.push_back(level_beat);
  endfunction

  function automatic logic [2:0] model_level(input int queue);
    return model_word[queue][22:20];
  endfunction

  // CORE-DOMAIN MONITOR
  bit          core_checks_enabled = 1'b0;
  longint      depth_ready_low_from = 0;
  longint      depth_ready_low_until = -1;
  longint      depth_transfers = 0;
  longint      level_transfers = 0;
  logic        depth_ready_previous = 1'b0;
  bit          level_hold_pending = 1'b0;
  logic [63:0] level_held_data = '0;
  int          stall_edges = 0;
  int          stall_accept_peak = 0;
  int          stall_accepts = 0;
  bit          measure_throughput = 1'b0;
  int          throughput_count = 0;
  longint      throughput_first = 0;
  int          throughput_windows = 0;
  bit          record_observed = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (core_checks_enabled) begin
      core_monitor();
    end else if (depth_valid && depth_ready === 1'b1) begin
      depth_transfers++;
    end
  end

  function automatic void core_monitor();
    bit depth_transfer;
    logic [63:0] expected;

    // Depth side
    if ($isunknown(depth_ready) || $isunknown(level_valid)) begin
      report_error("unknown value on depth_ready or level_valid");
    end
    depth_transfer = depth_valid && depth_ready;
    if (depth_ready && cycle >= depth_ready_low_from && cycle <= depth_ready_low_until) begin
      report_error("depth_ready high during reset or initialization");
    end
    if (depth_ready && depth_ready_previous) begin
      report_error("depth_ready high in two consecutive cycles");
    end
    depth_ready_previous = depth_ready;
    if (depth_transfer) begin
      depth_transfers++;
      model_beat(depth_data);
      if (measure_throughput) begin
        if (throughput_count == 0) throughput_first = cycle;
        throughput_count++;
        if (throughput_count == 65) begin
          if (cycle - throughput_first > 128) begin
            report_error($sformatf("64 beats took %0d cycles, refresh period is 128", cycle - throughput_first));
          end
          throughput_windows++;
          throughput_count = 1;
          throughput_first = cycle;
        end
      end
    end

    // Stall rule
    if (!level_ready) begin
      stall_edges++;
      if (depth_transfer) stall_accepts++;
      if (stall_accepts > stall_accept_peak) stall_accept_peak = stall_accepts;
      if (depth_transfer && stall_edges > STALL_EDGES) begin
        report_error($sformatf("beat accepted with level_ready low for %0d edges", stall_edges));
      end
    end else begin
      stall_edges = 0;
      stall_accepts = 0;
    end

    // Level side
    if (level_hold_pending && !(level_valid && level_data == level_held_data)) begin
      report_error($sformatf("level beat %016h withdrawn or changed before transfer", level_held_data));
    end
    if (level_valid) begin
      if ($isunknown(level_data)) report_error("unknown level_data with level_valid");
      if (expected_beats.size() == 0) begin
        report_error($sformatf("unexpected level beat %016h", level_data));
      end else if (level_ready) begin
        expected = expected_beats.pop_front();
        level_transfers++;
        if (record_observed) observed_beats.push_back(level_data);
        if (level_data !== expected) begin
          report_error($sformatf("level beat %016h, expected %016h", level_data, expected));
        end
      end
    end
    level_hold_pending = level_valid && !level_ready;
    level_held_data = level_data;
  endfunction

  // DEPTH SOURCE
  logic [95:0] depth_pending [$];
  int          depth_idle_percent = 0;
  longint      depth_offered = 0;

  always @(negedge clk) begin
    if (!depth_valid || depth_transfers != depth_offered) begin
      depth_offered = depth_transfers;
      if (depth_pending.size() != 0 && random_below(100) >= depth_idle_percent) begin
        depth_valid = 1'b1;
        depth_data = depth_pending.pop_front();
      end else begin
        depth_valid = 1'b0;
        depth_data = {$urandom, $urandom, $urandom};
      end
    end
  end

  // LEVEL SINK
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_NEVER} ready_mode_t;
  ready_mode_t level_ready_mode = READY_ALWAYS;
  int          level_ready_percent = 50;
  int          burst_remaining = 0;

  always @(negedge clk) begin
    case (level_ready_mode)
      READY_ALWAYS: level_ready = 1'b1;
      READY_NEVER:  level_ready = 1'b0;
      READY_RANDOM: level_ready = random_below(100) < level_ready_percent;
      READY_BURSTS: begin
        if (burst_remaining == 0) begin
          level_ready = ~level_ready;
          burst_remaining = level_ready ? 1 + int'(random_below(60)) : 1 + int'(random_below(60));
        end else begin
          burst_remaining--;
        end
      end
      default: level_ready = 1'b1;
    endcase
  end

  // RING MONITOR
  logic [16:0] ring_flits [$];
  longint      ring_flit_cycles [$];
  bit          ring_capture = 1'b0;
  int          ring_latency = 0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_capture) begin
      if ($isunknown(ring_out_valid)) report_error("unknown ring_out_valid");
      if (ring_out_valid) begin
        ring_flits.push_back({ring_out_first, ring_out_data});
        ring_flit_cycles.push_back(ring_cycle);
      end
    end
  end

  // RING MASTER
  int          ring_max_gap = 0;
  longint      ring_sent_cycle [3];
  logic [15:0] result_header;
  logic [31:0] result_data;
  bit          result_returned;

  task automatic ring_drive_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'($urandom);
    ring_in_data = 16'($urandom);
  endtask

  task automatic ring_drive_flit(input logic first, input logic [15:0] data, output longint sample_cycle);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    sample_cycle = ring_cycle + 1;
  endtask

  task automatic ring_send_flits(input logic [15:0] header, input logic [31:0] data, input int flits);
    logic [15:0] flit_data;
    int          gap;
    for (int index = 0; index < flits; index++) begin
      gap = ring_max_gap > 0 ? int'(random_below(ring_max_gap + 1)) : 0;
      repeat (gap) ring_drive_idle();
      flit_data = index == 0 ? header : (index == 1 ? data[15:0] : data[31:16]);
      ring_drive_flit(index == 0, flit_data, ring_sent_cycle[index]);
    end
    ring_drive_idle();
  endtask

  task automatic ring_wait_flits(input int count, input int timeout);
    longint deadline;
    deadline = ring_cycle + timeout;
    while (ring_flits.size() < count && ring_cycle < deadline) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_expect_quiet(input string context_text);
    if (ring_flits.size() != 0) begin
      report_error($sformatf("%0d unexpected ring flits before %s, first %05h", ring_flits.size(), context_text,
                             ring_flits[0]));
      ring_flits.delete();
      ring_flit_cycles.delete();
    end
  endtask

  // One packet to any node; checks framing, pass-through timing and unchanged fields
  task automatic ring_serve_access();
    logic [15:0] header;
    logic [31:0] data;
    logic [1:0]  op;
    logic [2:0]  node;
    logic [16:0] flit [3];
    longint      flit_cycle [3];
    int          latency;

    header = request_header;
    data = request_data;
    op = header[15:14];
    node = header[13:11];
    ring_expect_quiet($sformatf("packet %04h", header));
    ring_send_flits(header, data, 3);
    ring_wait_flits(3, RING_TIMEOUT);
    result_returned = ring_flits.size() >= 3;
    if (!result_returned) begin
      report_error($sformatf("packet %04h did not return (%0d flits)", header, ring_flits.size()));
      ring_flits.delete();
      ring_flit_cycles.delete();
      return;
    end
    for (int index = 0; index < 3; index++) begin
      flit[index] = ring_flits.pop_front();
      flit_cycle[index] = ring_flit_cycles.pop_front();
    end
    result_header = flit[0][15:0];
    result_data = {flit[2][15:0], flit[1][15:0]};
    if (!flit[0][16] || flit[1][16] || flit[2][16]) begin
      report_error($sformatf("packet %04h returned with first flags %b%b%b", header, flit[0][16], flit[1][16],
                             flit[2][16]));
    end

    if (node == node_id) begin
      if (flit_cycle[1] != flit_cycle[0] + 1 || flit_cycle[2] != flit_cycle[1] + 1) begin
        report_error($sformatf("packet %04h returned on ring cycles %0d %0d %0d, not consecutive", header,
                               flit_cycle[0], flit_cycle[1], flit_cycle[2]));
      end
      if (result_header[15:11] != header[15:11] || result_header[8:0] != header[8:0]) begin
        report_error($sformatf("packet %04h returned with header %04h", header, result_header));
      end
      if (result_header[10:9] == STATUS_SENT || result_header[10:9] == 2'd3) begin
        report_error($sformatf("packet %04h returned with status %0d", header, result_header[10:9]));
      end
      // An errored packet makes no access, so even a read returns its data flits unchanged
      if ((op != OP_READ || result_header[10:9] == STATUS_ERROR) && result_data != data) begin
        report_error($sformatf("packet %04h changed its data from %08h to %08h", header, data, result_data));
      end
    end else begin
      if (result_header != header || result_data != data) begin
        report_error($sformatf("packet %04h %08h for another node came back as %04h %08h", header, data,
                               result_header, result_data));
      end
      for (int index = 0; index < 3; index++) begin
        latency = int'(flit_cycle[index] - ring_sent_cycle[index]);
        if (ring_latency == 0) ring_latency = latency;
        if (latency != ring_latency || latency < 1 || latency > 3) begin
          report_error($sformatf("flit %0d of packet %04h passed in %0d ring cycles, earlier %0d", index, header,
                                 latency, ring_latency));
        end
      end
    end
    repeat (2) @(negedge ring_clk);
    ring_expect_quiet($sformatf("end of packet %04h", header));
  endtask

  // Ring requests are served by one process, so that the packet code is elaborated once
  logic [15:0] request_header;
  logic [31:0] request_data;
  int          request_flits;
  bit          request_access;
  int          request_count = 0;
  int          served_count = 0;

  initial begin : ring_server
    forever begin
      wait (request_count != served_count);
      if (request_access) begin
        ring_serve_access();
      end else begin
        ring_send_flits(request_header, request_data, request_flits);
      end
      served_count++;
    end
  end

  task automatic ring_access(input logic [1:0] op, input logic [2:0] node, input logic [8:0] address,
                             input logic [31:0] data);
    request_header = {op, node, STATUS_SENT, address};
    request_data = data;
    request_access = 1'b1;
    request_count++;
    wait (served_count == request_count);
  endtask

  task automatic ring_send_packet(input logic [15:0] header, input logic [31:0] data, input int flits);
    request_header = header;
    request_data = data;
    request_flits = flits;
    request_access = 1'b0;
    request_count++;
    wait (served_count == request_count);
  endtask

  task automatic expect_access(input logic [1:0] op, input logic [8:0] address, input logic [31:0] data,
                               input logic [1:0] expected_status, input logic [31:0] expected_data);
    ring_access(op, node_id, address, data);
    if (!result_returned) return;
    if (result_header[10:9] != expected_status) begin
      report_error($sformatf("op %0d address %03h: status %0d, expected %0d", op, address, result_header[10:9],
                             expected_status));
    end else if (op == OP_READ && expected_status == STATUS_OK && result_data != expected_data) begin
      report_error($sformatf("read of %03h gave %08h, expected %08h", address, result_data, expected_data));
    end
  endtask

  function automatic logic [31:0] register_value(input logic [8:0] address);
    int p;
    int index;
    if (address == ADDRESS_STATUS) return STATUS_VALUE;
    if (address == ADDRESS_DROP_COUNT) return 32'(drop_count);
    if (address == ADDRESS_PARITY_COUNT) return 32'(parity_count);
    p = int'(address[5:3]);
    index = int'(address[2:0]);
    if (index == 7) return {5'b0, config_k[p], 4'b0, config_hyst[p]};
    return {12'b0, config_threshold[p][index]};
  endfunction

  task automatic expect_read(input logic [8:0] address);
    expect_access(OP_READ, address, $urandom, STATUS_OK, register_value(address));
  endtask

  // Configuration writes land in the scoreboard only when the tile acknowledges them
  task automatic config_write(input logic [8:0] address, input logic [31:0] value);
    int p;
    int index;
    expect_access(OP_WRITE, address, value, STATUS_OK, '0);
    if (!result_returned || result_header[10:9] != STATUS_OK) return;
    if (address == ADDRESS_DROP_COUNT) begin
      drop_count = 0;
    end else if (address == ADDRESS_PARITY_COUNT) begin
      parity_count = 0;
    end else begin
      p = int'(address[5:3]);
      index = int'(address[2:0]);
      if (index == 7) begin
        config_k[p] = value[26:24];
        config_hyst[p] = value[19:0];
      end else begin
        config_threshold[p][index] = value[19:0];
      end
    end
  endtask

  function automatic logic [8:0] threshold_address(input int p, input int index);
    return 9'h100 + 9'(8 * p + index);
  endfunction

  // RESETS
  longint reset_release_cycle = 0;

  task automatic core_reset(input int length);
    longint fall_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    core_checks_enabled = 1'b0;
    repeat (3) @(negedge clk);
    model_reset();
    level_hold_pending = 1'b0;
    depth_ready_previous = 1'b0;
    stall_edges = 0;
    stall_accepts = 0;
    throughput_count = 0;
    depth_ready_low_from = fall_cycle + 4;
    depth_ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_checks_enabled = 1'b1;
    repeat (length - 3) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    depth_ready_low_until = cycle + INIT_CYCLES + (test_mode ? 0 : 2);
  endtask

  task automatic wait_core_ready();
    level_ready_mode = READY_ALWAYS;
    while (depth_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > reset_release_cycle + READY_RISE_LIMIT) begin
        report_error($sformatf("depth_ready still low %0d cycles after the reset ended", cycle - reset_release_cycle));
        return;
      end
    end
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_capture = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_flits.delete();
    ring_flit_cycles.delete();
    ring_capture = 1'b1;
    repeat (length - 3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_settle();
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    model_reset();
    depth_ready_low_from = cycle + 1;
    depth_ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_checks_enabled = 1'b1;
    @(negedge ring_clk);
    ring_flits.delete();
    ring_flit_cycles.delete();
    ring_capture = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    depth_ready_low_until = cycle + INIT_CYCLES + 2;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_settle();
    wait_core_ready();
  endtask

  // TRAFFIC HELPERS
  function automatic logic [23:0] make_sample(input int slot, input int word, input int depth);
    return {2'(slot), 6'(word), 16'(depth)};
  endfunction

  function automatic logic [95:0] make_beat(input logic [23:0] sample0, input logic [23:0] sample1,
                                            input logic [23:0] sample2, input logic [23:0] sample3);
    return {sample3, sample2, sample1, sample0};
  endfunction

  function automatic int random_depth(input int depth_limit);
    int choice;
    choice = int'(random_below(20));
    if (choice == 0) return 0;
    if (choice == 1) return 16'hFFFF;
    return int'(random_below(depth_limit + 1));
  endfunction

  // Random beat over span words from base, with some wrong-bank samples if asked
  function automatic logic [95:0] random_beat(input int base, input int span, input int depth_limit,
                                              input int wrong_percent);
    logic [95:0] beat;
    int          slot_bank;
    for (int slot = 0; slot < 4; slot++) begin
      slot_bank = slot;
      if (wrong_percent > 0 && int'(random_below(100)) < wrong_percent) begin
        slot_bank = (slot + 1 + int'(random_below(3))) % 4;
      end
      beat[24*slot +: 24] = {2'(slot_bank), 6'((base + int'(random_below(span))) % 64),
                             16'(random_depth(depth_limit))};
    end
    return beat;
  endfunction

  // Beats are generated by one process, so that the generator is elaborated once
  int generate_count = 0;
  int generate_base;
  int generate_span;
  int generate_depth_limit;
  int generate_wrong_percent;
  bit generate_without_priority7 = 1'b0;

  initial begin : beat_generator
    logic [95:0] beat;
    forever begin
      wait (generate_count != 0);
      while (generate_count > 0) begin
        beat = random_beat(generate_base, generate_span, generate_depth_limit, generate_wrong_percent);
        if (generate_without_priority7) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (beat[24*slot + 16 +: 3] == 3'd7) beat[24*slot + 16 +: 3] = 3'd6;
          end
        end
        depth_pending.push_back(beat);
        generate_count--;
      end
    end
  end

  task automatic send_beats(input int count, input int base, input int span, input int depth_limit,
                            input int wrong_percent);
    generate_base = base;
    generate_span = span;
    generate_depth_limit = depth_limit;
    generate_wrong_percent = wrong_percent;
    generate_count = count;
    wait (generate_count == 0);
  endtask

  task automatic wait_sent();
    longint deadline;
    deadline = cycle + 4 * depth_pending.size() + 2000;
    while ((depth_pending.size() != 0 || depth_valid) && cycle < deadline) @(negedge clk);
    if (depth_pending.size() != 0 || depth_valid) report_error("depth beats not accepted");
  endtask

  // Wait until every accepted beat has left, with the level sink always ready
  task automatic drain();
    wait_sent();
    level_ready_mode = READY_ALWAYS;
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (expected_beats.size() != 0) begin
      report_error($sformatf("%0d level beats missing after drain, next %016h", expected_beats.size(),
                             expected_beats[0]));
      expected_beats.delete();
    end
  endtask

  // Thresholds spread over the depth range, unsorted, with duplicates and extremes
  task automatic random_config(input int k_mode, input int depth_limit);
    logic [19:0] value;
    int          k;
    for (int p = 0; p < 8; p++) begin
      for (int index = 0; index < 7; index++) begin
        case (random_below(12))
          0: value = THRESHOLD_RESET;
          1: value = 20'd0;
          2: value = config_threshold[p][int'(random_below(7))];
          default: value = 20'(random_below((depth_limit << 4) + 1));
        endcase
        config_write(threshold_address(p, index), {12'($urandom), value});
      end
      k = k_mode >= 0 ? k_mode : int'(random_below(8));
      case (random_below(4))
        0: value = 20'd0;
        1: value = 20'(random_below(64));
        2: value = 20'(random_below((depth_limit << 2) + 1));
        default: value = 20'(random_below(1024));
      endcase
      config_write(threshold_address(p, 7), {5'($urandom), 3'(k), 4'($urandom),
                                              value});
    end
  endtask

  // SAMPLE VECTORS FROM THE REFERENCE MODEL
  logic [415:0] sample_vectors [SAMPLE_VECTORS + 1];

  task automatic check_sample_vectors();
    logic [27:0] new_word;
    bit          report;
    bit          parity_error;
    logic [19:0] thresholds [7];
    logic [415:0] vector;
    int          count;

    for (int index = 0; index <= SAMPLE_VECTORS; index++) sample_vectors[index] = '0;
    $readmemh("tests/cases/tile_partition_samples.hex", sample_vectors);
    count = int'(sample_vectors[0][31:0]);
    if (count == 0 || count > SAMPLE_VECTORS) begin
      finish_fail("tests/cases/tile_partition_samples.hex missing or empty");
    end
    for (int index = 1; index <= count; index++) begin
      vector = sample_vectors[index];
      for (int t = 0; t < 7; t++) thresholds[t] = vector[32*(4+t) +: 20];
      tile_sample(vector[27:0], vector[32 +: 16], vector[64 +: 3], vector[96 +: 20], thresholds, new_word, report,
                  parity_error);
      if (new_word != vector[32*11 +: 28] || report != vector[32*12] || parity_error != vector[32*12 + 1]) begin
        report_error($sformatf("bench scoreboard disagrees with the reference model on sample vector %0d", index));
      end
    end
  endtask

  // MODEL STREAM RUN
  logic [127:0] stream [STREAM_DEPTH];
  logic [63:0]  stream_expect [EXPECT_DEPTH];

  task automatic test_model();
    logic [127:0] entry;
    logic [7:0]   opcode;
    int           expect_count;
    bit           ended;

    for (int index = 0; index < STREAM_DEPTH; index++) stream[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) stream_expect[index] = '0;
    $readmemh("tests/cases/tile_partition_stream.hex", stream);
    $readmemh("tests/cases/tile_partition_levels.hex", stream_expect);
    expect_count = int'(stream_expect[0]);
    if (stream[0][127:120] == 8'h00 || expect_count == 0) begin
      finish_fail("tests/cases/tile_partition_stream.hex or tile_partition_levels.hex missing");
    end

    record_observed = 1'b1;
    level_ready_mode = READY_RANDOM;
    level_ready_percent = 70;
    ended = 1'b0;
    for (int index = 0; index < STREAM_DEPTH && !ended; index++) begin
      entry = stream[index];
      opcode = entry[127:120];
      case (opcode)
        8'h01: begin
          drain();
          config_write(entry[104:96], entry[31:0]);
          level_ready_mode = READY_RANDOM;
        end
        8'h02: depth_pending.push_back(entry[95:0]);
        8'h03: begin
          drain();
          expect_access(OP_READ, entry[104:96], '0, STATUS_OK, entry[31:0]);
          level_ready_mode = READY_RANDOM;
        end
        8'h04: begin
          drain();
          level_ready_mode = READY_RANDOM;
        end
        8'hFF: ended = 1'b1;
        default: finish_fail($sformatf("unknown opcode %02h in the tile stream at entry %0d", opcode, index));
      endcase
    end
    if (!ended) finish_fail("tile stream has no end marker");
    drain();

    if (observed_beats.size() != expect_count) begin
      report_error($sformatf("%0d level beats seen, the reference model gives %0d", observed_beats.size(),
                             expect_count));
    end
    for (int index = 0; index < observed_beats.size() && index < expect_count; index++) begin
      if (observed_beats[index] != stream_expect[index + 1]) begin
        report_error($sformatf("level beat %0d is %016h, the reference model gives %016h", index,
                               observed_beats[index], stream_expect[index + 1]));
      end
    end
    record_observed = 1'b0;
  endtask

  // AVERAGING, LEVELS AND HYSTERESIS RUN
  task automatic test_average();
    int k_modes [6] = '{0, 7, -1, 3, -1, 1};
    int boundary_hyst [8] = '{0, 1, 15, 16, 17, 31, 32, 2};
    int boundary_threshold [7] = '{1600, 1601, 1615, 1616, 1617, 1631, 1632};
    int boundary_depth [16] = '{98, 99, 100, 101, 102, 103, 104, 103, 102, 101, 100, 99, 98, 101, 99, 100};
    int depth;

    // Full rate with the refresh period measured
    random_config(0, 4096);
    send_beats(200, 0, 64, 4096, 0);
    repeat (4) @(negedge clk);
    measure_throughput = 1'b1;
    wait_sent();
    measure_throughput = 1'b0;
    if (throughput_windows < 2) report_error("refresh period not measured");
    drain();

    // Several k, whole range of queues, then a few queues back to back
    foreach (k_modes[mode]) begin
      random_config(k_modes[mode], 2048);
      send_beats(150, 0, 64, 2048, 0);
      send_beats(150, int'(random_below(64)), 2, 2048, 0);
      depth_idle_percent = mode % 2 == 0 ? 0 : 40;
      drain();
    end
    depth_idle_percent = 0;

    // Exact threshold and hysteresis boundaries at k = 0, rising and falling through them
    for (int p = 0; p < 8; p++) begin
      config_write(threshold_address(p, 7), {5'b0, 3'd0, 4'b0, 20'(boundary_hyst[p])});
      for (int index = 0; index < 7; index++) begin
        config_write(threshold_address(p, (index + p) % 7), {12'b0, 20'(boundary_threshold[index])});
      end
    end
    for (int round = 0; round < 4; round++) begin
      foreach (boundary_depth[step]) begin
        for (int word = 0; word < 8; word++) begin
          depth = boundary_depth[step] + (round == 3 ? word % 2 : 0);
          depth_pending.push_back(make_beat(make_sample(0, 8 * round + word, depth), make_sample(1, 8 * round + word, depth),
                                            make_sample(2, 8 * round + word, depth), make_sample(3, 8 * round + word, depth)));
        end
      end
    end
    drain();

    // Same queue in every beat at k = 7 with a steady depth near thresholds
    depth = 1000;
    for (int p = 0; p < 8; p++) begin
      config_write(threshold_address(p, 7), {5'b0, 3'd7, 4'b0, 20'd24});
      for (int index = 0; index < 7; index++) begin
        config_write(threshold_address(p, index), {12'b0, 20'((depth << 4) - 160 + 20 * index)});
      end
    end
    for (int index = 0; index < 1200; index++) begin
      depth_pending.push_back(make_beat(make_sample(0, 5, depth), make_sample(1, 5, depth), make_sample(2, 13, depth),
                                        make_sample(3, 22, depth + (index % 3))));
    end
    drain();
    if (model_level(5) == 0 || model_level(64 + 5) == 0 || model_level(128 + 13) == 0) begin
      report_error("steady depth near the thresholds at k = 7 never raised the level");
    end

    // Falling back with hysteresis
    for (int index = 0; index < 600; index++) begin
      depth_pending.push_back(make_beat(make_sample(0, 5, depth - 11), make_sample(1, 5, 0),
                                        make_sample(2, 13, depth - 2), make_sample(3, 22, depth - 1)));
    end
    drain();
  endtask

  // LEVEL BACKPRESSURE RUN
  task automatic test_stall();
    random_config(0, 1024);

    level_ready_mode = READY_RANDOM;
    level_ready_percent = 50;
    send_beats(400, 0, 64, 1024, 0);
    wait_sent();
    level_ready_percent = 15;
    send_beats(200, 0, 8, 1024, 0);
    wait_sent();
    level_ready_mode = READY_BURSTS;
    depth_idle_percent = 20;
    send_beats(600, 0, 64, 1024, 0);
    wait_sent();
    depth_idle_percent = 0;

    // Held low for a long time, then released
    level_ready_mode = READY_NEVER;
    send_beats(200, 0, 3, 1024, 0);
    repeat (400) @(negedge clk);
    if (depth_pending.size() < 190) report_error("beats kept flowing while level_ready was held low");
    level_ready_mode = READY_RANDOM;
    level_ready_percent = 80;
    drain();
    $display("most beats accepted in one stall: %0d", stall_accept_peak);

    // Second configuration with k and hysteresis, every queue
    random_config(-1, 1024);
    level_ready_mode = READY_BURSTS;
    send_beats(400, 0, 64, 1024, 0);
    drain();
  endtask

  // FAULT ON EVERY WRITE
  // Bank 0 writes words 0 to 7 in turn, two cycles apart, so the hook is
  // armed again for the next word as soon as it has fired.
  int fault_next_word = 0;

  always @(negedge clk) begin
    if (fault_every_write && !fcu_ram_fault::armed) begin
      fcu_ram_fault::address = fault_next_word;
      fcu_ram_fault::bit_index = fault_bit;
      fcu_ram_fault::armed = 1'b1;
      fault_next_word = (fault_next_word + 1) % 8;
    end
  end

  // PARITY ERRORS RUN
  task automatic corrupt_and_check(input int bank, input int word, input int bit_index, input int depth,
                                   input int second_depth);
    logic [95:0] beat;
    int          queue;

    queue = 64 * bank + word;
    fcu_ram_fault::address = word;
    fcu_ram_fault::bit_index = bit_index;
    fcu_ram_fault::armed = 1'b1;
    fault_queue = queue;
    fault_bit = bit_index;
    for (int slot = 0; slot < 4; slot++) begin
      beat[24*slot +: 24] = slot == bank ? make_sample(slot, word, depth) : make_sample(slot, (word + 1 + slot) % 64, 300);
    end
    depth_pending.push_back(beat);
    drain();
    if (fcu_ram_fault::armed) begin
      report_error($sformatf("no write to word %0d of bank %0d after the fault was armed", word, bank));
      fcu_ram_fault::armed = 1'b0;
      fault_queue = -1;
    end

    // The next read of the queue sees the flipped bit
    for (int slot = 0; slot < 4; slot++) begin
      beat[24*slot +: 24] = slot == bank ? make_sample(slot, word, second_depth) : make_sample(slot, (word + 9) % 64, 300);
    end
    depth_pending.push_back(beat);
    drain();
  endtask

  task automatic test_parity();
    int cases;
    int bank;
    int word;

    // Levels 0 to 7 at depth multiples of 100
    for (int p = 0; p < 8; p++) begin
      for (int index = 0; index < 7; index++) begin
        config_write(threshold_address(p, 6 - index), {12'b0, 20'(1600 * (index + 1))});
      end
      config_write(threshold_address(p, 7), {5'b0, 3'(p % 3), 4'b0, 20'd200});
    end
    send_beats(300, 0, 64, 800, 0);
    drain();

    // One bit in each group, in the parity field, and the level field of a word at level 5
    cases = 0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      bank = bit_index % 4;
      word = (7 * bit_index + 3) % 64;
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        depth_pending.push_back(make_beat(make_sample(0, word, 530), make_sample(1, word, 530),
                                          make_sample(2, word, 530), make_sample(3, word, 530)));
      end
      drain();
      corrupt_and_check(bank, word, bit_index, 530, bit_index % 2 == 0 ? 530 : 100 + 23 * bit_index);
      cases++;
    end
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      corrupt_and_check(bank_index, 40 + bank_index, 20, 530, 530);
      corrupt_and_check(bank_index, 44 + bank_index, 22, 530, 530);
      cases += 2;
    end
    expect_read(ADDRESS_PARITY_COUNT);
    if (parity_count != cases) report_error($sformatf("scoreboard counted %0d parity errors, %0d injected", parity_count, cases));
    config_write(ADDRESS_PARITY_COUNT, $urandom);
    expect_read(ADDRESS_PARITY_COUNT);

    // Normal traffic after reseeding, then one more error counted from zero
    send_beats(200, 0, 64, 800, 0);
    drain();
    corrupt_and_check(2, 17, 9, 400, 640);
    expect_read(ADDRESS_PARITY_COUNT);
    expect_read(ADDRESS_DROP_COUNT);

    // An error in every sample of bank 0 until the counter saturates, other slots dropped
    fault_bit = 3;
    fault_next_word = 0;
    fault_every_write = 1'b1;
    for (int index = 0; index < 65600; index++) begin
      depth_pending.push_back(make_beat(make_sample(0, index % 8, 100 + index % 700), make_sample(2, 40, 0),
                                        make_sample(3, 41, 0), make_sample(1, 42, 0)));
    end
    wait_sent();
    drain();
    fault_every_write = 1'b0;
    fcu_ram_fault::armed = 1'b0;
    if (parity_count != 16'hFFFF) report_error("parity counter did not reach saturation in the scoreboard");
    expect_read(ADDRESS_PARITY_COUNT);
    expect_read(ADDRESS_DROP_COUNT);

    // Every word read once more to clear the injected errors, then the counter clears on write
    for (int word = 0; word < 8; word++) begin
      depth_pending.push_back(make_beat(make_sample(0, word, 300), make_sample(1, word, 300), make_sample(2, word, 300),
                                        make_sample(3, word, 300)));
    end
    drain();
    expect_read(ADDRESS_PARITY_COUNT);
    config_write(ADDRESS_PARITY_COUNT, 32'h0);
    expect_read(ADDRESS_PARITY_COUNT);
  endtask

  // WRONG-BANK DROPS AND COUNTER SATURATION RUN
  task automatic test_drop();
    random_config(-1, 2048);

    // Mixed beats, some slots in the wrong bank
    send_beats(300, 0, 64, 2048, 30);
    drain();
    expect_read(ADDRESS_DROP_COUNT);
    config_write(ADDRESS_DROP_COUNT, 32'h FFFF_FFFF);
    expect_read(ADDRESS_DROP_COUNT);
    send_beats(100, 0, 64, 2048, 60);
    drain();
    expect_read(ADDRESS_DROP_COUNT);

    // Every slot wrong until the counter saturates
    for (int index = 0; index < 16400; index++) begin
      depth_pending.push_back(make_beat(make_sample(1 + index % 3, index % 64, index),
                                        make_sample(index % 3 == 0 ? 0 : 3, index % 64, index),
                                        make_sample(3, index % 64, index), make_sample(index % 3, index % 64, index)));
    end
    drain();
    expect_read(ADDRESS_DROP_COUNT);
    if (drop_count != 16'hFFFF) report_error("drop counter did not reach saturation in the scoreboard");
    send_beats(20, 0, 64, 2048, 100);
    drain();
    expect_read(ADDRESS_DROP_COUNT);
    expect_read(ADDRESS_PARITY_COUNT);
    config_write(ADDRESS_DROP_COUNT, 32'd0);
    expect_read(ADDRESS_DROP_COUNT);
    send_beats(50, 0, 64, 2048, 25);
    drain();
    expect_read(ADDRESS_DROP_COUNT);
  endtask

  // CORE RESET ALONE RUN
  task automatic test_core_reset();
    // Every queue well above level 0
    for (int p = 0; p < 8; p++) begin
      for (int index = 0; index < 7; index++) config_write(threshold_address(p, index), {12'b0, 20'(800 * (index + 1))});
    end
    for (int word = 0; word < 64; word++) begin
      depth_pending.push_back(make_beat(make_sample(0, word, 400), make_sample(1, word, 420), make_sample(2, word, 440),
                                        make_sample(3, word, 460)));
    end
    send_beats(40, 0, 64, 500, 20);
    drain();
    expect_read(ADDRESS_DROP_COUNT);

    // Minimum-length reset in mid traffic, with a beat waiting as it ends
    level_ready_mode = READY_RANDOM;
    level_ready_percent = 60;
    send_beats(400, 0, 64, 500, 5);
    repeat (150) @(negedge clk);
    core_reset(32);
    level_ready_mode = READY_ALWAYS;
    if (!depth_valid && depth_pending.size() == 0) report_error("no beat waiting at the end of the reset");
    wait_core_ready();
    drain();
    if (!ring_rst_n) report_error("ring reset asserted by mistake");
    repeat (12) @(negedge ring_clk);

    // Configuration and counters back at reset values
    expect_read(ADDRESS_STATUS);
    expect_read(ADDRESS_DROP_COUNT);
    expect_read(ADDRESS_PARITY_COUNT);
    for (int address = 9'h100; address < 9'h140; address++) expect_read(9'(address));

    // Unreported words report level 0 once for every queue
    for (int p = 0; p < 8; p++) begin
      for (int index = 0; index < 7; index++) config_write(threshold_address(p, index), {12'b0, 20'(300 + 50 * index)});
    end
    for (int word = 0; word < 64; word++) begin
      depth_pending.push_back(make_beat(make_sample(0, word, 0), make_sample(1, word, 0), make_sample(2, word, 0),
                                        make_sample(3, word, 0)));
    end
    drain();
    if (level_transfers == 0) report_error("no level beats after the reset");
    for (int word = 0; word < 64; word++) begin
      depth_pending.push_back(make_beat(make_sample(0, word, 0), make_sample(1, word, 0), make_sample(2, word, 0),
                                        make_sample(3, word, 0)));
    end
    drain();

    // Long reset, with the ring answering error for this node and passing other packets
    send_beats(100, 0, 64, 500, 0);
    repeat (60) @(negedge clk);
    fork
      core_reset(600);
      begin
        repeat (4) @(negedge ring_clk);
        expect_access(OP_READ, ADDRESS_STATUS, 32'h1234_5678, STATUS_ERROR, '0);
        expect_access(OP_WRITE, threshold_address(1, 2), 32'h55, STATUS_ERROR, '0);
        ring_access(OP_READ, 3'd3, 9'h012, 32'h89AB_CDEF);
        ring_access(OP_WRITE, 3'd5, 9'h001, 32'h0246_9BDF);
      end
    join
    repeat (2) @(negedge ring_clk);
    expect_access(OP_READ, threshold_address(1, 2), '0, STATUS_ERROR, '0);
    wait_core_ready();
    drain();
    repeat (12) @(negedge ring_clk);
    expect_read(threshold_address(1, 2));
    expect_read(ADDRESS_STATUS);

    // Reset in test mode, where the synchronizers are bypassed
    @(negedge clk);
    test_mode = 1'b1;
    send_beats(60, 0, 64, 500, 0);
    repeat (50) @(negedge clk);
    core_reset(32);
    wait_core_ready();
    drain();
    @(negedge clk);
    test_mode = 1'b0;
    repeat (12) @(negedge ring_clk);
    random_config(2, 500);
    send_beats(200, 0, 64, 500, 10);
    drain();
    expect_read(ADDRESS_DROP_COUNT);
  endtask

  // RING RESET ALONE RUN
  task automatic test_ring_reset();
    logic [8:0]  spare_address;
    logic [31:0] spare_value;
    logic [16:0] flit;
    int          flits_seen;

    random_config(-1, 1024);
    for (int index = 0; index < 7; index++) config_write(threshold_address(7, index), 32'h FFFFF);
    spare_address = threshold_address(7, 3);

    // Traffic on priorities 0 to 6 runs throughout
    level_ready_mode = READY_RANDOM;
    level_ready_percent = 70;
    depth_idle_percent = 20;
    for (int offset = 0; offset < 14; offset++) begin
      generate_without_priority7 = 1'b1;
      send_beats(80, 0, 64, 1024, 0);
      generate_without_priority7 = 1'b0;

      // Reset lands at a different point of a write each time
      spare_value = {12'b0, 20'($urandom)};
      fork
        ring_send_packet({OP_WRITE, node_id, STATUS_SENT, spare_address}, spare_value, 3);
        begin
          repeat (offset) @(negedge ring_clk);
          ring_reset(8);
        end
      join
      ring_settle();
      ring_access(OP_READ, node_id, spare_address, '0);
      if (result_returned) begin
        if (result_header[10:9] != STATUS_OK) report_error("read after a ring reset failed");
        if (result_data != register_value(spare_address) && result_data != spare_value) begin
          report_error($sformatf("register %03h holds %08h after a ring reset, neither old %08h nor new %08h",
                                 spare_address, result_data, register_value(spare_address), spare_value));
        end
        config_threshold[7][3] = result_data[19:0];
      end
      expect_read(threshold_address(int'(random_below(7)), int'(random_below(8))));
    end
    drain();
    depth_idle_percent = 0;

    // Flits without a header after a ring reset are dropped
    ring_reset(8);
    ring_settle();
    for (int index = 0; index < 3; index++) begin
      ring_drive_flit(1'b0, {OP_READ, node_id, STATUS_SENT, ADDRESS_STATUS}, ring_sent_cycle[0]);
    end
    ring_drive_idle();
    repeat (40) @(negedge ring_clk);
    ring_expect_quiet("stray flits after a ring reset");
    expect_read(ADDRESS_STATUS);

    // A header in each of the first ring cycles after the reset is either served whole or lost whole
    for (int delay = 0; delay < 4; delay++) begin
      ring_reset(8);
      repeat (delay) ring_drive_idle();
      ring_send_packet({OP_READ, node_id, STATUS_SENT, ADDRESS_STATUS}, 32'h0, 3);
      repeat (80) @(negedge ring_clk);
      flits_seen = ring_flits.size();
      if (flits_seen == 3) begin
        flit = ring_flits[0];
        if (flit[15:0] != {OP_READ, node_id, STATUS_OK, ADDRESS_STATUS} || {ring_flits[2][15:0], ring_flits[1][15:0]} != STATUS_VALUE) begin
          report_error($sformatf("packet sent %0d ring cycles after a ring reset came back wrong", delay));
        end
      end else if (flits_seen != 0) begin
        report_error($sformatf("packet sent %0d ring cycles after a ring reset came back with %0d flits", delay, flits_seen));
      end
      ring_flits.delete();
      ring_flit_cycles.delete();
      expect_read(ADDRESS_STATUS);
    end

    // Eight cycles after the reset a header must be served
    ring_reset(8);
    ring_settle();
    expect_read(ADDRESS_STATUS);
    expect_read(spare_address);
  endtask

  // REGISTER MAP AND RING STATUS RUN
  task automatic test_registers();
    logic [8:0] address;
    logic [8:0] unmapped [8] = '{9'h003, 9'h004, 9'h07F, 9'h0FF, 9'h140, 9'h17F, 9'h1C0, 9'h1FF};
    logic [8:0] mapped [5] = '{9'h000, 9'h001, 9'h002, 9'h100, 9'h13F};

    // Reset values
    expect_read(ADDRESS_STATUS);
    expect_read(ADDRESS_DROP_COUNT);
    expect_read(ADDRESS_PARITY_COUNT);
    for (int a = 9'h100; a < 9'h140; a++) expect_read(9'(a));

    // Every configuration register written with junk in the unused bits, then read back
    ring_max_gap = 2;
    for (int a = 9'h100; a < 9'h140; a++) config_write(9'(a), $urandom);
    for (int a = 9'h13F; a >= 9'h100; a--) expect_read(9'(a));
    ring_max_gap = 0;

    // Errors for read-only, unmapped, reserved op and commands
    expect_access(OP_WRITE, ADDRESS_STATUS, 32'h0, STATUS_ERROR, '0);
    expect_read(ADDRESS_STATUS);
    foreach (unmapped[index]) begin
      address = unmapped[index];
      expect_access(OP_READ, address, 32'h0, STATUS_ERROR, '0);
      expect_access(OP_WRITE, address, 32'h0, STATUS_ERROR, '0);
    end
    for (int index = 0; index < 6; index++) begin
      address = 9'(random_below(9'h0FD) + 3);
      expect_access(OP_READ, address, $urandom, STATUS_ERROR, '0);
      address = 9'(random_below(9'h0C0) + 9'h140);
      expect_access(OP_WRITE, address, $urandom, STATUS_ERROR, '0);
    end
    foreach (mapped[index]) begin
      address = mapped[index];
      expect_access(OP_RESERVED, address, $urandom, STATUS_ERROR, '0);
      expect_access(OP_COMMAND, address, $urandom, STATUS_ERROR, '0);
    end
    for (int a = 9'h100; a < 9'h140; a += 7) expect_read(9'(a));

    // Refused writes at every pattern of the low address bits leave the configuration alone
    for (int low = 0; low < 64; low++) begin
      expect_access(OP_WRITE, 9'(9'h040 + low), $urandom, STATUS_ERROR, '0);
      expect_access(OP_WRITE, 9'(9'h140 + low), $urandom, STATUS_ERROR, '0);
      if (low % 8 == 0) expect_access(OP_READ, 9'(9'h0C0 + low), '0, STATUS_ERROR, '0);
    end
    for (int index = 0; index < 8; index++) begin
      expect_access(OP_RESERVED, threshold_address(index, 7 - index), $urandom, STATUS_ERROR, '0);
      expect_access(OP_COMMAND, threshold_address(7 - index, index), $urandom, STATUS_ERROR, '0);
    end
    for (int a = 9'h100; a < 9'h140; a++) expect_read(9'(a));

    // Packets for every other node pass unchanged, with gaps between flits
    ring_max_gap = 3;
    for (int node = 0; node < 8; node++) begin
      if (node == node_id) continue;
      for (int op = 0; op < 4; op++) begin
        ring_access(2'(op), 3'(node), 9'($urandom), $urandom);
      end
    end
    ring_access(OP_READ, node_id ^ 3'd2, ADDRESS_STATUS, 32'h1);
    ring_access(OP_READ, node_id ^ 3'd4, ADDRESS_STATUS, 32'h2);
    expect_read(ADDRESS_STATUS);
    ring_max_gap = 0;

    // A header in the middle of a packet discards the partial packet
    ring_expect_quiet("partial packet");
    ring_send_packet({OP_WRITE, node_id, STATUS_SENT, threshold_address(2, 4)}, 32'h0001_2345, 2);
    expect_read(threshold_address(2, 4));
    ring_send_packet({OP_WRITE, node_id, STATUS_SENT, threshold_address(3, 7)}, 32'h0700_0010, 1);
    expect_read(threshold_address(3, 7));
    config_write(threshold_address(2, 4), 32'h0000_0777);
    expect_read(threshold_address(2, 4));

    // A stray data flit after a completed packet is dropped
    ring_drive_flit(1'b0, {OP_READ, node_id, STATUS_SENT, ADDRESS_STATUS}, ring_sent_cycle[0]);
    ring_drive_idle();
    repeat (30) @(negedge ring_clk);
    ring_expect_quiet("stray flit after a packet");

    // Counters clear on write
    send_beats(40, 0, 64, 1000, 40);
    drain();
    expect_read(ADDRESS_DROP_COUNT);
    config_write(ADDRESS_DROP_COUNT, 32'h0000_0001);
    expect_read(ADDRESS_DROP_COUNT);
    config_write(ADDRESS_PARITY_COUNT, 32'h0000_0000);
    expect_read(ADDRESS_PARITY_COUNT);

    // Configured values take effect for samples that follow
    random_config(-1, 1000);
    send_beats(300, 0, 64, 1000, 0);
    drain();
    for (int a = 9'h100; a < 9'h140; a += 3) expect_read(9'(a));
  endtask

  // RESETS AT MINIMUM LENGTH ACROSS A RING TRANSFER RUN
  task automatic test_reset_sweep();
    logic [8:0]  probe_address;
    logic [31:0] probe_value;
    real         offset_ns;

    probe_address = threshold_address(4, 2);

    // Core reset alone at each point of a read
    for (int step = 0; step < 30; step++) begin
      probe_value = {12'b0, 20'($urandom)};
      config_write(probe_address, probe_value);
      offset_ns = 2.9 * step;
      fork
        ring_access(OP_READ, node_id, probe_address, 32'h0);
        begin
          #(offset_ns);
          core_reset(32);
        end
      join
      if (result_returned && result_header[10:9] == STATUS_OK && result_data != probe_value) begin
        report_error($sformatf("read during a core reset returned %08h with status ok, expected %08h", result_data,
                               probe_value));
      end
      wait_core_ready();
      repeat (12) @(negedge ring_clk);
      expect_read(probe_address);
      expect_read(ADDRESS_STATUS);
    end

    // Ring reset alone at each point of a write
    for (int step = 0; step < 30; step++) begin
      probe_value = {12'b0, 20'($urandom)};
      offset_ns = 3.1 * step;
      fork
        ring_send_packet({OP_WRITE, node_id, STATUS_SENT, probe_address}, probe_value, 3);
        begin
          #(offset_ns);
          ring_reset(8);
        end
      join
      ring_settle();
      ring_access(OP_READ, node_id, probe_address, '0);
      if (result_returned) begin
        if (result_header[10:9] != STATUS_OK) report_error("read after a ring reset failed");
        if (result_data != register_value(probe_address) && result_data != probe_value) begin
          report_error($sformatf("register holds %08h after a ring reset, neither %08h nor %08h", result_data,
                                 register_value(probe_address), probe_value));
        end
        config_threshold[4][2] = result_data[19:0];
      end
      expect_read(ADDRESS_STATUS);
    end

    // Both resets together from a busy state
    for (int step = 0; step < 6; step++) begin
      random_config(-1, 800);
      level_ready_mode = READY_RANDOM;
      level_ready_percent = 50 + 8 * step;
      send_beats(200, 0, 64, 800, 5);
      repeat (100 + 13 * step) @(negedge clk);
      fork
        ring_send_packet({OP_READ, node_id, STATUS_SENT, threshold_address(step, 1)}, 32'h0, 3);
        begin
          #(1.7 * step + 3.0);
          fork
            core_reset(32);
            ring_reset(8);
          join
        end
      join
      ring_flits.delete();
      ring_flit_cycles.delete();
      level_ready_mode = READY_ALWAYS;
      ring_settle();
      wait_core_ready();
      drain();
      repeat (12) @(negedge ring_clk);
      expect_read(threshold_address(step, 1));
      expect_read(ADDRESS_DROP_COUNT);
      random_config(-1, 800);
      send_beats(100, 0, 64, 800, 5);
      drain();
      expect_read(ADDRESS_DROP_COUNT);
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "drop":        begin node_id = 3'd4; watchdog_cycles = 200000; end
      "parity":      watchdog_cycles = 250000;
      "reset_sweep": watchdog_cycles = 150000;
      default:       watchdog_cycles = 120000;
    endcase
    model_reset();
    check_sample_vectors();
    power_on_reset();
    expect_read(ADDRESS_STATUS);

    case (test_name)
      "model":       test_model();
      "average":     test_average();
      "stall":       test_stall();
      "parity":      test_parity();
      "drop":        test_drop();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "registers":   test_registers();
      "reset_sweep": test_reset_sweep();
      default:       finish_fail($sformatf("unknown test '%s'", test_name));
    endcase

    drain();
    repeat (20) @(negedge ring_clk);
    ring_expect_quiet("end of test");
    $display("beats in %0d, level beats out %0d, cycles %0d", depth_transfers, level_transfers, cycle);
    if (error_count != 0) finish_fail($sformatf("%0d errors", error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
