// On-chip clock controller for seq_clk or pclk.
// In functional mode the free-running clock passes the test mux only. In shift
// mode scan_clk is selected. In capture mode the ICG passes exactly two pulses
// of the functional clock (launch and capture), started by the falling edge of
// scan_en while test_at_speed is high.
module snipe_clock_ctrl (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_at_speed,
  output logic clk_out
);

  logic       ctrl_rst_n;
  logic       unused_release;
  logic       scan_en_sync;
  logic       scan_en_last_q;
  logic       capture_start;
  logic [1:0] pulse_q;
  logic       gated_clk;
  logic       shift_clk;

  // Controller flops
  // These run on the free clock and stay off the scan chains, so they get a
  // reset synchronizer of their own.
  snipe_reset_sync u_reset_sync (
    .clk        (func_clk),
    .rst_n      (rst_n),
    .rst_n_sync (ctrl_rst_n),
    .released   (unused_release)
  );

  snipe_sync u_sync_scan_en (
    .clk (func_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Pulse counter
  assign capture_start = scan_en_last_q & ~scan_en_sync & test_at_speed;

  always_ff @(posedge func_clk) begin
    if (!ctrl_rst_n) begin
      scan_en_last_q <= 1'b0;
      pulse_q        <= 2'b00;
    end else begin
      scan_en_last_q <= scan_en_sync;
      if (capture_start) begin
        pulse_q <= 2'b11;
      end else begin
        pulse_q <= {pulse_q[0], 1'b0};
      end
    end
  end

  // Gate and muxes
  // The test enable stays low, because this gate cuts the capture pulses and
  // the scan mux does not select it in shift.
  snipe_clock_gate u_clock_gate (
    .clk         (func_clk),
    .enable      (pulse_q[1]),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  snipe_clock_mux u_scan_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (scan_en),
    .clk_out (shift_clk)
  );

  // The functional clock passes only this mux, while the capture clock also
  // passes the ICG and the scan mux. A matched delay for the functional branch
  // is added in the clock-tree stage so that both modes meet the same
  // insertion delay.
  snipe_clock_mux u_test_mux (
    .clk0    (func_clk),
    .clk1    (shift_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
