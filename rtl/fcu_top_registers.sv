// Configuration registers of the top, reached through ring node 0.
module fcu_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cell_sent,
  output logic        core_ready,
  input  logic        reg_valid,
  input  logic [1:0]  reg_op,
  input  logic [8:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_read_data
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [8:0] ADDRESS_STATUS      = 9'h000;
  localparam logic [8:0] ADDRESS_BCAST_COUNT = 9'h001;
  localparam logic [8:0] ADDRESS_SCRATCH     = 9'h002;

  localparam logic [7:0] STATUS_ID = 8'hF0;

  logic [31:0] bcast_count;
  logic [31:0] scratch;

  // CORE READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // ACCESS DECODE
  logic is_read;
  logic is_write;
  logic select_status;
  logic select_count;
  logic select_scratch;
  logic write_count;
  logic write_scratch;
  logic access_error;

  assign is_read        = reg_op == OP_READ;
  assign is_write       = reg_op == OP_WRITE;
  assign select_status  = reg_address == ADDRESS_STATUS;
  assign select_count   = reg_address == ADDRESS_BCAST_COUNT;
  assign select_scratch = reg_address == ADDRESS_SCRATCH;
  assign write_count    = reg_valid && is_write && select_count;
  assign write_scratch  = reg_valid && is_write && select_scratch;
  assign access_error   = !(is_read && (select_status || select_count || select_scratch))
                       && !(is_write && (select_count || select_scratch));

  // BROADCAST CELL COUNT
  logic count_clk;

  fcu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (cell_sent || write_count || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || write_count) begin
      bcast_count <= 32'd0;
    end else begin
      bcast_count <= bcast_count + 32'd1;
    end
  end

  // SCRATCH
  logic scratch_clk;

  fcu_clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (write_scratch || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= reg_write_data;
    end
  end

  // RESPONSE
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_status) begin
      read_value = {23'd0, core_ready, STATUS_ID};
    end else if (select_count) begin
      read_value = bcast_count;
    end else if (select_scratch) begin
      read_value = scratch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done  <= reg_valid;
      reg_error <= reg_valid && access_error;
    end
  end

  logic response_clk;

  fcu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (reg_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      reg_read_data <= 32'd0;
    end else begin
      reg_read_data <= read_value;
    end
  end

endmodule
