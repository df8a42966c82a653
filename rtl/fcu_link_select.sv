// Link-selection partition: weight banks, their update lanes and the weighted lookup.
module fcu_link_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        rx_valid,
  input  logic [39:0] rx_cell,
  output logic        rx_ready,
  input  logic        lookup_valid,
  input  logic [9:0]  lookup_dest,
  output logic        lookup_ready,
  output logic        result_valid,
  output logic [3:0]  result_bundle,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data
);

  localparam logic [2:0] NODE_ID = 3'd5;

  // RESETS
  logic core_rst_n;
  logic ring_domain_rst_n;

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
    .rst_n_sync (ring_domain_rst_n)
  );

  // SCAN
  assign scan_out = '0;

  // CONTROL
  logic        accepting;
  logic        cells_enabled;
  logic        fill_write;
  logic [7:0]  fill_word;
  logic [63:0] fill_data;
  logic        initialized;
  logic        refill_active;
  logic        refill_done;
  logic        refill_request;
  logic        traffic_idle;
  logic [31:0] level_map;
  logic [15:0] lfsr_state;
  logic [3:0]  lane_room;
  logic [3:0]  lane_idle;
  logic [3:0]  lane_claim;

  // RECEIVED CELLS
  // Reserved bits [39:35] are not stored.
  logic        rx_open;                    // registered: cells may be accepted
  logic        skid_ready;
  logic        cell_valid;
  logic [34:0] skid_cell;
  logic        cell_release;
  logic        cell_take;

  fcu_skid_buffer #(
    .WIDTH (35)
  ) u_rx_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rx_valid && rx_open),
    .in_ready  (skid_ready),
    .in_data   (rx_cell[34:0]),
    .out_valid (cell_valid),
    .out_ready (cell_release),
    .out_data  (skid_cell)
  );

  // The skid buffer's ready is high whenever an entry is free, so the
  // registered open flag holds rx_ready low through initialization and refill.
  assign rx_ready     = skid_ready && rx_open;
  assign cell_release = cells_enabled && (&lane_room);
  assign cell_take    = cell_valid && cell_release;

  // LEVEL MAPPING
  logic [3:0] cell_weight [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cell_weight[i] = level_map[4 * skid_cell[3 * i +: 3] +: 4];
    end
  end

  // LOOKUP REQUEST
  logic       request_valid;
  logic [9:0] request_dest;
  logic [3:0] lookup_bank_read;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_dest <= lookup_dest;
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank_read
    assign lookup_bank_read[b] = request_valid && request_dest[1:0] == 2'(b);
  end

  // READIES
  // A lane's port claim keeps one lookup slot free for every bank, because
  // the bank of a lookup not yet accepted is unknown.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_ready <= 1'b0;
      rx_open      <= 1'b0;
    end else begin
      lookup_ready <= accepting && !(|lane_claim);
      rx_open      <= accepting;
    end
  end

  // FILL SEQUENCER
  assign traffic_idle = !cell_valid && (&lane_idle);
  assign fill_data    = {16{level_map[3:0]}};

  fcu_weight_fill u_weight_fill (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .refill_request (refill_request),
    .traffic_idle   (traffic_idle),
    .accepting      (accepting),
    .cells_enabled  (cells_enabled),
    .fill_write     (fill_write),
    .fill_word      (fill_word),
    .initialized    (initialized),
    .refill_active  (refill_active),
    .refill_done    (refill_done)
  );

  // UPDATE LANES AND BANKS
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_address    [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data  [4];

  fcu_update_lane u_lane0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cell_take        (cell_take),
    .cell_group       (skid_cell[30:24]),
    .cell_bundle      (skid_cell[34:31]),
    .cell_weight_low  (cell_weight[0]),
    .cell_weight_high (cell_weight[4]),
    .room             (lane_room[0]),
    .idle             (lane_idle[0]),
    .claim_due        (lane_claim[0]),
    .lookup_read      (lookup_bank_read[0]),
    .lookup_word      (request_dest[9:2]),
    .fill_write       (fill_write),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .ram_ce           (bank_ce[0]),
    .ram_we           (bank_we[0]),
    .ram_address      (bank_address[0]),
    .ram_write_data   (bank_write_data[0]),
    .ram_read_data    (bank_read_data[0])
  );

  fcu_update_lane u_lane1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cell_take        (cell_take),
    .cell_group       (skid_cell[30:24]),
    .cell_bundle      (skid_cell[34:31]),
    .cell_weight_low  (cell_weight[1]),
    .cell_weight_high (cell_weight[5]),
    .room             (lane_room[1]),
    .idle             (lane_idle[1]),
    .claim_due        (lane_claim[1]),
    .lookup_read      (lookup_bank_read[1]),
    .lookup_word      (request_dest[9:2]),
    .fill_write       (fill_write),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .ram_ce           (bank_ce[1]),
    .ram_we           (bank_we[1]),
    .ram_address      (bank_address[1]),
    .ram_write_data   (bank_write_data[1]),
    .ram_read_data    (bank_read_data[1])
  );

  fcu_update_lane u_lane2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cell_take        (cell_take),
    .cell_group       (skid_cell[30:24]),
    .cell_bundle      (skid_cell[34:31]),
    .cell_weight_low  (cell_weight[2]),
    .cell_weight_high (cell_weight[6]),
    .room             (lane_room[2]),
    .idle             (lane_idle[2]),
    .claim_due        (lane_claim[2]),
    .lookup_read      (lookup_bank_read[2]),
    .lookup_word      (request_dest[9:2]),
    .fill_write       (fill_write),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .ram_ce           (bank_ce[2]),
    .ram_we           (bank_we[2]),
    .ram_address      (bank_address[2]),
    .ram_write_data   (bank_write_data[2]),
    .ram_read_data    (bank_read_data[2])
  );

  fcu_update_lane u_lane3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cell_take        (cell_take),
    .cell_group       (skid_cell[30:24]),
    .cell_bundle      (skid_cell[34:31]),
    .cell_weight_low  (cell_weight[3]),
    .cell_weight_high (cell_weight[7]),
    .room             (lane_room[3]),
    .idle             (lane_idle[3]),
    .claim_due        (lane_claim[3]),
    .lookup_read      (lookup_bank_read[3]),
    .lookup_word      (request_dest[9:2]),
    .fill_write       (fill_write),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .ram_ce           (bank_ce[3]),
    .ram_we           (bank_we[3]),
    .ram_address      (bank_address[3]),
    .ram_write_data   (bank_write_data[3]),
    .ram_read_data    (bank_read_data[3])
  );

  fcu_weight_ram u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  fcu_weight_ram u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  fcu_weight_ram u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  fcu_weight_ram u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // WEIGHTED LOOKUP
  fcu_weight_pick u_weight_pick (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (request_valid),
    .lookup_dest   (request_dest[3:0]),
    .bank0_data    (bank_read_data[0]),
    .bank1_data    (bank_read_data[1]),
    .bank2_data    (bank_read_data[2]),
    .bank3_data    (bank_read_data[3]),
    .result_valid  (result_valid),
    .result_bundle (result_bundle),
    .lfsr_state    (lfsr_state)
  );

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
  logic        core_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_domain_rst_n) begin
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

  // A refill runs inside its own command, and the node keeps an access in
  // progress alive when core_ready falls, so the command itself completes.
  assign core_ready = initialized && !refill_active;

  fcu_ring_node u_ring_node (
    .node_id        (NODE_ID),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .scan_en        (scan_en),
    .in_valid       (ring_entry_valid),
    .in_first       (ring_entry_first),
    .in_data        (ring_entry_data),
    .out_valid      (ring_out_valid),
    .out_first      (ring_out_first),
    .out_data       (ring_out_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .reg_valid      (reg_valid),
    .reg_op         (reg_op),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data)
  );

  fcu_link_select_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_op         (reg_op),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data),
    .core_ready     (core_ready),
    .refill_done    (refill_done),
    .lfsr_state     (lfsr_state),
    .refill_request (refill_request),
    .level_map      (level_map)
  );

endmodule
