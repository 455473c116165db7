// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic request_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  // assert on reset_in_n at once, on request_n at a clock edge
  // A request from another domain is sampled like data, so the reset it
  // starts asserts and releases on this domain's clock.
  logic released;

  sync_2ff u_release_sync (
    .clk   (clk),
    .rst_n (reset_in_n),
    .d     (request_n),
    .q     (released)
  );

  // bypass in test mode
  // The synchronizer flops sit in the scan chains, so in test mode the
  // domain reset comes from the pin and shifting cannot assert it.
  assign reset_out_n = test_mode ? test_reset_n : released;

endmodule
