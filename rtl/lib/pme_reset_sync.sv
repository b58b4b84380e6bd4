// Reset synchronizer: asynchronous assertion, release after two edges
module pme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic released;

  // Test mode holds the reset released, so shift never clears a flop
  assign clear_n = rst_in_n | test_mode;

  pme_sync2 u_sync (
    .clk      (clk),
    .clear_n  (clear_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  assign rst_out_n = released | test_mode;

endmodule
