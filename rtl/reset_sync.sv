// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  // assert at once, release after two edges
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (synced_n)
  );

  // let the reset port drive the flops directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
