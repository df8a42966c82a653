// Congestion tile that averages the depths of 256 queues and reports changes of their congestion levels.
module fcu_tile #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic [2:0]  node_id,
  input  logic        depth_valid,
  input  logic [95:0] depth_data,
  output logic        depth_ready,
  output logic        level_valid,
  output logic [63:0] level_data,
  input  logic        level_ready,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data
);

  // Any LANES other than 2 or 4 leaves LANE_COUNT at zero, and the zero-sized
  // lane arrays below then stop elaboration.
  localparam int LANE_COUNT     = (LANES == 2 || LANES == 4) ? LANES : 0;
  localparam int BANKS_PER_LANE = 4 / LANES;

  // RESETS
  logic core_rst_n;
  logic ring_reset_n;

  fcu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  fcu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // SCAN
  assign scan_out = '0;

  // INITIALIZATION
  logic       initializing;
  logic       initialized;
  logic [5:0] init_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      initializing <= 1'b1;
      init_address <= 6'd0;
    end else if (initializing) begin
      init_address <= init_address + 6'd1;
      if (init_address == 6'd63) begin
        initializing <= 1'b0;
      end
    end
  end

  assign initialized = !initializing;

  // LEVEL READY
  logic level_accepting;                   // level_ready, registered at the pin

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      level_accepting <= 1'b0;
    end else begin
      level_accepting <= level_ready;
    end
  end

  // DEPTH INPUT
  logic        depth_buffer_ready;
  logic        beat_valid;
  logic [95:0] beat;
  logic        beat_release;

  // depth_ready is high at most every other cycle, and low after a cycle with
  // level_ready low. A free entry seen in a cycle without an accepted beat is
  // still free at the next edge, so a raised depth_ready always has room
  // behind it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      depth_ready <= 1'b0;
    end else begin
      depth_ready <= initialized && level_accepting && depth_buffer_ready && !depth_ready;
    end
  end

  fcu_skid_buffer #(
    .WIDTH (96)
  ) u_depth_buffer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (depth_valid && depth_ready),
    .in_ready  (depth_buffer_ready),
    .in_data   (depth_data),
    .out_valid (beat_valid),
    .out_ready (beat_release),
    .out_data  (beat)
  );

  // SLOT CONTROL
  // The lanes work in two-cycle slots that start at even edges. A slot runs
  // only if the level buffer can take the beat that the slot may push, so
  // while level_ready is low the lanes stop once that buffer is full. A stall
  // freezes the whole lane pipeline and its memory phase together.
  logic odd_cycle;
  logic running;
  logic go;
  logic start;
  logic level_push;
  logic level_buffer_ready;

  assign go    = initialized && (level_push ? !level_valid : level_buffer_ready);
  assign start = go && odd_cycle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      odd_cycle <= 1'b0;
      running   <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
      if (odd_cycle) begin
        running <= go;
      end
    end
  end

  // BEAT ENTRY
  // With two lanes each beat enters in two parts, slots 0 and 2 first, then 1
  // and 3, and leaves the buffer with the second part.
  logic entry_part;
  logic entry_last;

  if (BANKS_PER_LANE == 2) begin : gen_two_parts
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_part <= 1'b0;
      end else if (start && beat_valid) begin
        entry_part <= !entry_part;
      end
    end

    assign entry_last = entry_part;
  end else begin : gen_one_part
    assign entry_part = 1'b0;
    assign entry_last = 1'b1;
  end

  assign beat_release = start && entry_last;

  // LANES
  logic             sample_valid   [LANE_COUNT];
  logic             sample_dropped [LANE_COUNT];
  logic [7:0]       sample_queue   [LANE_COUNT];
  logic [15:0]      sample_depth   [LANE_COUNT];
  logic             lane_parity    [LANE_COUNT];
  logic             lane_changed   [LANE_COUNT];
  logic [7:0]       lane_queue     [LANE_COUNT];
  logic [2:0]       lane_level     [LANE_COUNT];
  logic [7:0][6:0][19:0] threshold;
  logic [7:0][2:0]       shift;
  logic [7:0][19:0]      hysteresis;

  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [5:0]  bank_address    [4];
  logic [27:0] bank_write_data [4];
  logic [27:0] bank_read_data  [4];

  for (genvar j = 0; j < LANE_COUNT; j++) begin : gen_lane
    localparam int FIRST_BANK = BANKS_PER_LANE * j;

    logic [1:0]                     slot;
    logic [23:0]                    sample;
    logic [BANKS_PER_LANE-1:0]      ram_ce;
    logic                           ram_we;
    logic [5:0]                     ram_address;
    logic [27:0]                    ram_write_data;
    logic [BANKS_PER_LANE-1:0][27:0] ram_read_data;

    // Bank check
    assign slot              = 2'(FIRST_BANK) | 2'(entry_part);
    assign sample            = beat[24 * slot +: 24];
    assign sample_queue[j]   = sample[23:16];
    assign sample_depth[j]   = sample[15:0];
    assign sample_valid[j]   = beat_valid && sample_queue[j][7:6] == slot;
    assign sample_dropped[j] = beat_valid && sample_queue[j][7:6] != slot;

    fcu_average_lane #(
      .BANKS (BANKS_PER_LANE)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .odd_cycle      (odd_cycle),
      .running        (running),
      .start          (start),
      .initializing   (initializing),
      .init_address   (init_address),
      .sample_valid   (sample_valid[j]),
      .sample_queue   (sample_queue[j]),
      .sample_depth   (sample_depth[j]),
      .threshold      (threshold),
      .shift          (shift),
      .hysteresis     (hysteresis),
      .ram_ce         (ram_ce),
      .ram_we         (ram_we),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .ram_read_data  (ram_read_data),
      .parity_error   (lane_parity[j]),
      .result_changed (lane_changed[j]),
      .result_queue   (lane_queue[j]),
      .result_level   (lane_level[j])
    );

    for (genvar b = 0; b < BANKS_PER_LANE; b++) begin : gen_port
      assign bank_ce[FIRST_BANK + b]         = ram_ce[b];
      assign bank_we[FIRST_BANK + b]         = ram_we;
      assign bank_address[FIRST_BANK + b]    = ram_address;
      assign bank_write_data[FIRST_BANK + b] = ram_write_data;
      assign ram_read_data[b]                = bank_read_data[FIRST_BANK + b];
    end
  end

  // STATE MEMORIES
  fcu_state_ram u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  fcu_state_ram u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  fcu_state_ram u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  fcu_state_ram u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // LEVEL BEAT
  // A lane's result register holds a slot's level from the middle of one slot
  // to the middle of the next, and a beat is pushed at the end of the slot in
  // which its last part reached the result registers.
  logic [15:0] level_slot [4];
  logic [63:0] level_beat;
  logic        level_changed;

  if (BANKS_PER_LANE == 2) begin : gen_two_part_beat
    logic       last_at_entry;
    logic       last_at_read;
    logic       last_at_difference;
    logic       last_at_compare;
    logic       last_at_result;
    logic       held_changed [LANE_COUNT];
    logic [7:0] held_queue   [LANE_COUNT];
    logic [2:0] held_level   [LANE_COUNT];

    // Last part tracking
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        last_at_entry      <= 1'b0;
        last_at_read       <= 1'b0;
        last_at_difference <= 1'b0;
        last_at_compare    <= 1'b0;
        last_at_result     <= 1'b0;
      end else begin
        if (start) begin
          last_at_entry <= beat_valid && entry_last;
        end
        if (running && odd_cycle) begin
          last_at_read <= last_at_entry;
        end
        if (running && !odd_cycle) begin
          last_at_difference <= last_at_read;
          last_at_compare    <= last_at_difference;
          last_at_result     <= last_at_compare;
        end
      end
    end

    // First part holding
    for (genvar j = 0; j < LANE_COUNT; j++) begin : gen_hold
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          held_changed[j] <= 1'b0;
        end else if (running && odd_cycle) begin
          held_changed[j] <= lane_changed[j];
        end
      end

      always_ff @(posedge clk) begin
        if (running && odd_cycle) begin
          held_queue[j] <= lane_queue[j];
          held_level[j] <= lane_level[j];
        end
      end

      assign level_slot[2 * j]     = held_changed[j] ? {1'b1, held_queue[j], held_level[j], 4'b0000} : 16'd0;
      assign level_slot[2 * j + 1] = lane_changed[j] ? {1'b1, lane_queue[j], lane_level[j], 4'b0000} : 16'd0;
    end

    assign level_changed = last_at_result && (held_changed[0] || held_changed[1] || lane_changed[0] || lane_changed[1]);
  end else begin : gen_one_part_beat
    for (genvar j = 0; j < LANE_COUNT; j++) begin : gen_slot
      assign level_slot[j] = lane_changed[j] ? {1'b1, lane_queue[j], lane_level[j], 4'b0000} : 16'd0;
    end

    assign level_changed = lane_changed[0] || lane_changed[1] || lane_changed[2] || lane_changed[3];
  end

  assign level_beat = {level_slot[3], level_slot[2], level_slot[1], level_slot[0]};
  assign level_push = running && odd_cycle && level_changed;

  fcu_skid_buffer #(
    .WIDTH (64)
  ) u_level_buffer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level_push),
    .in_ready  (level_buffer_ready),
    .in_data   (level_beat),
    .out_valid (level_valid),
    .out_ready (level_ready),
    .out_data  (level_data)
  );

  // ERROR EVENTS
  logic [LANE_COUNT-1:0] drop_event;
  logic [2:0]            drop_increment;
  logic [2:0]            parity_increment;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_event <= '0;
    end else begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        drop_event[j] <= start && sample_dropped[j];
      end
    end
  end

  always_comb begin
    drop_increment   = 3'd0;
    parity_increment = 3'd0;
    for (int j = 0; j < LANE_COUNT; j++) begin
      drop_increment   = drop_increment + 3'(drop_event[j]);
      parity_increment = parity_increment + 3'(running && odd_cycle && lane_parity[j]);
    end
  end

  // CONFIGURATION RING
  logic        ring_entry_valid;
  logic        ring_entry_first;
  logic [15:0] ring_entry_data;
  logic        reg_valid;
  logic [1:0]  reg_op;
  logic [8:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_read_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_entry_valid <= 1'b0;
      ring_entry_first <= 1'b0;
    end else begin
      ring_entry_valid <= ring_in_valid;
      ring_entry_first <= ring_in_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_entry_data <= ring_in_data;
  end

  fcu_ring_node u_ring_node (
    .node_id        (node_id),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_en),
    .in_valid       (ring_entry_valid),
    .in_first       (ring_entry_first),
    .in_data        (ring_entry_data),
    .out_valid      (ring_out_valid),
    .out_first      (ring_out_first),
    .out_data       (ring_out_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (initialized),
    .reg_valid      (reg_valid),
    .reg_op         (reg_op),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data)
  );

  fcu_tile_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (initialized),
    .drop_increment   (drop_increment),
    .parity_increment (parity_increment),
    .reg_valid        (reg_valid),
    .reg_op           (reg_op),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_read_data    (reg_read_data),
    .threshold        (threshold),
    .shift            (shift),
    .hysteresis       (hysteresis)
  );

endmodule
