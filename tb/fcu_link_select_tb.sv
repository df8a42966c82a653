`timescale 1ns / 1ps

module fcu_link_select_tb;

  // CLOCKS, RESETS AND TEST PINS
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

  // RECEIVED CELLS AND LOOKUPS
  logic        rx_valid = 1'b0;
  logic [39:0] rx_cell = '0;
  logic        rx_ready;
  logic        lookup_valid = 1'b0;
  logic [9:0]  lookup_dest = '0;
  logic        lookup_ready;
  logic        result_valid;
  logic [3:0]  result_bundle;

  // RING
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  fcu_link_select dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_valid       (rx_valid),
    .rx_cell        (rx_cell),
    .rx_ready       (rx_ready),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .lookup_ready   (lookup_ready),
    .result_valid   (result_valid),
    .result_bundle  (result_bundle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  // CONSTANTS
  localparam logic [2:0]  NODE_ID = 3'd5;
  localparam logic [31:0] LEVEL_MAP_RESET = 32'h 0246_9BDF;
  localparam logic [15:0] LFSR_RESET = 16'h ACE1;
  localparam logic [31:0] STATUS_VALUE = 32'h 0000_0100;
  localparam logic [1:0]  OP_READ = 2'd0;
  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_COMMAND = 2'd2;
  localparam logic [1:0]  OP_RESERVED = 2'd3;
  localparam logic [1:0]  STATUS_SENT = 2'd0;
  localparam logic [1:0]  STATUS_OK = 2'd1;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;
  localparam logic [8:0]  ADDRESS_STATUS = 9'h000;
  localparam logic [8:0]  ADDRESS_LEVEL_MAP = 9'h001;
  localparam logic [8:0]  ADDRESS_LFSR = 9'h002;
  localparam logic [8:0]  COMMAND_REFILL = 9'h001;
  localparam int          RESULT_LATENCY = 7;         // sampled edges from capture to result, 6 register stages
  localparam int          LOOKUP_SEES = 1;            // a lookup accepted at edge m sees the writes made by edge m + 1
  localparam int          LOW_WRITE = 4;              // levels 0 to 3 written at n + 4 uncontended, never earlier
  localparam int          HIGH_WRITE = 5;             // levels 4 to 7 at n + 5
  localparam int          CONTENDED_WRITE = 629;      // every level written by n + 629
  localparam int          CONTENDING_EDGES = 4;       // lookups for the bank at n to n + 3 and later cells at n + 1 to n + 3 contend
  localparam int          HELD_CLAIM_CYCLES = 17;     // 16 edges lost to lookups, then one claimed
  localparam int          HELD_CELL_CYCLES = 68;      // four port operations a cell, one per claim
  localparam int          HELD_CELLS = 20;
  localparam int          FIELD_LOOKUPS = 64;         // most lookups spent on one destination to tell each field apart
  localparam int          FORWARD_QUIET_CYCLES = 40;
  localparam int          INIT_CYCLES = 256;
  localparam int          READY_RISE_LIMIT = 330;     // initialization plus pipeline, after the release edge
  localparam int          IDLE_CYCLES = 600;
  localparam int          RING_TIMEOUT = 600;
  localparam int          PICK_VECTORS = 600;
  localparam int          STREAM_DEPTH = 8192;

  // RUN CONTROL
  string       test_name = "";
  int          max_errors = 1;
  int          error_count = 0;
  int unsigned seed = 1;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  longint      watchdog_cycles = 200000;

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
  logic [63:0] committed [1024];            // index bank * 256 + word
  int          pending_index [$];
  int          pending_bundle [$];
  int          pending_weight [$];
  longint      pending_cycle [$];
  bit          pending_high [$];            // level 4 to 7, word 2g+1
  bit          pending_contended [$];
  logic [31:0] level_map = LEVEL_MAP_RESET;
  logic [15:0] lfsr = LFSR_RESET;
  longint      cells_accepted = 0;
  longint      lookups_served = 0;
  longint      results_seen = 0;

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [3:0] weighted_pick(input logic [63:0] word, input logic [7:0] r, input logic [9:0] dest);
    int total;
    int threshold;
    int prefix;
    total = 0;
    for (int b = 0; b < 16; b++) total += int'(word[4*b +: 4]);
    if (total == 0) return dest[3:0];
    threshold = (int'(r) * total) >> 8;
    prefix = 0;
    for (int b = 0; b < 16; b++) begin
      prefix += int'(word[4*b +: 4]);
      if (prefix > threshold) return 4'(b);
    end
    return 4'd0;
  endfunction

  function automatic int word_index(input logic [9:0] dest);
    return 256 * int'(dest[1:0]) + int'(dest[9:2]);
  endfunction

  function automatic logic [63:0] set_field(input logic [63:0] word, input int bundle, input int weight);
    logic [63:0] result;
    result = word;
    result[4*bundle +: 4] = 4'(weight);
    return result;
  endfunction

  function automatic logic [63:0] replicate(input logic [3:0] weight);
    return {16{weight}};
  endfunction

  function automatic void model_clear();
    pending_index.delete();
    pending_bundle.delete();
    pending_weight.delete();
    pending_cycle.delete();
    pending_high.delete();
    pending_contended.delete();
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < 1024; index++) committed[index] = replicate(LEVEL_MAP_RESET[3:0]);
    model_clear();
    level_map = LEVEL_MAP_RESET;
    lfsr = LFSR_RESET;
  endfunction

  function automatic void model_refill();
    for (int index = 0; index < 1024; index++) committed[index] = replicate(level_map[3:0]);
    model_clear();
  endfunction

  // Cycles below are the bench's pin cycles. The top port's edges are one earlier for cells and
  // lookups alike, so every difference between them is the same.

  // Edges after its cell by which an update is written for certain
  function automatic int latest_write(input int position);
    if (pending_contended[position]) return CONTENDED_WRITE;
    return pending_high[position] ? HIGH_WRITE : LOW_WRITE;
  endfunction

  // Updates that every later lookup sees move into the committed words. A lookup or a later
  // cell can still contend an update until CONTENDING_EDGES - 1 cycles after its cell.
  function automatic void model_retire(input longint now);
    int index;
    while (pending_cycle.size() != 0 && pending_cycle[0] + latest_write(0) <= now + LOOKUP_SEES &&
           pending_cycle[0] + CONTENDING_EDGES - 1 <= now) begin
      index = pending_index.pop_front();
      committed[index] = set_field(committed[index], pending_bundle.pop_front(), pending_weight.pop_front());
      void'(pending_cycle.pop_front());
      void'(pending_high.pop_front());
      void'(pending_contended.pop_front());
    end
  endfunction

  // A lookup for a bank contends the updates of that bank from cells taken in its own cycle
  // and the CONTENDING_EDGES - 1 cycles before
  function automatic void model_contend(input logic [1:0] bank, input longint now);
    for (int position = pending_cycle.size() - 1; position >= 0; position--) begin
      if (pending_cycle[position] + CONTENDING_EDGES - 1 < now) break;
      if (pending_index[position] / 256 == int'(bank)) pending_contended[position] = 1'b1;
    end
  endfunction

  // A cell contends every update of the cells taken in the CONTENDING_EDGES - 1 cycles before,
  // whatever the bank, because its reads go ahead of their writes
  function automatic void model_follow(input longint now);
    for (int position = pending_cycle.size() - 1; position >= 0; position--) begin
      if (pending_cycle[position] + CONTENDING_EDGES - 1 < now) break;
      if (pending_cycle[position] < now) pending_contended[position] = 1'b1;
    end
  endfunction

  // A cell is uncontended only when every update of earlier cells was written by its own
  // cycle + 1, which leaves nothing pending after the retirement. The cells before are marked
  // first, since the retirement at their cycle + 3 would otherwise commit them.
  function automatic void model_cell(input logic [39:0] received, input longint accept_cycle);
    int   bundle;
    int   group;
    int   dest;
    bit   behind;
    model_follow(accept_cycle);
    model_retire(accept_cycle);
    behind = pending_cycle.size() != 0;
    for (int i = 0; i < 8; i++) begin
      bundle = int'(received[34:31]);
      group = int'(received[30:24]);
      dest = 8 * group + i;
      pending_index.push_back(word_index(10'(dest)));
      pending_bundle.push_back(bundle);
      pending_weight.push_back(int'(level_map[4*received[3*i +: 3] +: 4]));
      pending_cycle.push_back(accept_cycle);
      pending_high.push_back(i >= 4);
      pending_contended.push_back(behind);
    end
  endfunction

  // Bundles the lookup may return. It sees a prefix, in acceptance order, of the pending updates
  // of its word. The prefix holds every update written for certain by now + LOOKUP_SEES and
  // none whose earliest write is later.
  function automatic logic [15:0] model_lookup(input logic [9:0] dest, input longint now, input bit served);
    logic [15:0] allowed;
    logic [63:0] word;
    int          index;
    int          earliest;
    model_retire(now);
    index = word_index(dest);
    word = committed[index];
    allowed = 16'd1 << weighted_pick(word, lfsr[7:0], dest);
    for (int position = 0; position < pending_index.size(); position++) begin
      if (pending_index[position] != index) continue;
      earliest = pending_high[position] ? HIGH_WRITE : LOW_WRITE;
      if (pending_cycle[position] + earliest > now + LOOKUP_SEES) break;
      word = set_field(word, pending_bundle[position], pending_weight[position]);
      if (pending_cycle[position] + latest_write(position) <= now + LOOKUP_SEES) begin
        allowed = 16'd1 << weighted_pick(word, lfsr[7:0], dest);
      end else begin
        allowed |= 16'd1 << weighted_pick(word, lfsr[7:0], dest);
      end
    end
    if (served) lfsr = lfsr_next(lfsr);
    return allowed;
  endfunction

  function automatic bit model_settled();
    return pending_cycle.size() == 0;
  endfunction

  // CORE-DOMAIN MONITOR
  bit          core_checks_enabled = 1'b0;
  longint      ready_low_from = 0;
  longint      ready_low_until = -1;
  bit          idle_ready_check = 1'b0;
  bit          lookup_ready_always = 1'b0;
  bit          refill_active = 1'b0;
  bit          refill_seen = 1'b0;
  longint      last_rx_accept = -100000;
  longint      previous_rx_accept = -100000;
  longint      first_rx_accept_measured = 0;
  longint      rx_measured = 0;
  bit          measure_rx = 1'b0;
  bit          both_low_previous = 1'b0;
  longint      both_low_start = 0;
  int          lookup_low_run = 0;
  longint      claim_last_low = 0;
  longint      claim_gap_shortest = 1000000;
  bit          measure_claims = 1'b0;
  longint      lookup_low_total = 0;
  int          rx_low_run = 0;
  bit          plan_armed = 1'b0;
  longint      plan_anchor = -1;
  logic [15:0] result_expected [16];
  bit          result_pending [16];
  bit          result_optional [16];
  logic [3:0]  file_results [$];
  logic [3:0]  field_results [$];
  bit          field_capture = 1'b0;
  bit          file_compare = 1'b0;
  longint      optional_until = -1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (core_checks_enabled) begin
      core_monitor();
    end else begin
      if (rx_valid && rx_ready === 1'b1) cells_accepted++;
      for (int slot = 0; slot < 16; slot++) result_pending[slot] = 1'b0;
    end
  end

  function automatic void core_monitor();
    int          slot;
    logic [3:0]  from_file;

    if ($isunknown(rx_ready) || $isunknown(lookup_ready) || $isunknown(result_valid)) begin
      report_error("unknown value on rx_ready, lookup_ready or result_valid");
    end

    // Reset and initialization
    if ((rx_ready || lookup_ready) && cycle >= ready_low_from && cycle <= ready_low_until) begin
      report_error($sformatf("ready high during reset or initialization (rx %b lookup %b)", rx_ready, lookup_ready));
    end
    if (idle_ready_check && !refill_active && cycle - last_rx_accept > IDLE_CYCLES && (!rx_ready || !lookup_ready)) begin
      report_error($sformatf("ready low with no traffic (rx %b lookup %b)", rx_ready, lookup_ready));
    end
    if (lookup_ready_always && !lookup_ready) begin
      report_error("lookup_ready fell while the lookups spread over the banks");
    end

    // The refill is the stretch with both readies low for at least one pass over the words
    if (!rx_ready && !lookup_ready && !both_low_previous) both_low_start = cycle;
    if ((rx_ready || lookup_ready) && both_low_previous && refill_active && !refill_seen &&
        cycle - both_low_start >= INIT_CYCLES) begin
      model_refill();
      refill_seen = 1'b1;
    end
    both_low_previous = !rx_ready && !lookup_ready;
    lookup_low_run = lookup_ready ? 0 : lookup_low_run + 1;

    // Claims of one lane come at least 16 lost cycles apart
    if (measure_claims && lookup_low_run == 1) begin
      if (claim_last_low != 0 && cycle - claim_last_low < claim_gap_shortest) claim_gap_shortest = cycle - claim_last_low;
      claim_last_low = cycle;
    end
    if (!lookup_ready) lookup_low_total++;
    rx_low_run = rx_ready ? 0 : rx_low_run + 1;

    // Received cells, with the lookup of this edge contending them and the cells before
    if (lookup_valid) model_contend(lookup_dest[1:0], cycle);
    if (rx_valid && rx_ready) begin
      if (refill_active && !refill_seen && lookup_low_run >= 2) report_error("cell accepted while the refill holds the readies low");
      model_cell(rx_cell, cycle);
      if (lookup_valid) model_contend(lookup_dest[1:0], cycle);
      cells_accepted++;
      if (plan_armed && plan_anchor < 0) plan_anchor = cycle;
      previous_rx_accept = last_rx_accept;
      last_rx_accept = cycle;
      if (measure_rx) begin
        if (rx_measured == 0) first_rx_accept_measured = cycle;
        rx_measured++;
      end
    end

    // Results, exactly RESULT_LATENCY sampled edges after the capture
    slot = int'(cycle % 16);
    if (result_pending[slot]) begin
      if (result_valid) begin
        results_seen++;
        if ($isunknown(result_bundle) || !result_expected[slot][result_bundle]) begin
          report_error($sformatf("lookup result %0d, allowed bundles %016b", result_bundle, result_expected[slot]));
        end
        if (field_capture) field_results.push_back(result_bundle);
        if (file_compare) begin
          from_file = file_results.pop_front();
          if (result_bundle != from_file) begin
            report_error($sformatf("lookup result %0d, the reference model gives %0d", result_bundle, from_file));
          end
        end
      end else if (!result_optional[slot]) begin
        report_error("result_valid missing six cycles after the lookup");
      end
      result_pending[slot] = 1'b0;
    end else if (result_valid) begin
      report_error($sformatf("result_valid with no lookup six cycles before (bundle %0d)", result_bundle));
    end

    // Lookups captured at this edge
    if (lookup_valid) begin
      slot = int'((cycle + RESULT_LATENCY) % 16);
      // A lookup that meets the reset is lost, and the LFSR restarts anyway
      result_expected[slot] = model_lookup(lookup_dest, cycle, cycle > optional_until);
      result_pending[slot] = 1'b1;
      result_optional[slot] = cycle <= optional_until;
      lookups_served++;
    end
  endfunction

  // CELL SOURCE
  logic [39:0] cell_pending [$];
  int          cell_interval = 8;
  longint      cells_offered = 0;

  always @(negedge clk) begin
    if (!rx_valid || cells_accepted != cells_offered) begin
      cells_offered = cells_accepted;
      if (cell_pending.size() != 0 && cycle + 1 - last_rx_accept >= cell_interval) begin
        rx_valid = 1'b1;
        rx_cell = cell_pending.pop_front();
      end else begin
        rx_valid = 1'b0;
        rx_cell = {$urandom, $urandom};
      end
    end
  end

  // LOOKUP SOURCE
  typedef enum int {LOOKUP_OFF, LOOKUP_SPREAD, LOOKUP_ANY, LOOKUP_BANK, LOOKUP_DEST, LOOKUP_LIST} lookup_mode_t;
  lookup_mode_t lookup_mode = LOOKUP_OFF;
  logic [9:0]  lookup_fixed = '0;
  logic [9:0]  lookup_list [$];
  int          lookup_percent = 100;
  bit          lookup_ready_sampled = 1'b0;
  bit          force_lookup = 1'b0;
  logic [9:0]  force_dest = '0;
  int          forced_when_low = 0;
  int          recent_banks [8];
  int          recent_position = 0;
  int          plan_offsets [$];             // pin cycles after the first planned cell is taken
  logic [9:0]  plan_dests [$];

  always @(posedge clk) lookup_ready_sampled = lookup_ready === 1'b1;

  function automatic logic [9:0] spread_dest();
    int bank;
    int count;
    do begin
      bank = int'(random_below(4));
      count = 0;
      for (int index = 0; index < 7; index++) begin
        if (recent_banks[(recent_position + 1 + index) % 8] == bank) count++;
      end
    end while (count >= 3);
    return {8'($urandom), 2'(bank)};
  endfunction

  // The top registers lookup_valid && lookup_ready, so a lookup reaches the pin
  // one cycle after a high ready.
  always @(negedge clk) begin
    lookup_valid = 1'b0;
    lookup_dest = 10'($urandom);
    if (plan_anchor >= 0 && plan_offsets.size() != 0 && cycle + 1 - plan_anchor == plan_offsets[0]) begin
      lookup_valid = 1'b1;
      lookup_dest = plan_dests.pop_front();
      void'(plan_offsets.pop_front());
    end else if (force_lookup) begin
      lookup_valid = 1'b1;
      lookup_dest = force_dest;
      force_lookup = 1'b0;
    end else if (forced_when_low > 0 && !lookup_ready_sampled && lookup_mode == LOOKUP_BANK) begin
      lookup_valid = 1'b1;
      lookup_dest = {8'($urandom), lookup_fixed[1:0] ^ 2'd2};
      forced_when_low--;
    end else if (lookup_ready_sampled && lookup_mode != LOOKUP_OFF && int'(random_below(100)) < lookup_percent) begin
      case (lookup_mode)
        LOOKUP_SPREAD: begin
          lookup_valid = 1'b1;
          lookup_dest = spread_dest();
        end
        LOOKUP_ANY: lookup_valid = 1'b1;
        LOOKUP_BANK: begin
          lookup_valid = 1'b1;
          lookup_dest = {8'($urandom), lookup_fixed[1:0]};
        end
        LOOKUP_DEST: begin
          lookup_valid = 1'b1;
          lookup_dest = lookup_fixed;
        end
        LOOKUP_LIST: begin
          if (lookup_list.size() != 0) begin
            lookup_valid = 1'b1;
            lookup_dest = lookup_list.pop_front();
          end
        end
        default: lookup_valid = 1'b0;
      endcase
    end
    recent_position = (recent_position + 1) % 8;
    recent_banks[recent_position] = lookup_valid ? int'(lookup_dest[1:0]) : -1;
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

    if (node == NODE_ID) begin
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
    ring_access(op, NODE_ID, address, data);
    if (!result_returned) return;
    if (result_header[10:9] != expected_status) begin
      report_error($sformatf("op %0d address %03h: status %0d, expected %0d", op, address, result_header[10:9],
                             expected_status));
    end else if (op == OP_READ && expected_status == STATUS_OK && result_data != expected_data) begin
      report_error($sformatf("read of %03h gave %08h, expected %08h", address, result_data, expected_data));
    end
  endtask

  function automatic logic [31:0] register_value(input logic [8:0] address);
    if (address == ADDRESS_STATUS) return STATUS_VALUE;
    if (address == ADDRESS_LEVEL_MAP) return level_map;
    return {16'b0, lfsr};
  endfunction

  task automatic expect_read(input logic [8:0] address);
    expect_access(OP_READ, address, $urandom, STATUS_OK, register_value(address));
  endtask

  task automatic write_level_map(input logic [31:0] value);
    expect_access(OP_WRITE, ADDRESS_LEVEL_MAP, value, STATUS_OK, '0);
    if (result_returned && result_header[10:9] == STATUS_OK) level_map = value;
  endtask

  // The refill lands in the scoreboard at the end of the long stretch with both readies low
  task automatic refill();
    longint start;
    refill_seen = 1'b0;
    refill_active = 1'b1;
    start = cycle;
    expect_access(OP_COMMAND, COMMAND_REFILL, $urandom, STATUS_OK, '0);
    while (!refill_seen && cycle < start + 4000) @(negedge clk);
    if (!refill_seen) report_error("no refill seen on rx_ready and lookup_ready");
    repeat (20) @(negedge clk);
    refill_active = 1'b0;
  endtask

  // RESETS
  longint reset_release_cycle = 0;

  task automatic stop_checks_for_reset(input longint fall_cycle);
    idle_ready_check = 1'b0;
    lookup_ready_always = 1'b0;
    core_checks_enabled = 1'b0;
    repeat (3) @(negedge clk);
    model_reset();
    ready_low_from = fall_cycle + 4;
    ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    both_low_previous = 1'b0;
    core_checks_enabled = 1'b1;
  endtask

  task automatic core_reset(input int length);
    longint fall_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    optional_until = cycle + 5;
    stop_checks_for_reset(fall_cycle);
    repeat (length - 3) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_low_until = cycle + INIT_CYCLES + (test_mode ? 0 : 2);
  endtask

  task automatic wait_core_ready();
    while (rx_ready !== 1'b1 || lookup_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > reset_release_cycle + READY_RISE_LIMIT) begin
        report_error($sformatf("readies still low %0d cycles after the reset ended", cycle - reset_release_cycle));
        return;
      end
    end
    idle_ready_check = 1'b1;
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
    ready_low_from = cycle + 1;
    ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_checks_enabled = 1'b1;
    @(negedge ring_clk);
    ring_flits.delete();
    ring_flit_cycles.delete();
    ring_capture = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_low_until = cycle + INIT_CYCLES + 2;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_settle();
    wait_core_ready();
  endtask

  // TRAFFIC HELPERS
  function automatic logic [39:0] make_cell(input int bundle, input int group, input logic [23:0] levels);
    return {5'($urandom), 4'(bundle), 7'(group), levels};
  endfunction

  // Cells are generated by one process, so that the generator is elaborated once
  int generate_count = 0;
  int generate_group_base = 0;
  int generate_group_span = 128;
  int generate_bundle_span = 16;

  initial begin : cell_generator
    forever begin
      wait (generate_count != 0);
      while (generate_count > 0) begin
        cell_pending.push_back(make_cell(int'(random_below(generate_bundle_span)),
                                         (generate_group_base + int'(random_below(generate_group_span))) % 128,
                                         24'($urandom)));
        generate_count--;
      end
    end
  end

  task automatic send_cells(input int count, input int group_base, input int group_span, input int bundle_span);
    generate_group_base = group_base;
    generate_group_span = group_span;
    generate_bundle_span = bundle_span;
    generate_count = count;
    wait (generate_count == 0);
  endtask

  task automatic wait_cells_sent();
    longint deadline;
    deadline = cycle + 60000;
    while ((cell_pending.size() != 0 || rx_valid) && cycle < deadline) @(negedge clk);
    if (cell_pending.size() != 0 || rx_valid) report_error("received cells not accepted");
  endtask

  // Stop lookups and wait until every update is certainly written
  task automatic settle();
    longint deadline;
    wait_cells_sent();
    lookup_mode = LOOKUP_OFF;
    repeat (RESULT_LATENCY + 2) @(negedge clk);
    deadline = cycle + 2000;
    while (!model_settled() && cycle < deadline) begin
      @(negedge clk);
      model_retire(cycle);
    end
  endtask

  task automatic wait_lookup_list();
    if (lookup_mode == LOOKUP_LIST) begin
      while (lookup_list.size() != 0) @(negedge clk);
      repeat (RESULT_LATENCY + 2) @(negedge clk);
    end
  endtask

  // Every destination looked up once, the banks taken in turn
  task automatic sweep_lookups();
    for (int index = 0; index < 1024; index++) lookup_list.push_back(10'((index & ~3) | ((index + (index >> 2)) & 3)));
    lookup_mode = LOOKUP_LIST;
    while (lookup_list.size() != 0) @(negedge clk);
    lookup_mode = LOOKUP_OFF;
    repeat (RESULT_LATENCY + 2) @(negedge clk);
  endtask

  function automatic logic [31:0] random_level_map();
    logic [31:0] value;
    value = $urandom;
    if (random_below(4) == 0) value[3:0] = 4'd0;
    return value;
  endfunction

  // VECTORS FROM THE REFERENCE MODEL
  logic [159:0] pick_vectors [PICK_VECTORS + 1];

  task automatic check_vectors();
    logic [159:0] vector;
    logic [15:0]  state;
    int           count;

    for (int index = 0; index <= PICK_VECTORS; index++) pick_vectors[index] = '0;
    $readmemh("tests/cases/link_partition_picks.hex", pick_vectors);
    count = int'(pick_vectors[0][31:0]);
    if (count == 0 || count > PICK_VECTORS) finish_fail("tests/cases/link_partition_picks.hex missing or empty");
    state = LFSR_RESET;
    for (int index = 1; index <= count; index++) begin
      vector = pick_vectors[index];
      if (weighted_pick(vector[63:0], vector[64 +: 8], vector[96 +: 10]) != vector[128 +: 4]) begin
        report_error($sformatf("bench pick disagrees with the reference model on vector %0d", index));
      end
      if (state != vector[144 +: 16]) begin
        report_error($sformatf("bench LFSR disagrees with the reference model at step %0d", index - 1));
      end
      state = lfsr_next(state);
    end
  endtask

  // MODEL STREAM RUN
  logic [127:0] stream [STREAM_DEPTH];

  task automatic test_model();
    logic [127:0] entry;
    bit           ended;

    for (int index = 0; index < STREAM_DEPTH; index++) stream[index] = '0;
    $readmemh("tests/cases/link_partition_stream.hex", stream);
    if (stream[0][127:120] == 8'h00) finish_fail("tests/cases/link_partition_stream.hex missing");

    file_compare = 1'b1;
    ended = 1'b0;
    for (int index = 0; index < STREAM_DEPTH && !ended; index++) begin
      entry = stream[index];
      case (entry[127:120])
        8'h01: begin
          wait_lookup_list();
          settle();
          write_level_map(entry[31:0]);
        end
        8'h03: begin
          wait_lookup_list();
          settle();
          expect_access(OP_READ, entry[104:96], '0, STATUS_OK, entry[31:0]);
        end
        8'h04: begin
          wait_lookup_list();
          settle();
        end
        8'h05: begin
          wait_lookup_list();
          cell_pending.push_back(entry[39:0]);
        end
        8'h06: begin
          lookup_mode = LOOKUP_LIST;
          lookup_list.push_back(entry[9:0]);
          file_results.push_back(entry[19:16]);
        end
        8'h07: begin
          wait_lookup_list();
          settle();
          refill();
        end
        8'hFF: ended = 1'b1;
        default: finish_fail($sformatf("unknown opcode %02h in the link stream at entry %0d", entry[127:120], index));
      endcase
    end
    if (!ended) finish_fail("link stream has no end marker");
    wait_lookup_list();
    settle();
    if (file_results.size() != 0) report_error($sformatf("%0d lookups of the stream not answered", file_results.size()));
    file_compare = 1'b0;
  endtask

  // INITIALIZATION RUN
  task automatic test_init();
    // Weights of level 0 everywhere, then words changed before a reset
    expect_read(ADDRESS_STATUS);
    expect_read(ADDRESS_LEVEL_MAP);
    expect_read(ADDRESS_LFSR);
    sweep_lookups();
    expect_read(ADDRESS_LFSR);
    write_level_map(32'h 1357_9BD0);
    send_cells(200, 0, 128, 16);
    settle();
    sweep_lookups();

    // Readies low until every word is written again, with a cell and a lookup waiting as the reset ends
    core_reset(32);
    lookup_mode = LOOKUP_DEST;
    lookup_fixed = 10'h2A5;
    cell_pending.push_back(make_cell(3, 84, 24'h FAC688));
    wait_core_ready();
    repeat (3) @(negedge clk);
    lookup_mode = LOOKUP_OFF;
    settle();
    expect_read(ADDRESS_LEVEL_MAP);
    sweep_lookups();
    expect_read(ADDRESS_LFSR);

    // A longer reset, with the ring answering error during it and during initialization
    send_cells(20, 0, 128, 16);
    lookup_mode = LOOKUP_ANY;
    repeat (100) @(negedge clk);
    fork
      core_reset(500);
      begin
        repeat (6) @(negedge ring_clk);
        expect_access(OP_READ, ADDRESS_STATUS, '0, STATUS_ERROR, '0);
        expect_access(OP_COMMAND, COMMAND_REFILL, '0, STATUS_ERROR, '0);
        ring_access(OP_READ, 3'd2, ADDRESS_STATUS, 32'h 1111_2222);
      end
    join
    repeat (2) @(negedge ring_clk);
    expect_access(OP_WRITE, ADDRESS_LEVEL_MAP, 32'h0, STATUS_ERROR, '0);
    expect_access(OP_READ, ADDRESS_LFSR, '0, STATUS_ERROR, '0);
    wait_core_ready();
    lookup_mode = LOOKUP_OFF;
    settle();
    repeat (12) @(negedge ring_clk);
    expect_read(ADDRESS_LEVEL_MAP);
    expect_read(ADDRESS_STATUS);
    sweep_lookups();

    // Reset in test mode, where the synchronizers are bypassed
    @(negedge clk);
    test_mode = 1'b1;
    send_cells(10, 0, 128, 16);
    repeat (40) @(negedge clk);
    core_reset(32);
    wait_core_ready();
    settle();
    @(negedge clk);
    test_mode = 1'b0;
    sweep_lookups();
    expect_read(ADDRESS_LFSR);
  endtask

  // UPDATES AND LOOKUPS TOGETHER RUN
  task automatic test_traffic();
    real interval;

    // Cells every 8 cycles and a lookup every cycle spread over the banks
    lookup_ready_always = 1'b1;
    lookup_mode = LOOKUP_SPREAD;
    measure_rx = 1'b1;
    rx_measured = 0;
    send_cells(400, 0, 128, 16);
    wait_cells_sent();
    measure_rx = 1'b0;
    interval = real'(last_rx_accept - first_rx_accept_measured) / real'(rx_measured - 1);
    $display("cycles per received cell %0.2f", interval);
    if (interval > 8.05) report_error($sformatf("received cells accepted every %0.2f cycles, not every 8", interval));
    settle();
    lookup_ready_always = 1'b0;
    sweep_lookups();

    // Level map changes between bursts, a few groups hammered
    for (int round = 0; round < 4; round++) begin
      write_level_map(random_level_map());
      lookup_mode = round % 2 == 0 ? LOOKUP_SPREAD : LOOKUP_ANY;
      lookup_percent = 60 + 10 * round;
      send_cells(120, 16 * round, 4 + 30 * round, 1 + 5 * round);
      wait_cells_sent();
      settle();
      sweep_lookups();
      expect_read(ADDRESS_LEVEL_MAP);
    end
    lookup_percent = 100;
    expect_read(ADDRESS_LFSR);
  endtask

  // WRITE LATENCY AND SAME-WORD COLLISIONS RUN
  task automatic latency_experiment(input int offset, input int group, input int level_index);
    longint accept;
    logic [9:0] dest;
    int bundle;

    // Every field of a fresh group goes from weight 0 to weight 1, so the pick moves off dest[3:0].
    dest = 10'(8 * group + level_index);
    bundle = (int'(dest[3:0]) + 1 + offset) % 16;
    cell_pending.push_back(make_cell(bundle, group, {8{3'd6}}));
    while (cell_pending.size() != 0 || rx_valid) @(negedge clk);
    accept = last_rx_accept;
    while (cycle < accept + offset - 1) @(negedge clk);
    force_dest = dest;
    force_lookup = 1'b1;
    repeat (RESULT_LATENCY + 2) @(negedge clk);
  endtask

  task automatic test_latency();
    // Level 7 maps to 0 and level 6 to 1, everything else to 0
    write_level_map(32'h 0100_0000);
    refill();

    // One lookup at each offset after a cell, on the bank the cell writes
    for (int offset = 1; offset <= 12; offset++) begin
      for (int level_index = 0; level_index < 8; level_index++) begin
        latency_experiment(offset, 8 * (offset - 1) + level_index, level_index);
      end
    end
    settle();

    // Two updates of one field and of two fields of one word in back-to-back cells
    write_level_map(32'h 0123_4567);
    cell_interval = 0;
    for (int round = 0; round < 40; round++) begin
      cell_pending.push_back(make_cell(round % 16, 60 + round % 4, 24'($urandom)));
      cell_pending.push_back(make_cell(round % 16, 60 + round % 4, 24'($urandom)));
      cell_pending.push_back(make_cell((round + 1) % 16, 60 + round % 4, 24'($urandom)));
      cell_pending.push_back(make_cell((round + 7) % 16, 60 + round % 4, 24'($urandom)));
    end
    lookup_mode = LOOKUP_DEST;
    lookup_fixed = 10'(8 * 61 + 2);
    wait_cells_sent();
    settle();
    cell_interval = 8;
    sweep_lookups();

    // Lookups against updates of the same words
    write_level_map(32'h 8ACE_1357);
    for (int index = 0; index < 1500; index++) lookup_list.push_back(10'(240 + int'(random_below(24))));
    lookup_mode = LOOKUP_LIST;
    send_cells(150, 30, 3, 16);
    wait_cells_sent();
    settle();
    lookup_list.delete();
    sweep_lookups();

    // Two cells of one group for bundles 0 and 1, alone and behind lookups on one bank
    write_level_map(32'h 1357_9BD0);
    refill();
    lookup_mode = LOOKUP_OFF;
    for (int gap = 1; gap <= 4; gap++) merge_pair(96 + gap - 1, gap, 20);
    for (int bank = 0; bank < 4; bank++) begin
      for (int load = 0; load < 3; load++) begin
        lookup_mode = LOOKUP_BANK;
        lookup_fixed = 10'(bank);
        lookup_percent = 40 + 30 * load;
        repeat (10 + 7 * load) @(negedge clk);
        merge_pair(100 + 3 * bank + load, 1, 120);
      end
    end
    lookup_percent = 100;
    settle();

    // Several lookups of every destination, so that a lost weight changes some pick
    for (int round = 0; round < 6; round++) begin
      for (int group = 96; group < 112; group++) begin
        for (int index = 0; index < 8; index++) lookup_list.push_back(10'(8 * group + index));
      end
    end
    lookup_mode = LOOKUP_LIST;
    wait_lookup_list();
    lookup_mode = LOOKUP_OFF;
    cell_interval = 8;
  endtask

  // Words start at weight 0, and every level of the pair maps to a nonzero weight.
  task automatic merge_pair(input int group, input int gap, input int quiet_cycles);
    logic [23:0] levels [2];

    for (int order = 0; order < 2; order++) begin
      for (int index = 0; index < 8; index++) levels[order][3*index +: 3] = 3'(1 + random_below(7));
    end
    cell_interval = gap;
    cell_pending.push_back(make_cell(0, group, levels[0]));
    cell_pending.push_back(make_cell(1, group, levels[1]));
    wait_cells_sent();
    if (last_rx_accept - previous_rx_accept != gap) begin
      report_error($sformatf("cells of group %0d accepted %0d cycles apart, not %0d", group,
                             last_rx_accept - previous_rx_accept, gap));
    end
    repeat (quiet_cycles) @(negedge clk);
  endtask

  // DIRECTED FORWARDING RUN
  // Lookups of one destination until each field that changed has altered some pick. The LFSR
  // values are known ahead, so the number of lookups is planned from the scoreboard's LFSR.
  task automatic check_fields(input logic [9:0] dest, input logic [63:0] original);
    logic [63:0] word;
    logic [63:0] other;
    logic [15:0] state;
    logic [15:0] changed;
    logic [15:0] untold;
    logic [15:0] stale;
    logic [7:0]  r_values [$];
    int          limit;

    word = committed[word_index(dest)];
    for (int b = 0; b < 16; b++) changed[b] = word[4*b +: 4] != original[4*b +: 4];
    untold = changed;
    state = lfsr;
    while (untold != 0 && r_values.size() < FIELD_LOOKUPS) begin
      for (int b = 0; b < 16; b++) begin
        other = set_field(word, b, int'(original[4*b +: 4]));
        if (untold[b] && weighted_pick(other, state[7:0], dest) != weighted_pick(word, state[7:0], dest)) untold[b] = 1'b0;
      end
      r_values.push_back(state[7:0]);
      state = lfsr_next(state);
    end
    if (untold != 0) report_error($sformatf("no planned lookup of %03h tells bundles %016b from their old weights", dest, untold));

    // Wrong picks, then the verdict on each field, are all reported before the error limit applies
    limit = max_errors;
    max_errors = error_count + r_values.size() + 18;
    field_results.delete();
    field_capture = 1'b1;
    foreach (r_values[index]) lookup_list.push_back(dest);
    lookup_mode = LOOKUP_LIST;
    wait_lookup_list();
    lookup_mode = LOOKUP_OFF;
    field_capture = 1'b0;

    // Field verdicts
    stale = '0;
    if (field_results.size() != r_values.size()) begin
      report_error($sformatf("%0d of %0d lookups of %03h answered", field_results.size(), r_values.size(), dest));
    end else begin
      for (int b = 0; b < 16; b++) begin
        other = set_field(word, b, int'(original[4*b +: 4]));
        foreach (r_values[index]) begin
          if (changed[b] && weighted_pick(other, r_values[index], dest) != weighted_pick(word, r_values[index], dest) &&
              field_results[index] == weighted_pick(other, r_values[index], dest)) stale[b] = 1'b1;
        end
        if (stale[b]) begin
          report_error($sformatf("destination %03h bundle %0d picks as its old weight %0d, not %0d", dest, b,
                                 original[4*b +: 4], word[4*b +: 4]));
        end
      end
      foreach (r_values[index]) begin
        if (stale == 0 && field_results[index] != weighted_pick(word, r_values[index], dest)) begin
          report_error($sformatf("destination %03h picks %0d with r %02h, the word %016h gives %0d", dest,
                                 field_results[index], r_values[index], word, weighted_pick(word, r_values[index], dest)));
        end
      end
    end
    max_errors = limit;
    if (error_count >= max_errors) finish_fail("error limit reached");
  endtask

  // Two cells taken on consecutive cycles, both for group first_group unless split is set, with
  // lookups of their words on one bank at up to two pin cycles after the first cell (0 for none).
  task automatic forwarding_pair(input int first_group, input bit split, input int bank, input int first_offset,
                                 input int second_offset);
    logic [63:0] original [16];
    logic [23:0] levels [2];
    int          groups [2];
    int          bundles [2];

    groups[0] = first_group;
    groups[1] = split ? first_group + 1 : first_group;
    // A word whose only weight sits at bundle dest[3:0] picks the same as an empty word, so
    // each bundle is taken from the half that its group's destinations do not select.
    bundles[0] = 8 * (1 - groups[0] % 2) + int'(random_below(8));
    bundles[1] = 8 * (1 - groups[1] % 2) + (bundles[0] + 1 + int'(random_below(7))) % 8;
    for (int order = 0; order < 2; order++) begin
      for (int index = 0; index < 8; index++) levels[order][3*index +: 3] = 3'(1 + random_below(7));
    end
    for (int index = 0; index < 16; index++) original[index] = committed[word_index(10'(8 * first_group + index))];

    if (first_offset != 0) begin
      plan_offsets.push_back(first_offset);
      plan_dests.push_back(10'(8 * first_group + bank));
    end
    if (second_offset != 0) begin
      plan_offsets.push_back(second_offset);
      plan_dests.push_back(10'(8 * first_group + bank + 4));
    end
    plan_anchor = -1;
    plan_armed = 1'b1;
    cell_interval = 1;
    cell_pending.push_back(make_cell(bundles[0], groups[0], levels[0]));
    cell_pending.push_back(make_cell(bundles[1], groups[1], levels[1]));
    wait_cells_sent();
    plan_armed = 1'b0;
    if (last_rx_accept - previous_rx_accept != 1) begin
      report_error($sformatf("cells of group %0d taken %0d cycles apart, not back to back", first_group,
                             last_rx_accept - previous_rx_accept));
    end
    repeat (FORWARD_QUIET_CYCLES) @(negedge clk);
    if (plan_offsets.size() != 0) report_error($sformatf("%0d planned lookups not sent", plan_offsets.size()));
    plan_offsets.delete();
    plan_dests.delete();
    plan_anchor = -1;
    cell_interval = 8;

    settle();
    for (int index = 0; index < (split ? 16 : 8); index++) check_fields(10'(8 * first_group + index), original[index]);
  endtask

  task automatic test_forwarding();
    int group;

    // Level 0 maps to weight 0, so the refill clears every field, and levels 1 to 7 map to weights
    // close enough that a few lookups tell every field of a pair apart
    write_level_map(32'h CBA9_8760);
    refill();

    // Each pair steers the lane of one bank, and the other three lanes see no lookup. A lookup
    // taken k cycles after the first cell reads at n + k + 2, where the first cell is accepted
    // at the top port at edge n.
    group = 0;
    for (int bank = 0; bank < 4; bank++) begin
      // No lookup: the entry for word 2g of the second cell takes the first cell's word from slot 1
      forwarding_pair(group, 1'b0, bank, 0, 0);

      // Lookups 1 and 2 cycles after the first cell: the entry for word 2g+1 of the second cell
      // takes the first cell's word from slot 0
      forwarding_pair(group + 1, 1'b0, bank, 1, 2);

      // One lookup 3 cycles after: both slots are pending, and the merge takes word 2g from the
      // older slot as the port writes it
      forwarding_pair(group + 2, 1'b0, bank, 3, 0);

      // Lookups 3 and 4 cycles after: the merge holds for one cycle and is then released as above
      forwarding_pair(group + 3, 1'b0, bank, 3, 4);

      // The same hold with the second cell in the next group, so nothing is forwarded
      forwarding_pair(group + 4, 1'b1, bank, 3, 4);

      // One lookup of word 2g+1 4 cycles after. The second cell contends the first, so the lookup
      // may see the first cell's levels 4 to 7 or not, and must not see the second cell's.
      forwarding_pair(group + 6, 1'b0, bank, 0, 4);
      group += 7;
    end
    sweep_lookups();
  endtask

  // LOOKUPS HELD ON ONE BANK AND ON ONE DESTINATION RUN
  // The rate is taken between cells accepted while the skid buffer stays full, so
  // the cells that first fill the queues and the skid buffer are left out.
  task automatic held_lookups(input lookup_mode_t mode, input logic [9:0] target, input int cells);
    real    cell_rate;
    real    low_spacing;
    longint start_cycle;
    longint start_cells;
    longint start_low;
    longint end_cycle;
    longint end_cells;
    longint end_low;
    longint deadline;
    bit     opened;

    lookup_mode = mode;
    lookup_fixed = target;
    repeat (20) @(negedge clk);
    claim_last_low = 0;
    claim_gap_shortest = 1000000;
    measure_claims = 1'b1;
    for (int index = 0; index < cells; index++) begin
      cell_pending.push_back(make_cell(int'(random_below(16)), mode == LOOKUP_DEST ? int'(target[9:3]) : int'(random_below(128)),
                                       24'($urandom)));
    end

    // Window opens at the first cell accepted after the skid buffer has been full for one claim period
    deadline = cycle + 4000;
    while (rx_low_run < HELD_CLAIM_CYCLES && cycle < deadline) @(negedge clk);
    start_cells = cells_accepted;
    while (cells_accepted == start_cells && cycle < deadline) @(negedge clk);
    opened = cycle < deadline;
    start_cycle = last_rx_accept;
    start_cells = cells_accepted;
    start_low = lookup_low_total;

    // and closes at the last cell of the list, which still waits behind a full skid buffer
    wait_cells_sent();
    end_cycle = last_rx_accept;
    end_cells = cells_accepted;
    end_low = lookup_low_total;
    repeat (100) @(negedge clk);
    measure_claims = 1'b0;

    if (!opened || end_cells - start_cells < HELD_CELLS) begin
      report_error($sformatf("lookups held on %03h: the skid buffer never stayed full for %0d cells", target, HELD_CELLS));
    end else begin
      cell_rate = real'(end_cycle - start_cycle) / real'(end_cells - start_cells);
      low_spacing = end_low == start_low ? 0.0 : real'(end_cycle - start_cycle) / real'(end_low - start_low);
      $display("lookups held on %03h (mode %0d): %0.2f cycles per cell over %0d cells, lookup_ready low in 1 of %0.2f cycles, claims %0d or more apart",
               target, mode, cell_rate, end_cells - start_cells, low_spacing, claim_gap_shortest);
      if (cell_rate < HELD_CELL_CYCLES - 1.0 || cell_rate > HELD_CELL_CYCLES + 1.0) begin
        report_error($sformatf("held stream gives %0.2f cycles per cell, not %0d +/- 1", cell_rate, HELD_CELL_CYCLES));
      end
      if (low_spacing < HELD_CLAIM_CYCLES - 0.5 || low_spacing > HELD_CLAIM_CYCLES + 0.5) begin
        report_error($sformatf("lookup_ready low in 1 of %0.2f cycles, not 1 of %0d", low_spacing, HELD_CLAIM_CYCLES));
      end
    end
    if (claim_gap_shortest < 16) report_error($sformatf("claims %0d cycles apart, before 16 lost cycles", claim_gap_shortest));
    settle();
    sweep_lookups();
  endtask

  task automatic test_one_bank();
    longint start;

    write_level_map(32'h 3579_BDF1);
    held_lookups(LOOKUP_BANK, 10'h000, 80);
    held_lookups(LOOKUP_BANK, 10'h3B5, 60);
    held_lookups(LOOKUP_BANK, 10'h2B6, 60);
    held_lookups(LOOKUP_BANK, 10'h0F7, 80);
    held_lookups(LOOKUP_DEST, 10'h1C5, 80);

    // With no update waiting, a stream on one bank never sees lookup_ready fall
    lookup_mode = LOOKUP_BANK;
    lookup_fixed = 10'h003;
    repeat (IDLE_CYCLES + 300) @(negedge clk);
    lookup_fixed = 10'h002;
    repeat (300) @(negedge clk);

    // A lookup presented while lookup_ready shows low is still served, here on another bank
    lookup_mode = LOOKUP_BANK;
    lookup_fixed = 10'h001;
    send_cells(60, 0, 128, 16);
    forced_when_low = 6;
    start = cycle;
    while (forced_when_low > 0 && cycle < start + 3000) @(negedge clk);
    if (forced_when_low > 0) report_error("lookup_ready never fell for the directed lookups");
    forced_when_low = 0;
    wait_cells_sent();
    settle();
    sweep_lookups();
    expect_read(ADDRESS_LFSR);

    // Same words updated back to back while lookups take some of their bank's port cycles
    for (int bank = 0; bank < 4; bank++) begin
      lookup_mode = LOOKUP_BANK;
      lookup_fixed = 10'(bank);
      lookup_percent = 25 + 15 * bank;
      cell_interval = 0;
      for (int index = 0; index < 60; index++) cell_pending.push_back(make_cell(index % 3, 20 + index % 2, 24'($urandom)));
      wait_cells_sent();
      settle();
      sweep_lookups();
    end
    lookup_percent = 100;
    cell_interval = 8;
  endtask

  // SKID BUFFER FULL RUN
  task automatic test_skid();
    real interval;

    // Cells offered every cycle, no lookups
    cell_interval = 0;
    measure_rx = 1'b1;
    rx_measured = 0;
    send_cells(300, 0, 128, 16);
    wait_cells_sent();
    measure_rx = 1'b0;
    interval = real'(last_rx_accept - first_rx_accept_measured) / real'(rx_measured - 1);
    $display("cycles per received cell offered back to back %0.2f", interval);
    if (interval > 8.05) report_error($sformatf("back-to-back cells accepted every %0.2f cycles", interval));
    settle();
    sweep_lookups();

    // Lookups held on one bank fill that lane, then the stall ends
    lookup_mode = LOOKUP_BANK;
    lookup_fixed = 10'h003;
    send_cells(120, 0, 128, 16);
    repeat (600) @(negedge clk);
    lookup_mode = LOOKUP_OFF;
    wait_cells_sent();
    settle();
    sweep_lookups();

    // Long stall by the sender, then a burst into a few groups
    repeat (300) @(negedge clk);
    lookup_mode = LOOKUP_SPREAD;
    send_cells(200, 5, 2, 4);
    wait_cells_sent();
    settle();
    sweep_lookups();
    cell_interval = 8;
  endtask

  // REFILL RUN
  task automatic test_refill();
    longint start;

    // Refill with updates pending, a cell waiting during it, lookups straight after
    write_level_map(32'h 1234_5677);
    send_cells(60, 0, 128, 16);
    cell_interval = 0;
    repeat (30) @(negedge clk);
    fork
      refill();
      begin
        while (lookup_ready_sampled) @(negedge clk);
        cell_pending.push_back(make_cell(9, 77, 24'h 000000));
        lookup_mode = LOOKUP_SPREAD;
      end
    join
    settle();
    sweep_lookups();
    expect_read(ADDRESS_STATUS);
    expect_read(ADDRESS_LEVEL_MAP);
    cell_interval = 8;

    // Refill to weight 0, where every lookup returns dest[3:0]
    write_level_map(32'h FFFF_FFF0);
    lookup_mode = LOOKUP_ANY;
    send_cells(40, 0, 128, 16);
    wait_cells_sent();
    lookup_mode = LOOKUP_OFF;
    refill();
    lookup_mode = LOOKUP_ANY;
    repeat (200) @(negedge clk);
    settle();
    sweep_lookups();

    // Same words updated just before and after a refill
    write_level_map(32'h 0000_0007);
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++) cell_pending.push_back(make_cell(index + 4 * round, 90 + round, 24'h 6D2_B5A));
      wait_cells_sent();
      refill();
      for (int index = 0; index < 4; index++) cell_pending.push_back(make_cell(15 - index, 90 + round, 24'h 0F1_A93));
      wait_cells_sent();
      settle();
      sweep_lookups();
    end

    // Refill after a new map, with the old map's cells still in the lanes
    write_level_map(32'h 0000_000B);
    send_cells(30, 0, 128, 16);
    repeat (100) @(negedge clk);
    refill();
    send_cells(40, 0, 128, 16);
    lookup_mode = LOOKUP_SPREAD;
    wait_cells_sent();
    settle();
    sweep_lookups();
    expect_read(ADDRESS_LFSR);

    // A ring reset cuts a running refill, which still completes, and the next
    // access waits for it
    write_level_map(32'h 0000_0005);
    settle();
    refill_seen = 1'b0;
    refill_active = 1'b1;
    ring_send_packet({OP_COMMAND, NODE_ID, STATUS_SENT, COMMAND_REFILL}, 32'h0, 3);
    start = cycle;
    while ((rx_ready || lookup_ready) && cycle < start + 500) @(negedge clk);
    if (rx_ready || lookup_ready) report_error("the refill did not start");
    repeat (60) @(negedge clk);
    ring_reset(8);
    ring_settle();
    expect_read(ADDRESS_LEVEL_MAP);
    if (!refill_seen) report_error("a read after the cut refill returned before the refill ended");
    repeat (20) @(negedge clk);
    refill_active = 1'b0;
    settle();
    sweep_lookups();
    expect_read(ADDRESS_STATUS);
  endtask

  // CORE RESET IN MID TRAFFIC RUN
  task automatic test_core_reset();
    for (int round = 0; round < 5; round++) begin
      write_level_map(random_level_map());
      lookup_mode = round % 2 == 0 ? LOOKUP_ANY : LOOKUP_BANK;
      lookup_fixed = 10'(round);
      cell_interval = round == 3 ? 0 : 8;
      send_cells(80, 0, 128, 16);
      repeat (200 + 37 * round) @(negedge clk);
      core_reset(32 + 5 * round);
      cell_pending.delete();
      lookup_mode = LOOKUP_SPREAD;
      wait_core_ready();
      repeat (5) @(negedge clk);
      lookup_mode = LOOKUP_OFF;
      settle();
      repeat (12) @(negedge ring_clk);
      expect_read(ADDRESS_LEVEL_MAP);
      expect_read(ADDRESS_LFSR);
      sweep_lookups();
    end
    cell_interval = 8;

    // Traffic after the last reset
    lookup_mode = LOOKUP_SPREAD;
    send_cells(100, 0, 128, 16);
    wait_cells_sent();
    settle();
    sweep_lookups();
  endtask

  // RING REGISTERS, STATUS CODES AND RING RESETS RUN
  task automatic test_ring();
    logic [8:0]  address;
    logic [31:0] value;
    real         offset_ns;
    int          flits_seen;
    logic [8:0]  unmapped [8] = '{9'h003, 9'h004, 9'h00F, 9'h0FF, 9'h100, 9'h101, 9'h1FE, 9'h1FF};

    // Registers
    expect_read(ADDRESS_STATUS);
    expect_read(ADDRESS_LEVEL_MAP);
    expect_read(ADDRESS_LFSR);
    ring_max_gap = 2;
    for (int index = 0; index < 6; index++) begin
      write_level_map($urandom);
      expect_read(ADDRESS_LEVEL_MAP);
    end
    ring_max_gap = 0;
    expect_access(OP_WRITE, ADDRESS_STATUS, 32'h FFFF_FFFF, STATUS_ERROR, '0);
    expect_access(OP_WRITE, ADDRESS_LFSR, 32'h 0000_1234, STATUS_ERROR, '0);
    expect_read(ADDRESS_STATUS);
    expect_read(ADDRESS_LFSR);
    foreach (unmapped[index]) begin
      expect_access(OP_READ, unmapped[index], '0, STATUS_ERROR, '0);
      expect_access(OP_WRITE, unmapped[index], $urandom, STATUS_ERROR, '0);
      expect_access(OP_COMMAND, unmapped[index], $urandom, STATUS_ERROR, '0);
    end
    expect_access(OP_COMMAND, 9'h000, '0, STATUS_ERROR, '0);
    expect_access(OP_COMMAND, 9'h002, '0, STATUS_ERROR, '0);
    for (int a = 0; a < 4; a++) expect_access(OP_RESERVED, 9'(a), $urandom, STATUS_ERROR, '0);
    expect_read(ADDRESS_LEVEL_MAP);

    // Packets for every other node pass unchanged
    ring_max_gap = 3;
    for (int node = 0; node < 8; node++) begin
      if (node == NODE_ID) continue;
      for (int op = 0; op < 4; op++) ring_access(2'(op), 3'(node), 9'($urandom), $urandom);
    end
    ring_max_gap = 0;

    // A header in the middle of a packet discards the partial packet
    ring_send_packet({OP_WRITE, NODE_ID, STATUS_SENT, ADDRESS_LEVEL_MAP}, 32'h 7654_3210, 2);
    expect_read(ADDRESS_LEVEL_MAP);
    ring_send_packet({OP_COMMAND, NODE_ID, STATUS_SENT, COMMAND_REFILL}, 32'h0, 1);
    expect_read(ADDRESS_STATUS);
    ring_drive_flit(1'b0, {OP_READ, NODE_ID, STATUS_SENT, ADDRESS_STATUS}, ring_sent_cycle[0]);
    ring_drive_idle();
    repeat (30) @(negedge ring_clk);
    ring_expect_quiet("stray flit after a packet");

    // The map written over the ring applies to later cells
    write_level_map(32'h 4455_6677);
    send_cells(50, 0, 128, 16);
    lookup_mode = LOOKUP_SPREAD;
    wait_cells_sent();
    settle();
    sweep_lookups();
    expect_read(ADDRESS_LFSR);

    // Ring reset alone in mid traffic and at each point of a map write
    lookup_mode = LOOKUP_SPREAD;
    for (int step = 0; step < 24; step++) begin
      value = $urandom;
      send_cells(4, 0, 128, 16);
      wait_cells_sent();
      offset_ns = 3.3 * step;
      fork
        ring_send_packet({OP_WRITE, NODE_ID, STATUS_SENT, ADDRESS_LEVEL_MAP}, value, 3);
        begin
          #(offset_ns);
          ring_reset(8);
        end
      join
      ring_settle();
      wait_cells_sent();
      settle();
      ring_access(OP_READ, NODE_ID, ADDRESS_LEVEL_MAP, '0);
      if (result_returned) begin
        if (result_header[10:9] != STATUS_OK) report_error("read after a ring reset failed");
        if (result_data != level_map && result_data != value) begin
          report_error($sformatf("level map %08h after a ring reset, neither old %08h nor new %08h", result_data,
                                 level_map, value));
        end
        level_map = result_data;
      end
      lookup_mode = LOOKUP_SPREAD;
    end
    settle();
    sweep_lookups();

    // Headers just after a ring reset are served whole or lost whole
    for (int delay = 0; delay < 4; delay++) begin
      ring_reset(8);
      repeat (delay) ring_drive_idle();
      ring_send_packet({OP_READ, NODE_ID, STATUS_SENT, ADDRESS_STATUS}, 32'h0, 3);
      repeat (80) @(negedge ring_clk);
      flits_seen = ring_flits.size();
      if (flits_seen == 3) begin
        if (ring_flits[0][15:0] != {OP_READ, NODE_ID, STATUS_OK, ADDRESS_STATUS} ||
            {ring_flits[2][15:0], ring_flits[1][15:0]} != STATUS_VALUE) begin
          report_error($sformatf("packet sent %0d ring cycles after a ring reset came back wrong", delay));
        end
      end else if (flits_seen != 0) begin
        report_error($sformatf("packet sent %0d ring cycles after a ring reset came back with %0d flits", delay,
                               flits_seen));
      end
      ring_flits.delete();
      ring_flit_cycles.delete();
    end
    ring_reset(8);
    ring_settle();
    for (int index = 0; index < 3; index++) begin
      ring_drive_flit(1'b0, {OP_READ, NODE_ID, STATUS_SENT, ADDRESS_STATUS}, ring_sent_cycle[0]);
    end
    ring_drive_idle();
    repeat (40) @(negedge ring_clk);
    ring_expect_quiet("stray flits after a ring reset");
    expect_read(ADDRESS_STATUS);

    // Core reset at each point of a read, then both resets together
    for (int step = 0; step < 24; step++) begin
      value = level_map;
      offset_ns = 3.7 * step;
      fork
        ring_access(OP_READ, NODE_ID, ADDRESS_LEVEL_MAP, '0);
        begin
          #(offset_ns);
          core_reset(32);
        end
      join
      if (result_returned && result_header[10:9] == STATUS_OK && result_data != value) begin
        report_error($sformatf("read during a core reset returned %08h with status ok", result_data));
      end
      wait_core_ready();
      repeat (12) @(negedge ring_clk);
      expect_read(ADDRESS_LEVEL_MAP);
      write_level_map($urandom);
    end
    lookup_mode = LOOKUP_ANY;
    send_cells(30, 0, 128, 16);
    repeat (120) @(negedge clk);
    fork
      ring_send_packet({OP_READ, NODE_ID, STATUS_SENT, ADDRESS_LFSR}, '0, 3);
      begin
        #(4.4);
        fork
          core_reset(32);
          ring_reset(8);
        join
      end
    join
    ring_flits.delete();
    ring_flit_cycles.delete();
    cell_pending.delete();
    ring_settle();
    wait_core_ready();
    lookup_mode = LOOKUP_OFF;
    settle();
    repeat (12) @(negedge ring_clk);
    expect_read(ADDRESS_LEVEL_MAP);
    expect_read(ADDRESS_LFSR);
    sweep_lookups();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int index = 0; index < 8; index++) recent_banks[index] = -1;
    for (int slot = 0; slot < 16; slot++) result_pending[slot] = 1'b0;
    watchdog_cycles = 150000;
    model_reset();
    check_vectors();
    power_on_reset();
    expect_read(ADDRESS_STATUS);

    case (test_name)
      "model":      test_model();
      "init":       test_init();
      "traffic":    test_traffic();
      "latency":    test_latency();
      "forwarding": test_forwarding();
      "one_bank":   test_one_bank();
      "skid":       test_skid();
      "refill":     test_refill();
      "core_reset": test_core_reset();
      "ring":       test_ring();
      default:      finish_fail($sformatf("unknown test '%s'", test_name));
    endcase

    settle();
    repeat (20) @(negedge ring_clk);
    ring_expect_quiet("end of test");
    $display("cells %0d, lookups %0d, results %0d, cycles %0d", cells_accepted, lookups_served, results_seen, cycle);
    if (error_count != 0) finish_fail($sformatf("%0d errors", error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
