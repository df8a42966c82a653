// Weighted choice of a link bundle from the weight word that a lookup reads.
module fcu_weight_pick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_valid,        // the lookup reads its bank at the next edge
  input  logic [3:0]  lookup_dest,         // dest[3:0]
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic [63:0] bank2_data,
  input  logic [63:0] bank3_data,
  output logic        result_valid,
  output logic [3:0]  result_bundle,
  output logic [15:0] lfsr_state
);

  localparam logic [15:0] LFSR_RESET = 16'hACE1;

  // STAGE VALIDS
  logic read_valid;
  logic word_valid;
  logic quad_valid;
  logic prefix_valid;
  logic threshold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      word_valid      <= 1'b0;
      quad_valid      <= 1'b0;
      prefix_valid    <= 1'b0;
      threshold_valid <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      read_valid      <= lookup_valid;
      word_valid      <= read_valid;
      quad_valid      <= word_valid;
      prefix_valid    <= quad_valid;
      threshold_valid <= prefix_valid;
      result_valid    <= threshold_valid;
    end
  end

  // FALLBACK BUNDLE
  // dest[3:0] is the answer for a zero total, and its low bits select the bank.
  logic [3:0] read_fallback;
  logic [3:0] word_fallback;
  logic [3:0] quad_fallback;
  logic [3:0] prefix_fallback;
  logic [3:0] threshold_fallback;

  always_ff @(posedge clk) begin
    read_fallback      <= lookup_dest;
    word_fallback      <= read_fallback;
    quad_fallback      <= word_fallback;
    prefix_fallback    <= quad_fallback;
    threshold_fallback <= prefix_fallback;
  end

  // BANK SELECT
  logic [63:0] word;
  logic        word_clk;

  fcu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    case (read_fallback[1:0])
      2'd0:    word <= bank0_data;
      2'd1:    word <= bank1_data;
      2'd2:    word <= bank2_data;
      default: word <= bank3_data;
    endcase
  end

  // SUMS WITHIN QUADS OF BUNDLES
  logic [15:0][5:0] quad_sum;
  logic [15:0][5:0] quad_sum_next;
  logic             quad_clk;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [5:0] first;
      logic [5:0] second;
      logic [5:0] third;
      logic [5:0] fourth;

      first  = 6'(word[16 * q +: 4]);
      second = 6'(word[16 * q + 4 +: 4]);
      third  = 6'(word[16 * q + 8 +: 4]);
      fourth = 6'(word[16 * q + 12 +: 4]);

      quad_sum_next[4 * q]     = first;
      quad_sum_next[4 * q + 1] = first + second;
      quad_sum_next[4 * q + 2] = first + second + third;
      quad_sum_next[4 * q + 3] = (first + second) + (third + fourth);
    end
  end

  fcu_clock_gate u_quad_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_sum <= quad_sum_next;
  end

  // PREFIX SUMS
  // Bundle 15's prefix is the total, which always exceeds the threshold when
  // it is not zero, so only bundles 0 to 14 are compared.
  logic [14:0][7:0] prefix;
  logic [14:0][7:0] prefix_next;
  logic [7:0]       total;
  logic [7:0]       total_next;
  logic [3:0][7:0]  offset;
  logic             prefix_clk;

  assign offset[0] = 8'd0;
  assign offset[1] = 8'(quad_sum[3]);
  assign offset[2] = 8'(quad_sum[3]) + 8'(quad_sum[7]);
  assign offset[3] = 8'(quad_sum[3]) + 8'(quad_sum[7]) + 8'(quad_sum[11]);

  always_comb begin
    for (int b = 0; b < 15; b++) begin
      prefix_next[b] = offset[b / 4] + 8'(quad_sum[b]);
    end
  end

  assign total_next = (8'(quad_sum[3]) + 8'(quad_sum[7])) + (8'(quad_sum[11]) + 8'(quad_sum[15]));

  fcu_clock_gate u_prefix_gate (
    .clk       (clk),
    .enable    (quad_valid),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    prefix <= prefix_next;
    total  <= total_next;
  end

  // THRESHOLD
  logic [7:0]       threshold;
  logic [7:0]       threshold_next;
  logic [14:0][7:0] pick_prefix;
  logic             total_zero;
  logic             threshold_clk;

  assign threshold_next = 8'((16'(lfsr_state[7:0]) * 16'(total)) >> 8);

  fcu_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (prefix_valid),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold   <= threshold_next;
    pick_prefix <= prefix;
    total_zero  <= total == 8'd0;
  end

  // RANDOM SOURCE
  // Each lookup takes the LFSR value in its threshold cycle, and the LFSR
  // steps at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_state <= LFSR_RESET;
    end else if (prefix_valid) begin
      lfsr_state <= {lfsr_state[14:0], lfsr_state[15] ^ lfsr_state[13] ^ lfsr_state[12] ^ lfsr_state[10]};
    end
  end

  // BUNDLE PICK
  logic [3:0] pick;

  always_comb begin
    pick = 4'd15;
    for (int b = 14; b >= 0; b--) begin
      if (pick_prefix[b] > threshold) begin
        pick = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_bundle <= 4'd0;
    end else if (threshold_valid) begin
      result_bundle <= total_zero ? threshold_fallback : pick;
    end
  end

endmodule
