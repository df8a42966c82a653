// Reset synchronizer with a scan bypass.
module fcu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic rst_n_meta_free;

  fcu_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_meta_free)
  );

  // In test mode the port reset drives the domain directly, so the tester
  // controls the reset in scan capture.
  assign rst_n_sync = test_mode ? rst_n : rst_n_meta_free;

endmodule
