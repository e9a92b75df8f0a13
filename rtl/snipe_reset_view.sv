// Another domain's reset state as seen from this clock.
// We copy the other domain's raw reset and its release report into this clock
// and hand out ready as a register of this clock, so every flop that uses it
// sees a reset of the other domain on the same edge. After the reset port
// falls, ready stays low until the release report has been seen low and then
// high again.
module snipe_reset_view (
  input  logic clk,
  input  logic other_rst_n,
  input  logic other_released,
  output logic ready
);

  logic reset_copy_n;
  logic release_copy;
  logic report_low_q;
  logic unused_release;
  logic unused_report;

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
  // The report clears it at once as well. This clock can be stopped for the
  // whole of the other domain's reset and release, and the flag below must
  // still see the report low.
  snipe_reset_sync u_sync_release (
    .clk        (clk),
    .rst_n      (other_released),
    .rst_n_sync (release_copy),
    .released   (unused_report)
  );

  // Release report seen low since the reset port fell
  // After a short pulse the reset copy can release before the report copy
  // falls, because the two take different paths, so ready also waits for
  // this flag. The raw reset clears it at once, as it does the reset copy, so
  // that a pulse between two edges of this clock is not missed.
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      report_low_q <= 1'b0;
    end else if (!release_copy) begin
      report_low_q <= 1'b1;
    end
  end

  // Ready register
  // Two flops without reset: the first can go metastable when a copy or the
  // flag clears between edges.
  snipe_sync u_sync_ready (
    .clk (clk),
    .d   (reset_copy_n & release_copy & report_low_q),
    .q   (ready)
  );

endmodule
