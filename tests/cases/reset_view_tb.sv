// pclk reset view from seq_clk under 50 ps reset pulses with pclk stopped
`timescale 1ps/1ps
module reset_view_tb;

  localparam int OBSERVER_PERIOD = 1176;
  localparam int OBSERVED_PERIOD = 1000;
  localparam int PORT_TO_VIEW = 100;
  localparam int PORT_TO_SYNC = 150;
  localparam int REPORT_TO_VIEW = 150;
  localparam int PULSE = 50;
  localparam int POSITIONS = 148;

  // ready registers the combined copies through two flops, so it falls by
  // the second observer edge after the port reaches the view, and rises by
  // the fourth after the release report does: two synchronizer flops, then
  // the two output flops. One cycle more is allowed for the fall.
  localparam int FALL_BOUND = PORT_TO_VIEW + 3 * OBSERVER_PERIOD;
  localparam int RISE_BOUND = REPORT_TO_VIEW + 4 * OBSERVER_PERIOD;

  logic seq_clk = 1'b0;
  logic pclk = 1'b0;
  logic pclk_run = 1'b1;
  logic port_rst_n = 1'b1;

  // Wires
  // Transport delays, so a pulse shorter than a wire's delay still arrives.
  logic view_rst_n = 1'b1;
  logic sync_rst_n = 1'b1;
  logic view_released = 1'b0;
  wire  released;
  wire  rst_n_sync;
  wire  ready;

  always @(port_rst_n) view_rst_n <= #PORT_TO_VIEW port_rst_n;
  always @(port_rst_n) sync_rst_n <= #PORT_TO_SYNC port_rst_n;
  always @(released) view_released <= #REPORT_TO_VIEW released;

  // Clocks
  // pclk stops low and starts with a full low phase.
  always #(OBSERVER_PERIOD / 2) seq_clk = ~seq_clk;

  initial forever begin
    #(OBSERVED_PERIOD / 2);
    pclk = pclk_run ? ~pclk : 1'b0;
  end

  // Observed domain and observer
  snipe_reset_sync u_observed (
    .clk        (pclk),
    .rst_n      (sync_rst_n),
    .rst_n_sync (rst_n_sync),
    .released   (released)
  );

  snipe_reset_view u_view (
    .clk            (seq_clk),
    .other_rst_n    (view_rst_n),
    .other_released (view_released),
    .ready          (ready)
  );

  // Edge records
  int  last_edge = 0;
  bit  watching = 0;
  bit  window = 0;
  int  off_edge = 0;
  int  first_off_edge = 0;
  int  early_rises = 0;
  int  fell_at = -1;

  always @(posedge seq_clk) last_edge = $time;

  always @(ready) begin
    if (watching && $time != last_edge) begin
      if (off_edge == 0) first_off_edge = $time - last_edge;
      off_edge++;
    end
  end

  always @(negedge ready) if (window && fell_at < 0) fell_at = $time;
  always @(posedge ready) if (window) early_rises++;

  int errors = 0;
  int off_edge_positions = 0;
  int early_positions = 0;
  int late_fall_positions = 0;
  int late_rise_positions = 0;

  task automatic report(input string rule, inout int positions, input string what);
    if (positions < 3) $display("FAIL %s: %s", rule, what);
    positions++;
    errors++;
  endtask

  task automatic wait_ready(input string what);
    int waited;
    for (waited = 0; waited < 20 && ready !== 1'b1; waited++) @(posedge seq_clk);
    if (ready !== 1'b1) begin
      $display("FAIL ready not high %s", what);
      errors++;
    end
  endtask

  initial begin
    // power-up reset with both clocks running
    #10;
    port_rst_n = 1'b0;
    #(10 * OBSERVER_PERIOD);
    port_rst_n = 1'b1;
    wait_ready("after power-up");
    repeat (4) @(posedge seq_clk);
    watching = 1;

    for (int k = 0; k < POSITIONS; k++) begin
      int offset;
      int pulse_at;
      int released_at;

      // stop pclk and pulse at this offset from an observer edge
      offset = k * OBSERVER_PERIOD / POSITIONS;
      off_edge = 0;
      early_rises = 0;
      fell_at = -1;
      pclk_run = 1'b0;
      #(2 * OBSERVED_PERIOD);
      @(posedge seq_clk);
      #(offset);
      window = 1;
      pulse_at = $time;
      port_rst_n = 1'b0;
      #(PULSE);
      port_rst_n = 1'b1;

      // pclk stays stopped for ten observer cycles
      #(10 * OBSERVER_PERIOD);
      if (fell_at < 0 || fell_at - pulse_at > FALL_BOUND)
        report("R5a", late_fall_positions, $sformatf("offset %0d ps: ready did not fall within %0d ps of the pulse", offset, FALL_BOUND));

      // pclk runs again, and ready stays low until the release report reaches the view
      pclk_run = 1'b1;
      fork
        @(posedge released);
        #(10 * OBSERVED_PERIOD);
      join_any
      disable fork;
      released_at = $time;
      if (released !== 1'b1) begin
        $display("FAIL offset %0d ps: the observed domain did not release", offset);
        errors++;
      end
      #(REPORT_TO_VIEW);
      window = 0;
      if (early_rises > 0 || ready !== 1'b0)
        report("R5b", early_positions, $sformatf("offset %0d ps: ready high after the pulse before the observed domain released", offset));
      #(RISE_BOUND - REPORT_TO_VIEW + 1);
      if (ready !== 1'b1)
        report("R5", late_rise_positions, $sformatf("offset %0d ps: ready not high %0d ps after the release", offset, RISE_BOUND));
      wait_ready($sformatf("after the pulse at offset %0d ps", offset));
      repeat (4) @(posedge seq_clk);
      if (off_edge > 0)
        report("R5a", off_edge_positions, $sformatf("offset %0d ps: ready changed %0d ps after an observer edge", offset, first_off_edge));
    end

    $display("ready changed off an observer edge at %0d of %0d positions", off_edge_positions, POSITIONS);
    $display("ready late to fall at %0d, high again before the release at %0d, late to rise at %0d positions",
             late_fall_positions, early_positions, late_rise_positions);
    if (errors == 0) $display("RESET VIEWS PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
