`timescale 1ns / 1ps

module fcu_lanes_tb #(
  parameter int LANES = 4
);

  localparam int QUEUE_BEATS = 64;          // beats that carry every queue once
  localparam int PASSES      = 4;
  localparam int SKIP_BEATS  = 8;           // beats taken before the window opens
  localparam int WATCHDOG    = 20000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // PORTS
  logic        depth_valid = 1'b0;
  logic [95:0] depth_data = '0;
  logic        depth_ready;
  logic        level_valid;
  logic [63:0] level_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  fcu_tile #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .node_id        (3'd1),
    .depth_valid    (depth_valid),
    .depth_data     (depth_data),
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

  // RESULTS
  int     expected_period = 512 / LANES;
  int     errors = 0;
  longint cycle = 0;
  longint accept_cycle [$];
  int     level_beats = 0;
  bit     ready_previous = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [95:0] beat_of(input int index);
    logic [95:0] beat;
    for (int slot = 0; slot < 4; slot++) begin
      beat[24*slot +: 24] = {2'(slot), 6'(index % QUEUE_BEATS), 16'(100 + index)};
    end
    return beat;
  endfunction

  // Thresholds stay at their reset value, so every queue stays at level 0. Words start
  // unreported, so the first pass reports every queue once and later passes nothing.
  function automatic logic [63:0] first_report(input int index);
    logic [63:0] beat;
    for (int slot = 0; slot < 4; slot++) begin
      beat[16*slot +: 16] = {1'b1, 2'(slot), 6'(index), 3'd0, 4'b0000};
    end
    return beat;
  endfunction

  // CORE MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("LANES FAIL watchdog after %0d cycles", cycle);
      $finish;
    end

    if (rst_n && depth_ready === 1'b1 && ready_previous) begin
      fail("depth_ready high in two consecutive cycles");
    end
    ready_previous = depth_ready === 1'b1;

    if (level_valid === 1'b1) begin
      if (level_beats >= QUEUE_BEATS) begin
        fail($sformatf("level beat %016h with no level change", level_data));
      end else if (level_data !== first_report(level_beats)) begin
        fail($sformatf("level beat %016h, expected %016h", level_data, first_report(level_beats)));
      end
      level_beats++;
    end

    if (depth_valid && depth_ready === 1'b1) begin
      accept_cycle.push_back(cycle);
    end
  end

  // DEPTH SOURCE
  always @(negedge clk) begin
    depth_valid = rst_n && accept_cycle.size() < PASSES * QUEUE_BEATS;
    depth_data = beat_of(accept_cycle.size());
  end

  // RING READ OF STATUS
  task automatic ring_flit(input logic first, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
  endtask

  task automatic read_status(output logic [31:0] value, output logic [1:0] status);
    logic [15:0] returned [$];

    ring_flit(1'b1, {2'd0, 3'd1, 2'd0, 9'h000});
    ring_flit(1'b0, 16'h0000);
    ring_flit(1'b0, 16'h0000);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int waited = 0; waited < 100 && returned.size() < 3; waited++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        returned.push_back(ring_out_data);
      end
    end
    if (returned.size() < 3) begin
      fail("STATUS read did not return");
      value = '0;
      status = 2'd0;
      return;
    end
    status = returned[0][10:9];
    value = {returned[2], returned[1]};
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status_value;
    logic [1:0]  status_code;
    int          window;
    int          shortest;
    int          longest;

    void'($value$plusargs("expect_period=%d", expected_period));

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    while (accept_cycle.size() < PASSES * QUEUE_BEATS) @(negedge clk);
    repeat (40) @(negedge clk);
    repeat (12) @(negedge ring_clk);
    read_status(status_value, status_code);

    // Every window of 64 beats, once the skid buffer has filled
    shortest = WATCHDOG;
    longest = 0;
    for (int first = SKIP_BEATS; first + QUEUE_BEATS < accept_cycle.size(); first++) begin
      window = int'(accept_cycle[first + QUEUE_BEATS] - accept_cycle[first]);
      if (window < shortest) shortest = window;
      if (window > longest) longest = window;
    end

    $display("LANES=%0d: every queue refreshed in %0d to %0d cycles, expected %0d", LANES, shortest, longest,
             expected_period);
    if (shortest != expected_period || longest != expected_period) begin
      fail($sformatf("refresh period %0d to %0d cycles at LANES = %0d, expected %0d", shortest, longest, LANES,
                     expected_period));
    end
    if (level_beats != QUEUE_BEATS) begin
      fail($sformatf("%0d level beats, expected one for each beat of the first pass", level_beats));
    end
    if (status_code != 2'd1 || status_value != {23'd0, 1'b1, 5'd0, 3'(LANES)}) begin
      fail($sformatf("STATUS reads %08h with status %0d, expected ok with LANES = %0d", status_value, status_code,
                     LANES));
    end

    if (errors != 0) begin
      $display("LANES FAIL %0d errors", errors);
    end else begin
      $display("LANES PASS");
    end
    $finish;
  end

endmodule
