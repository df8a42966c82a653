// Two-flop synchronizer for signals entering a clock domain.
module fcu_synchronizer #(
  parameter int               WIDTH       = 1,
  // The stages have no reset. RESET_VALUE records the level that the source
  // holds in reset and is not applied here.
  /* verilator lint_off UNUSEDPARAM */
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    sync_first  <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
