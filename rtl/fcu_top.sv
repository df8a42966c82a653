// Top level of the flow-control and congestion broadcast unit.
module fcu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   depth_valid,
  input  logic [383:0] depth_data,
  output logic [3:0]   depth_ready,
  input  logic         rx_valid,
  input  logic [39:0]  rx_cell,
  output logic         rx_ready,
  input  logic         lookup_valid,
  input  logic [9:0]   lookup_dest,
  output logic         lookup_ready,
  output logic         result_valid,
  output logic [3:0]   result_bundle,
  output logic         bcast_valid,
  output logic [127:0] bcast_cell,
  input  logic         bcast_ready,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [87:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [87:0]  scan_out
);

  // CLOCKS AND RESETS
  logic ring_clock;                        // ring_clk, or clk in test mode
  logic core_rst_n;
  logic ring_rst_n_sync;

  fcu_clock_mux u_clock_mux (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .test_mode    (test_mode),
    .ring_clk_out (ring_clock)
  );

  fcu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  fcu_reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // SCAN
  // The top's own chains on bits 87:80 are stitched in the layout flow, so
  // the RTL leaves scan_in[87:80] unread and drives zero on scan_out[87:80].
  assign scan_out[87:80] = '0;

  // RING CHAIN
  logic        ring_valid [0:4];           // hop t enters u_tile<t>, hop 4 u_link_select
  logic        ring_first [0:4];
  logic [15:0] ring_data  [0:4];
  logic        entry_valid;
  logic        entry_first;
  logic [15:0] entry_data;
  logic        return_valid;
  logic        return_first;
  logic [15:0] return_data;

  fcu_ring_port u_ring_port (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_sync),
    .port_in_valid  (ring_in_valid),
    .port_in_first  (ring_in_first),
    .port_in_data   (ring_in_data),
    .port_in_ready  (ring_in_ready),
    .entry_valid    (entry_valid),
    .entry_first    (entry_first),
    .entry_data     (entry_data),
    .return_valid   (return_valid),
    .return_first   (return_first),
    .return_data    (return_data),
    .port_out_valid (ring_out_valid),
    .port_out_first (ring_out_first),
    .port_out_data  (ring_out_data)
  );

  // TOP NODE
  logic        core_ready;
  logic        cell_sent;
  logic        reg_valid;
  logic [1:0]  reg_op;
  logic [8:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_read_data;

  fcu_ring_node u_ring_node (
    .node_id        (3'd0),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_sync),
    .scan_en        (scan_en),
    .in_valid       (entry_valid),
    .in_first       (entry_first),
    .in_data        (entry_data),
    .out_valid      (ring_valid[0]),
    .out_first      (ring_first[0]),
    .out_data       (ring_data[0]),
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

  fcu_top_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cell_sent      (cell_sent),
    .core_ready     (core_ready),
    .reg_valid      (reg_valid),
    .reg_op         (reg_op),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data)
  );

  // CONGESTION TILES
  logic [3:0]   level_valid;
  logic [3:0]   level_ready;
  logic [255:0] level_data;

  fcu_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .node_id        (3'd1),
    .depth_valid    (depth_valid[0]),
    .depth_data     (depth_data[95:0]),
    .depth_ready    (depth_ready[0]),
    .level_valid    (level_valid[0]),
    .level_data     (level_data[63:0]),
    .level_ready    (level_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_first  (ring_first[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_first (ring_first[1]),
    .ring_out_data  (ring_data[1])
  );

  fcu_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .node_id        (3'd2),
    .depth_valid    (depth_valid[1]),
    .depth_data     (depth_data[191:96]),
    .depth_ready    (depth_ready[1]),
    .level_valid    (level_valid[1]),
    .level_data     (level_data[127:64]),
    .level_ready    (level_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_first  (ring_first[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_first (ring_first[2]),
    .ring_out_data  (ring_data[2])
  );

  fcu_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .node_id        (3'd3),
    .depth_valid    (depth_valid[2]),
    .depth_data     (depth_data[287:192]),
    .depth_ready    (depth_ready[2]),
    .level_valid    (level_valid[2]),
    .level_data     (level_data[191:128]),
    .level_ready    (level_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_first  (ring_first[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_first (ring_first[3]),
    .ring_out_data  (ring_data[3])
  );

  fcu_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .node_id        (3'd4),
    .depth_valid    (depth_valid[3]),
    .depth_data     (depth_data[383:288]),
    .depth_ready    (depth_ready[3]),
    .level_valid    (level_valid[3]),
    .level_data     (level_data[255:192]),
    .level_ready    (level_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_first  (ring_first[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_first (ring_first[4]),
    .ring_out_data  (ring_data[4])
  );

  // LEVEL STATIONS
  logic [3:0]   beat_valid;
  logic [3:0]   beat_ready;
  logic [255:0] beat_data;

  fcu_skid_buffer #(
    .WIDTH (64)
  ) u_level_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level_valid[0]),
    .in_ready  (level_ready[0]),
    .in_data   (level_data[63:0]),
    .out_valid (beat_valid[0]),
    .out_ready (beat_ready[0]),
    .out_data  (beat_data[63:0])
  );

  fcu_skid_buffer #(
    .WIDTH (64)
  ) u_level_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level_valid[1]),
    .in_ready  (level_ready[1]),
    .in_data   (level_data[127:64]),
    .out_valid (beat_valid[1]),
    .out_ready (beat_ready[1]),
    .out_data  (beat_data[127:64])
  );

  fcu_skid_buffer #(
    .WIDTH (64)
  ) u_level_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level_valid[2]),
    .in_ready  (level_ready[2]),
    .in_data   (level_data[191:128]),
    .out_valid (beat_valid[2]),
    .out_ready (beat_ready[2]),
    .out_data  (beat_data[191:128])
  );

  fcu_skid_buffer #(
    .WIDTH (64)
  ) u_level_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level_valid[3]),
    .in_ready  (level_ready[3]),
    .in_data   (level_data[255:192]),
    .out_valid (beat_valid[3]),
    .out_ready (beat_ready[3]),
    .out_data  (beat_data[255:192])
  );

  // PACKER AND BROADCAST STATION
  logic         cell_valid;
  logic         cell_ready;
  logic [127:0] cell_data;

  fcu_packer u_packer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_data  (cell_data)
  );

  fcu_skid_buffer #(
    .WIDTH (128)
  ) u_broadcast_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (cell_valid),
    .in_ready  (cell_ready),
    .in_data   (cell_data),
    .out_valid (bcast_valid),
    .out_ready (bcast_ready),
    .out_data  (bcast_cell)
  );

  assign cell_sent = bcast_valid && bcast_ready;

  // RECEIVE STATION
  // The station opens once u_link_select has shown rx_ready after a core
  // reset, so no cell waits at the top while the partition is in reset or
  // initializing. Its spare entry still absorbs the partition's own stalls,
  // and cells held during a refill are applied after it.
  logic        station_rx_ready;
  logic        partition_rx_valid;
  logic        partition_rx_ready;
  logic        partition_rx_open;
  logic [39:0] partition_rx_cell;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      partition_rx_open <= 1'b0;
    else if (partition_rx_ready)
      partition_rx_open <= 1'b1;
  end

  fcu_skid_buffer #(
    .WIDTH (40)
  ) u_receive_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rx_valid && partition_rx_open),
    .in_ready  (station_rx_ready),
    .in_data   (rx_cell),
    .out_valid (partition_rx_valid),
    .out_ready (partition_rx_ready),
    .out_data  (partition_rx_cell)
  );

  assign rx_ready = station_rx_ready && partition_rx_open;

  // LOOKUP STATIONS
  // Both are plain registers, because a lookup has a fixed latency of 8
  // cycles from the top port and the partition serves every request it gets.
  logic       request_valid;
  logic [9:0] request_dest;
  logic       request_clk;
  logic       partition_result_valid;
  logic [3:0] partition_result_bundle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      request_valid <= lookup_valid && lookup_ready;
      result_valid  <= partition_result_valid;
    end
  end

  fcu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (lookup_valid && lookup_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_dest <= lookup_dest;
  end

  always_ff @(posedge clk) begin
    result_bundle <= partition_result_bundle;
  end

  // LINK SELECTION
  fcu_link_select u_link_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64]),
    .rx_valid       (partition_rx_valid),
    .rx_cell        (partition_rx_cell),
    .rx_ready       (partition_rx_ready),
    .lookup_valid   (request_valid),
    .lookup_dest    (request_dest),
    .lookup_ready   (lookup_ready),
    .result_valid   (partition_result_valid),
    .result_bundle  (partition_result_bundle),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_first  (ring_first[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (return_valid),
    .ring_out_first (return_first),
    .ring_out_data  (return_data)
  );

endmodule
