// Ring clock select, replaced by the core clock in every test mode.
module fcu_clock_mux (
  input  logic clk,
  input  logic ring_clk,
  input  logic test_mode,
  output logic ring_clk_out
);

  assign ring_clk_out = test_mode ? clk : ring_clk;

endmodule
