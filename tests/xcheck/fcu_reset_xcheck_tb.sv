`timescale 1ps / 1ps

module fcu_reset_xcheck_tb;

  parameter LEVEL = "fcu_top";

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;

  // CLOCKS
  // The ring clock edges are offset from both clk edges, so a sample at the
  // falling edge of clk never meets a ring clock edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #500 clk = !clk;

  initial begin
    #2300;
    forever begin
      ring_clk = !ring_clk;
      #2500;
    end
  end

  // IDLE INPUTS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;

  // CHECKS
  // Each output has a fixed index, so that a miss is reported once and the
  // first cycle of every ready is kept.
  localparam int OUTPUTS = 16;

  int cycle;
  bit checking = 1'b0;
  int misses = 0;
  bit reported [OUTPUTS];
  bit is_ready [OUTPUTS];
  string ready_name [OUTPUTS];
  int first_high [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_high[i] = -1;
    end
  end

  task automatic expect_known(input int index, input string name, input logic [511:0] value);
    if ($isunknown(value)) begin
      misses++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("FAIL %s: %s is unknown (%b in its low bits) in cycle %0d after reset, time %0t ps",
                 LEVEL, name, value[7:0], cycle, $time);
      end
    end
  endtask

  task automatic expect_ready(input int index, input string name, input logic [511:0] value);
    expect_known(index, name, value);
    is_ready[index] = 1'b1;
    ready_name[index] = name;
    if (value != '0 && !$isunknown(value) && first_high[index] < 0) begin
      first_high[index] = cycle;
    end
  endtask

  task automatic expect_data(input int index, input string name, input logic valid, input logic [511:0] value);
    if (valid === 1'b1) begin
      expect_known(index, name, value);
    end
  endtask

  // LEVEL UNDER TEST
  generate
    if (LEVEL == "fcu_top") begin : gen_top
      logic [3:0]   depth_ready;
      logic         rx_ready;
      logic         lookup_ready;
      logic         result_valid;
      logic [3:0]   result_bundle;
      logic         bcast_valid;
      logic [127:0] bcast_cell;
      logic         ring_in_ready;
      logic         ring_out_valid;
      logic         ring_out_first;
      logic [15:0]  ring_out_data;
      logic [87:0]  scan_out;

      fcu_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .depth_valid    (4'd0),
        .depth_data     (384'd0),
        .depth_ready    (depth_ready),
        .rx_valid       (1'b0),
        .rx_cell        (40'd0),
        .rx_ready       (rx_ready),
        .lookup_valid   (1'b0),
        .lookup_dest    (10'd0),
        .lookup_ready   (lookup_ready),
        .result_valid   (result_valid),
        .result_bundle  (result_bundle),
        .bcast_valid    (bcast_valid),
        .bcast_cell     (bcast_cell),
        .bcast_ready    (1'b1),
        .ring_in_valid  (ring_in_valid),
        .ring_in_first  (ring_in_first),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data),
        .scan_in        (88'd0),
        .scan_out       (scan_out)
      );

      always @(negedge clk) begin
        if (checking) begin
          for (int t = 0; t < 4; t++) begin
            expect_ready(t, $sformatf("depth_ready[%0d]", t), depth_ready[t]);
          end
          expect_ready(4, "rx_ready", rx_ready);
          expect_ready(5, "lookup_ready", lookup_ready);
          expect_ready(6, "ring_in_ready", ring_in_ready);
          expect_known(7, "result_valid", result_valid);
          expect_known(8, "bcast_valid", bcast_valid);
          expect_known(9, "ring_out_valid", ring_out_valid);
          expect_known(10, "ring_out_first", ring_out_first);
          expect_data(11, "result_bundle", result_valid, result_bundle);
          expect_data(12, "bcast_cell", bcast_valid, bcast_cell);
          expect_data(13, "ring_out_data", ring_out_valid, ring_out_data);
        end
      end
    end else if (LEVEL == "fcu_tile") begin : gen_tile
      logic        depth_ready;
      logic        level_valid;
      logic [63:0] level_data;
      logic        ring_out_valid;
      logic        ring_out_first;
      logic [15:0] ring_out_data;
      logic [15:0] scan_out;

      fcu_tile dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (16'd0),
        .scan_out       (scan_out),
        .node_id        (3'd1),
        .depth_valid    (1'b0),
        .depth_data     (96'd0),
        .depth_ready    (depth_ready),
        .level_valid    (level_valid),
        .level_data     (level_data),
        .level_ready    (1'b1),
        .ring_in_valid  (ring_in_valid),
        .ring_in_first  (ring_in_first),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data)
      );

      always @(negedge clk) begin
        if (checking) begin
          expect_ready(0, "depth_ready", depth_ready);
          expect_known(1, "level_valid", level_valid);
          expect_known(2, "ring_out_valid", ring_out_valid);
          expect_known(3, "ring_out_first", ring_out_first);
          expect_data(4, "level_data", level_valid, level_data);
          expect_data(5, "ring_out_data", ring_out_valid, ring_out_data);
        end
      end
    end else if (LEVEL == "fcu_link_select") begin : gen_link_select
      logic        rx_ready;
      logic        lookup_ready;
      logic        result_valid;
      logic [3:0]  result_bundle;
      logic        ring_out_valid;
      logic        ring_out_first;
      logic [15:0] ring_out_data;
      logic [15:0] scan_out;

      fcu_link_select dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (16'd0),
        .scan_out       (scan_out),
        .rx_valid       (1'b0),
        .rx_cell        (40'd0),
        .rx_ready       (rx_ready),
        .lookup_valid   (1'b0),
        .lookup_dest    (10'd0),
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

      always @(negedge clk) begin
        if (checking) begin
          expect_ready(0, "rx_ready", rx_ready);
          expect_ready(1, "lookup_ready", lookup_ready);
          expect_known(2, "result_valid", result_valid);
          expect_known(3, "ring_out_valid", ring_out_valid);
          expect_known(4, "ring_out_first", ring_out_first);
          expect_data(5, "result_bundle", result_valid, result_bundle);
          expect_data(6, "ring_out_data", ring_out_valid, ring_out_data);
        end
      end
    end else begin : gen_unknown_level
      initial begin
        $display("FAIL %s: no such level", LEVEL);
        $fatal(1);
      end
    end
  endgenerate

  // RESET AND WINDOW
  int window;
  int latest;

  initial begin
    if (!$value$plusargs("cycles=%d", window)) begin
      window = 400;
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Cycle 0 is the first rising edge of clk after both resets end.
    @(posedge clk);
    checking = 1'b1;
    for (cycle = 0; cycle < window; cycle++) begin
      @(posedge clk);
    end
    checking = 1'b0;

    // Every ready must have risen, or the window ended inside initialization.
    latest = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (is_ready[i] && first_high[i] < 0) begin
        misses++;
        $display("FAIL %s: %s never rose within %0d cycles, so the window ends inside initialization",
                 LEVEL, ready_name[i], window);
      end
      if (first_high[i] > latest) begin
        latest = first_high[i];
      end
    end

    if (misses != 0) begin
      $display("FAIL %s: %0d misses on control outputs after reset", LEVEL, misses);
      $fatal(1);
    end
    $display("PASS %s: every control output known for %0d cycles after reset, last ready rose in cycle %0d",
             LEVEL, window, latest);
    $finish;
  end

endmodule
