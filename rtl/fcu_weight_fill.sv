// Sequencer that writes every weight word after a core reset and on a refill command.
module fcu_weight_fill (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       refill_request,       // REFILL command, one cycle
  input  logic       traffic_idle,         // skid buffer and update lanes empty
  output logic       accepting,            // the readies may be high after this edge
  output logic       cells_enabled,        // cells may leave the skid buffer
  output logic       fill_write,
  output logic [7:0] fill_word,
  output logic       initialized,
  output logic       refill_active,
  output logic       refill_done           // one cycle, after the last refill write
);

  logic       filling;                     // one word of every bank each cycle
  logic       draining;                    // readies low, waiting for traffic to finish
  logic [1:0] drain_count;

  assign accepting     = !filling && !draining && !refill_request;
  assign cells_enabled = !filling;
  assign fill_write    = filling;

  // SEQUENCE
  // The drain lasts at least three cycles, because a lookup accepted at the
  // top at the edge where lookup_ready falls still reads its bank two edges
  // later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling       <= 1'b1;
      draining      <= 1'b0;
      fill_word     <= 8'd0;
      drain_count   <= 2'd0;
      initialized   <= 1'b0;
      refill_active <= 1'b0;
      refill_done   <= 1'b0;
    end else begin
      refill_done <= 1'b0;

      if (filling) begin
        fill_word <= fill_word + 8'd1;
        if (fill_word == 8'hFF) begin
          filling       <= 1'b0;
          initialized   <= 1'b1;
          refill_active <= 1'b0;
          refill_done   <= refill_active;
        end
      end else if (draining) begin
        if (drain_count != 2'd2) begin
          drain_count <= drain_count + 2'd1;
        end else if (traffic_idle) begin
          draining <= 1'b0;
          filling  <= 1'b1;
        end
      end else if (refill_request) begin
        draining      <= 1'b1;
        refill_active <= 1'b1;
        drain_count   <= 2'd0;
      end
    end
  end

endmodule
