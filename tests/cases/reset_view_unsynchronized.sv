// Reset view with ready taken straight from the copies, off the observer's clock
module snipe_reset_view (
  input  logic clk,
  input  logic other_rst_n,
  input  logic other_released,
  output logic ready
);

  logic reset_copy_n;
  logic release_copy;
  logic unused_release;

  // Raw reset copy
  // It asserts without a clock on either side, so a reset that starts and
  // ends while the other clock is stopped is still seen here.
  snipe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (other_rst_n),
    .rst_n_sync (reset_copy_n),
    .released   (unused_release)
  );

  // Release report copy
  snipe_sync u_sync_release (
    .clk (clk),
    .d   (other_released),
    .q   (release_copy)
  );

  assign ready = reset_copy_n & release_copy;

endmodule
