// Averaging lane that reads, averages, levels and writes back the state words of its banks.
module fcu_average_lane #(
  parameter int BANKS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        odd_cycle,
  input  logic                        running,          // the current two-cycle slot advances the lane
  input  logic                        start,            // the next slot runs and takes the sample
  input  logic                        initializing,
  input  logic [5:0]                  init_address,
  input  logic                        sample_valid,
  input  logic [7:0]                  sample_queue,
  input  logic [15:0]                 sample_depth,
  input  logic [7:0][6:0][19:0]       threshold,
  input  logic [7:0][2:0]             shift,
  input  logic [7:0][19:0]            hysteresis,
  output logic [BANKS-1:0]            ram_ce,
  output logic                        ram_we,
  output logic [5:0]                  ram_address,
  output logic [27:0]                 ram_write_data,
  input  logic [BANKS-1:0][27:0]      ram_read_data,
  output logic                        parity_error,     // difference stage holds a reseeded sample
  output logic                        result_changed,
  output logic [7:0]                  result_queue,
  output logic [2:0]                  result_level
);

  localparam logic [3:0] UNREPORTED_PARITY = 4'hF;

  function automatic logic [2:0] count_set(input logic [6:0] flags);
    logic [2:0] total;
    total = 3'd0;
    for (int i = 0; i < 7; i++) begin
      total = total + 3'(flags[i]);
    end
    return total;
  endfunction

  // Stage registers alternate between the two edges of a slot, so each holds
  // its sample for two cycles. A sample of the same queue one, two or three
  // slots ahead has not written its word when this sample reads it, so its
  // average, level and flag are taken from the stage that holds it.
  logic advance_odd;
  logic advance_even;

  assign advance_odd  = running && !odd_cycle;
  assign advance_even = running && odd_cycle;

  // STAGE REGISTERS
  logic              entry_valid;
  logic [7:0]        entry_queue;
  logic [15:0]       entry_depth;
  logic [2:0]        entry_match;          // same queue one, two, three slots ahead

  logic              read_valid;
  logic [27:0]       read_word;
  logic [7:0]        read_queue;
  logic [15:0]       read_depth;
  logic [2:0]        read_match;
  logic [19:0]       read_older_average;   // average of the newer of the matches two and three ahead
  logic [20:0]       read_older_difference;

  logic                difference_valid;
  logic signed [20:0]  difference_value;
  logic [19:0]         difference_base;    // average the step is added to
  logic [2:0]          difference_level;
  logic                difference_flag;
  logic                difference_report;  // unreported word or parity error
  logic                difference_reseed;
  logic [1:0]          difference_match;
  logic [7:0]          difference_queue;
  logic [2:0]          difference_shift;
  logic [19:0]         difference_hysteresis;

  logic [19:0]       average_value;
  logic [6:0][19:0]  average_threshold;

  logic              compare_valid;
  logic [19:0]       compare_average;
  logic [6:0]        compare_raw;
  logic [20:0]       compare_sum;
  logic [3:0]        compare_parity;       // groups 0 to 2, and average[19:18] of group 3
  logic [2:0]        compare_level;
  logic              compare_flag;
  logic              compare_report;
  logic              compare_reseed;
  logic              compare_match;
  logic [7:0]        compare_queue;

  logic [6:0]        count_low;
  logic [2:0]        count_raw;
  logic              count_rise;
  logic [2:0]        count_level;
  logic              count_flag;

  logic [19:0]       result_average;
  logic              result_flag;
  logic [3:0]        result_parity;

  // ENTRY
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (start) begin
      entry_valid <= sample_valid;
    end
  end

  fcu_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (start && sample_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_queue <= sample_queue;
    entry_depth <= sample_depth;
  end

  // MEMORY PORT
  logic [BANKS-1:0] sample_bank;
  logic [BANKS-1:0] compare_bank;

  if (BANKS == 1) begin : gen_one_bank
    assign sample_bank  = 1'b1;
    assign compare_bank = 1'b1;
  end else begin : gen_two_banks
    assign sample_bank  = sample_queue[6] ? 2'b10 : 2'b01;
    assign compare_bank = compare_queue[6] ? 2'b10 : 2'b01;
  end

  // During initialization every cycle writes the result register's reset
  // value, which is the unreported word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
    end else if (initializing) begin
      ram_ce <= '1;
    end else if (odd_cycle) begin
      ram_ce <= start && sample_valid ? sample_bank : '0;
    end else begin
      ram_ce <= running && compare_valid ? compare_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (initializing) begin
      ram_we      <= 1'b1;
      ram_address <= init_address;
    end else if (odd_cycle) begin
      ram_we      <= 1'b0;
      ram_address <= sample_queue[5:0];
    end else begin
      ram_we      <= 1'b1;
      ram_address <= compare_queue[5:0];
    end
  end

  assign ram_write_data = {result_parity, result_flag, result_level, result_average};

  // QUEUE MATCH
  // In the first cycle of the slot the samples one, two and three slots ahead
  // sit in the read, difference and compare stages.
  logic [2:0] match_next;

  assign match_next[0] = read_valid && read_queue == entry_queue;
  assign match_next[1] = difference_valid && difference_queue == entry_queue;
  assign match_next[2] = compare_valid && compare_queue == entry_queue;

  always_ff @(posedge clk) begin
    if (advance_odd) begin
      entry_match <= match_next;
    end
  end

  // READ
  // The averages of the samples two and three slots ahead are final one cycle
  // before this sample needs them, so their difference is formed here and
  // only the sample one slot ahead is subtracted in the loop cycle.
  logic [27:0] bank_word;
  logic [19:0] older_average;
  logic        read_clk;

  if (BANKS == 1) begin : gen_one_bank_read
    assign bank_word = ram_read_data[0];
  end else begin : gen_two_bank_read
    assign bank_word = ram_read_data[entry_queue[6]];
  end

  assign older_average = entry_match[1] ? compare_average : result_average;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (advance_even) begin
      read_valid <= entry_valid;
    end
  end

  fcu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (advance_even && entry_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word             <= bank_word;
    read_queue            <= entry_queue;
    read_depth            <= entry_depth;
    read_match            <= entry_match;
    read_older_average    <= older_average;
    read_older_difference <= {1'b0, entry_depth, 4'b0000} - {1'b0, older_average};
  end

  // DIFFERENCE
  // The differences are formed in parallel with the parity check, which only
  // picks the result.
  logic [3:0]         group_wrong;
  logic               unreported;
  logic               corrupt;
  logic               bypass;
  logic [19:0]        target;
  logic [19:0]        stored_average;
  logic signed [20:0] stored_difference;
  logic signed [20:0] recent_difference;
  logic signed [20:0] difference_next;
  logic [19:0]        base_next;
  logic [2:0]         level_next;
  logic               flag_next;
  logic               difference_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_wrong[j] = ^{read_word[24 + j], read_word[6 * j +: 6]};
    end
  end

  assign unreported = &group_wrong;
  assign corrupt    = |group_wrong && !unreported;
  assign bypass     = |read_match;

  assign target         = {read_depth, 4'b0000};
  assign stored_average = read_word[19:0];

  assign stored_difference = {1'b0, target} - {1'b0, stored_average};
  assign recent_difference = {1'b0, target} - {1'b0, average_value};

  always_comb begin
    if (read_match[0]) begin
      difference_next = recent_difference;
      base_next       = average_value;
    end else if (bypass) begin
      difference_next = read_older_difference;
      base_next       = read_older_average;
    end else if (unreported) begin
      difference_next = {1'b0, target};
      base_next       = 20'd0;
    end else if (corrupt) begin
      difference_next = 21'sd0;
      base_next       = target;
    end else begin
      difference_next = stored_difference;
      base_next       = stored_average;
    end
  end

  always_comb begin
    if (read_match[2]) begin
      level_next = result_level;
      flag_next  = result_flag;
    end else if (unreported) begin
      level_next = 3'd0;
      flag_next  = 1'b0;
    end else begin
      level_next = read_word[22:20];
      flag_next  = read_word[23];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else if (advance_odd) begin
      difference_valid <= read_valid;
    end
  end

  fcu_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (advance_odd && read_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_value      <= difference_next;
    difference_base       <= base_next;
    difference_level      <= level_next;
    difference_flag       <= flag_next;
    difference_report     <= !bypass && (unreported || corrupt);
    difference_reseed     <= !bypass && corrupt;
    difference_match      <= read_match[1:0];
    difference_queue      <= read_queue;
    difference_shift      <= shift[read_queue[2:0]];
    difference_hysteresis <= hysteresis[read_queue[2:0]];
  end

  assign parity_error = difference_valid && difference_reseed;

  // AVERAGE
  logic [19:0] step;
  logic [19:0] average_next;
  logic        average_clk;

  // The new average lies between the old one and the target, so 20 bits of
  // the sum are exact.
  assign step         = 20'(difference_value >>> difference_shift);
  assign average_next = difference_base + step;

  fcu_clock_gate u_average_gate (
    .clk       (clk),
    .enable    (advance_even && difference_valid),
    .scan_en   (scan_en),
    .gated_clk (average_clk)
  );

  always_ff @(posedge average_clk) begin
    average_value     <= average_next;
    average_threshold <= threshold[difference_queue[2:0]];
  end

  // THRESHOLD COMPARE
  logic [6:0] raw_next;
  logic [2:0] compare_level_next;
  logic       compare_flag_next;
  logic       compare_clk;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      raw_next[i] = average_threshold[i] <= average_value;
    end
  end

  // Bypass from two slots ahead
  assign compare_level_next = difference_match[1] ? result_level : difference_level;
  assign compare_flag_next  = difference_match[1] ? result_flag : difference_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (advance_odd) begin
      compare_valid <= difference_valid;
    end
  end

  fcu_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (advance_odd && difference_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_average   <= average_value;
    compare_raw       <= raw_next;
    compare_sum       <= {1'b0, average_value} + {1'b0, difference_hysteresis};
    compare_parity[0] <= ^average_value[5:0];
    compare_parity[1] <= ^average_value[11:6];
    compare_parity[2] <= ^average_value[17:12];
    compare_parity[3] <= ^average_value[19:18];
    compare_level     <= compare_level_next;
    compare_flag      <= compare_flag_next;
    compare_report    <= difference_report;
    compare_reseed    <= difference_reseed;
    compare_match     <= difference_match[0];
    compare_queue     <= difference_queue;
  end

  // LEVEL COUNT
  logic [6:0] low_next;
  logic [2:0] raw_count;
  logic [2:0] stored_level;
  logic       stored_flag;
  logic       count_clk;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      low_next[i] = {1'b0, average_threshold[i]} <= compare_sum;
    end
  end

  assign raw_count = count_set(compare_raw);

  // Bypass from one slot ahead
  assign stored_level = compare_match ? result_level : compare_level;
  assign stored_flag  = compare_match ? result_flag : compare_flag;

  fcu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (advance_even && compare_valid),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_low   <= low_next;
    count_raw   <= raw_count;
    count_rise  <= raw_count > stored_level;
    count_level <= stored_level;
    count_flag  <= stored_flag;
  end

  // LEVEL SELECT
  logic [2:0] low_count;
  logic       fall;
  logic [2:0] level_select;
  logic       flag_select;
  logic       result_clk;

  assign low_count = count_set(count_low);
  assign fall      = low_count < count_level;

  always_comb begin
    if (compare_reseed) begin
      level_select = count_raw;
      flag_select  = 1'b0;
    end else if (count_rise) begin
      level_select = count_raw;
      flag_select  = 1'b1;
    end else if (fall) begin
      level_select = low_count;
      flag_select  = 1'b0;
    end else begin
      level_select = count_level;
      flag_select  = count_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_changed <= 1'b0;
    end else if (advance_odd) begin
      result_changed <= compare_valid && (compare_report || count_rise || fall);
    end
  end

  // WRITE-BACK WORD
  fcu_clock_gate u_result_gate (
    .clk       (clk),
    .enable    ((advance_odd && compare_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_average <= 20'd0;
      result_level   <= 3'd0;
      result_flag    <= 1'b0;
      result_parity  <= UNREPORTED_PARITY;
    end else begin
      result_average <= compare_average;
      result_level   <= level_select;
      result_flag    <= flag_select;
      result_parity  <= {compare_parity[3] ^ flag_select ^ (^level_select), compare_parity[2:0]};
    end
  end

  always_ff @(posedge result_clk) begin
    result_queue <= compare_queue;
  end

endmodule
