// Configuration registers and error counters of a congestion tile, reached through its ring node.
module fcu_tile_registers #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,
  input  logic [2:0]            drop_increment,
  input  logic [2:0]            parity_increment,
  input  logic                  reg_valid,
  input  logic [1:0]            reg_op,
  input  logic [8:0]            reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_write_data,   // bits [31:27] and [23:20] are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_done,
  output logic                  reg_error,
  output logic [31:0]           reg_read_data,
  output logic [7:0][6:0][19:0] threshold,
  output logic [7:0][2:0]       shift,
  output logic [7:0][19:0]      hysteresis
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [8:0] ADDRESS_STATUS       = 9'h000;
  localparam logic [8:0] ADDRESS_DROP_COUNT   = 9'h001;
  localparam logic [8:0] ADDRESS_PARITY_COUNT = 9'h002;
  localparam logic [2:0] CONFIG_REGION        = 3'b100;   // 0x100 to 0x13F
  localparam logic [2:0] PRIO_CONFIG_INDEX    = 3'd7;

  localparam logic [19:0] THRESHOLD_RESET = 20'hFFFFF;

  // ACCESS DECODE
  logic       is_read;
  logic       is_write;
  logic       select_status;
  logic       select_drop;
  logic       select_parity;
  logic       select_config;
  logic [2:0] config_priority;
  logic [2:0] config_index;
  logic       clear_drop;
  logic       clear_parity;
  logic       access_error;

  assign is_read         = reg_op == OP_READ;
  assign is_write        = reg_op == OP_WRITE;
  assign select_status   = reg_address == ADDRESS_STATUS;
  assign select_drop     = reg_address == ADDRESS_DROP_COUNT;
  assign select_parity   = reg_address == ADDRESS_PARITY_COUNT;
  assign select_config   = reg_address[8:6] == CONFIG_REGION;
  assign config_priority = reg_address[5:3];
  assign config_index    = reg_address[2:0];
  assign clear_drop      = reg_valid && is_write && select_drop;
  assign clear_parity    = reg_valid && is_write && select_parity;
  assign access_error    = !(is_read && (select_status || select_drop || select_parity || select_config))
                        && !(is_write && (select_drop || select_parity || select_config));

  // PRIORITY CONFIGURATION
  logic [31:0] config_register [64];       // read view, at address 0x100 + 8p + i

  for (genvar p = 0; p < 8; p++) begin : gen_priority
    for (genvar i = 0; i < 7; i++) begin : gen_threshold
      logic        write_threshold;
      logic        threshold_clk;
      logic [19:0] threshold_value;

      assign write_threshold = reg_valid && is_write && select_config && config_priority == 3'(p) && config_index == 3'(i);

      fcu_clock_gate u_threshold_gate (
        .clk       (clk),
        .enable    (write_threshold || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (threshold_clk)
      );

      always_ff @(posedge threshold_clk) begin
        if (!rst_n) begin
          threshold_value <= THRESHOLD_RESET;
        end else begin
          threshold_value <= reg_write_data[19:0];
        end
      end

      assign threshold[p][i]            = threshold_value;
      assign config_register[8 * p + i] = {12'd0, threshold_value};
    end

    logic        write_prio_config;
    logic        prio_config_clk;
    logic [2:0]  shift_value;
    logic [19:0] hysteresis_value;

    assign write_prio_config = reg_valid && is_write && select_config && config_priority == 3'(p) && config_index == PRIO_CONFIG_INDEX;

    fcu_clock_gate u_prio_config_gate (
      .clk       (clk),
      .enable    (write_prio_config || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (prio_config_clk)
    );

    always_ff @(posedge prio_config_clk) begin
      if (!rst_n) begin
        shift_value      <= 3'd0;
        hysteresis_value <= 20'd0;
      end else begin
        shift_value      <= reg_write_data[26:24];
        hysteresis_value <= reg_write_data[19:0];
      end
    end

    assign shift[p]                   = shift_value;
    assign hysteresis[p]              = hysteresis_value;
    assign config_register[8 * p + 7] = {5'd0, shift_value, 4'd0, hysteresis_value};
  end

  // ERROR COUNTERS
  // A write clears the counter, and events of the same cycle count after it.
  logic [15:0] drop_count;
  logic [15:0] parity_count;
  logic [16:0] drop_sum;
  logic [16:0] parity_sum;

  assign drop_sum   = {1'b0, drop_count} + 17'(drop_increment);
  assign parity_sum = {1'b0, parity_count} + 17'(parity_increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (clear_drop) begin
      drop_count <= 16'(drop_increment);
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= 16'd0;
    end else if (clear_parity) begin
      parity_count <= 16'(parity_increment);
    end else begin
      parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
    end
  end

  // READ DATA
  logic [31:0] read_word;
  logic        response_clk;

  always_comb begin
    if (select_config) begin
      read_word = config_register[reg_address[5:0]];
    end else if (select_drop) begin
      read_word = {16'd0, drop_count};
    end else if (select_parity) begin
      read_word = {16'd0, parity_count};
    end else begin
      read_word = {23'd0, core_ready, 5'd0, 3'(LANES)};
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done  <= reg_valid;
      reg_error <= reg_valid && access_error;
    end
  end

  fcu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (reg_valid && is_read),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_read_data <= read_word;
  end

endmodule
