// Reset synchronizer with test bypass

module mf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  // Assert at once, release after two edges of this clock.
  mf_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(1'b1),
    .d(1'b1),
    .q(released)
  );

  // Bypass in test mode so that scan controls the resets.
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
