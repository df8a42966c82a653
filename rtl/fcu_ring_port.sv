// Ring entry and return registers of the top, with the master's ready.
module fcu_ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        port_in_valid,
  input  logic        port_in_first,
  input  logic [15:0] port_in_data,
  output logic        port_in_ready,
  output logic        entry_valid,
  output logic        entry_first,
  output logic [15:0] entry_data,
  input  logic        return_valid,
  input  logic        return_first,
  input  logic [15:0] return_data,
  output logic        port_out_valid,
  output logic        port_out_first,
  output logic [15:0] port_out_data
);

  localparam logic [1:0] STATUS_SENT    = 2'd0;
  localparam logic [1:0] STATUS_NO_NODE = 2'd3;

  // MASTER READY
  // The ready stays low for 8 ring cycles after the reset ends, so that every
  // node's own reset synchronizer has released before the first flit.
  logic [3:0] settle_count;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle_count  <= 4'd0;
      port_in_ready <= 1'b0;
    end else begin
      if (!settle_count[3]) begin
        settle_count <= settle_count + 4'd1;
      end
      port_in_ready <= settle_count[3];
    end
  end

  // ENTRY REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_data  <= 16'd0;
    end else begin
      entry_valid <= port_in_valid;
      entry_first <= port_in_first;
      entry_data  <= port_in_data;
    end
  end

  // RETURN REGISTER
  logic unclaimed;

  assign unclaimed = return_valid && return_first && return_data[10:9] == STATUS_SENT;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      port_out_valid <= 1'b0;
      port_out_first <= 1'b0;
      port_out_data  <= 16'd0;
    end else begin
      port_out_valid <= return_valid;
      port_out_first <= return_first;
      port_out_data  <= unclaimed ? {return_data[15:11], STATUS_NO_NODE, return_data[8:0]} : return_data;
    end
  end

endmodule
