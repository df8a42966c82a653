// Two-entry skid buffer with a registered ready on its input side.
module fcu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;            // entry seen at the output
  logic             spare_valid;           // second entry, behind the head
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             head_from_spare;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // TRANSFERS
  assign push = in_valid && in_ready;
  assign pop  = head_valid && out_ready;

  // ENTRY CONTROL
  assign head_from_spare = pop && spare_valid;
  assign head_load       = head_from_spare || (push && (!head_valid || (pop && !spare_valid)));
  assign spare_load      = push && head_valid && !pop;

  assign head_valid_next  = spare_valid || push || (head_valid && !pop);
  assign spare_valid_next = spare_load || (spare_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

  // ENTRY DATA
  fcu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  fcu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  // The head loads from the spare whenever the spare is full, so the wide
  // select comes from a flop and out_ready only reaches the clock gate.
  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
