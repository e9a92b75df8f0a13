// Another domain's reset state as seen from this clock.
// We copy the other domain's raw reset and its release report into this clock
// and hand out ready as a register of this clock, so every flop that uses it
// sees a reset of the other domain on the same edge. The raw reset copy is
// cleared at once and released six edges later, by which time the release
// report of that reset has reached the report copy, so a short pulse never
// shows the other domain as ready before it has been reset and released.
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
  // ends while the other clock is stopped is still seen here. Its six stages
  // outlast the release report's fall on its way here: at most 2.2 ns under
  // the crossing bounds, then two edges of the report synchronizer.
  snipe_reset_sync #(
    .STAGES (6)
  ) u_reset_sync (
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

  // Ready register
  // Two flops without reset: the first can go metastable when the reset
  // copy clears between edges.
  snipe_sync u_sync_ready (
    .clk (clk),
    .d   (reset_copy_n & release_copy),
    .q   (ready)
  );

endmodule
