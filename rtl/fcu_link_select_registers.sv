// Configuration registers and commands of the link-selection partition (ring node 5).
module fcu_link_select_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic [1:0]  reg_op,
  input  logic [8:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_read_data,
  input  logic        core_ready,
  input  logic        refill_done,
  input  logic [15:0] lfsr_state,
  output logic        refill_request,
  output logic [31:0] level_map
);

  localparam logic [1:0]  OP_READ            = 2'd0;
  localparam logic [1:0]  OP_WRITE           = 2'd1;
  localparam logic [1:0]  OP_COMMAND         = 2'd2;
  localparam logic [8:0]  ADDRESS_STATUS     = 9'h000;
  localparam logic [8:0]  ADDRESS_LEVEL_MAP  = 9'h001;
  localparam logic [8:0]  ADDRESS_LFSR       = 9'h002;
  localparam logic [8:0]  COMMAND_REFILL     = 9'h001;
  localparam logic [31:0] LEVEL_MAP_RESET    = 32'h0246_9BDF;

  // DECODE
  logic        map_write;
  logic        access_error;
  logic [31:0] access_data;

  assign map_write      = reg_valid && reg_op == OP_WRITE && reg_address == ADDRESS_LEVEL_MAP;
  assign refill_request = reg_valid && reg_op == OP_COMMAND && reg_address == COMMAND_REFILL;

  always_comb begin
    access_error = 1'b0;
    access_data  = 32'd0;
    case (reg_op)
      OP_READ: begin
        case (reg_address)
          ADDRESS_STATUS:    access_data = {23'd0, core_ready, 8'd0};
          ADDRESS_LEVEL_MAP: access_data = level_map;
          ADDRESS_LFSR:      access_data = {16'd0, lfsr_state};
          default:           access_error = 1'b1;
        endcase
      end
      OP_WRITE: begin
        access_error = reg_address != ADDRESS_LEVEL_MAP;
      end
      OP_COMMAND: begin
        access_error = reg_address != COMMAND_REFILL;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // LEVEL MAP
  logic map_clk;

  fcu_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      level_map <= LEVEL_MAP_RESET;
    end else begin
      level_map <= reg_write_data;
    end
  end

  // RESPONSE
  // Every access but REFILL answers at the next edge. REFILL answers when the
  // sequencer reports its last write, with the error flag cleared here.
  logic answer;
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= reg_valid && !refill_request;
    end
  end

  fcu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (reg_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_error     <= access_error;
    reg_read_data <= access_data;
  end

  assign reg_done = answer || refill_done;

endmodule
