// Clock controllers in the three modes, seen at their outputs
`timescale 1ps/1ps
module clock_pulses_tb;

  localparam int SEQ_HALF = 588;
  localparam int PCLK_HALF = 500;
  localparam int SCAN_HALF = 5000;

  logic seq_clk = 1'b0;
  logic pclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_clk_run = 1'b1;
  logic seq_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_at_speed = 1'b0;

  wire seq_out = dut.u_clocks.u_seq_ctrl.clk_out;
  wire pclk_out = dut.u_clocks.u_pclk_ctrl.clk_out;

  int errors = 0;

  always #SEQ_HALF seq_clk = ~seq_clk;
  always #PCLK_HALF pclk = ~pclk;
  always #2500 cfg_clk = ~cfg_clk;
  always #SCAN_HALF scan_clk = scan_clk_run ? ~scan_clk : 1'b0;

  snipe_ltssm dut (
    .seq_clk, .pclk, .cfg_clk, .scan_clk,
    .seq_rst_n, .pclk_rst_n, .cfg_rst_n,
    .pipe_rx_data ('0), .pipe_rx_sync_header ('0), .pipe_rx_start_block ('0),
    .pipe_rx_data_valid ('0), .pipe_rx_valid ('0), .pipe_rx_elec_idle ('0), .pipe_rx_status ('0),
    .pipe_tx_data (), .pipe_tx_sync_header (), .pipe_tx_start_block (), .pipe_tx_data_valid (),
    .pipe_tx_elec_idle (), .pipe_tx_deemph (), .pipe_rate (),
    .dll_rx_data (), .dll_rx_valid (), .dll_rx_start_block (), .dll_rx_block_type (),
    .dll_tx_data ('0), .dll_tx_valid (1'b0), .dll_tx_ready (), .dll_link_up (), .dll_link_rate (),
    .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr ('0), .cfg_wdata ('0),
    .cfg_ack (), .cfg_rdata (), .cfg_error (),
    .test_mode, .scan_en, .test_at_speed, .scan_in ('0), .scan_out ()
  );

  // Edge records
  int seq_rises, pclk_rises, seq_last_rise, pclk_last_rise, seq_gap, pclk_gap;
  int seq_width, pclk_width;
  int seq_first_rise, pclk_first_rise;

  always @(posedge seq_out) begin
    if (seq_rises == 0) seq_first_rise = $time;
    seq_gap = $time - seq_last_rise;
    seq_last_rise = $time;
    seq_rises++;
  end
  always @(negedge seq_out) seq_width = $time - seq_last_rise;

  always @(posedge pclk_out) begin
    if (pclk_rises == 0) pclk_first_rise = $time;
    pclk_gap = $time - pclk_last_rise;
    pclk_last_rise = $time;
    pclk_rises++;
  end
  always @(negedge pclk_out) pclk_width = $time - pclk_last_rise;

  task automatic clear_counts();
    seq_rises = 0;
    pclk_rises = 0;
  endtask

  task automatic expect_count(string what, string clock, int seen, int wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %s passed %0d rising edges, expected %0d", what, clock, seen, wanted);
      errors++;
    end else begin
      $display("ok   %s: %s passed %0d rising edges", what, clock, seen);
    end
  endtask

  task automatic expect_at_least(string what, string clock, int seen, int wanted);
    if (seen < wanted) begin
      $display("FAIL %s: %s %0d ps, expected at least %0d ps", what, clock, seen, wanted);
      errors++;
    end else begin
      $display("ok   %s: %s %0d ps", what, clock, seen);
    end
  endtask

  task automatic expect_value(string what, string clock, int seen, int wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %s %0d ps, expected %0d ps", what, clock, seen, wanted);
      errors++;
    end
  endtask

  // Output against a source, sampled 1 ps after every source edge
  logic follow_seq = 1'b0;
  logic follow_pclk = 1'b0;
  logic follow_scan = 1'b0;
  int mismatches = 0;

  always @(seq_clk) if (follow_seq) #1 if (seq_out !== seq_clk) mismatches++;
  always @(pclk) if (follow_pclk) #1 if (pclk_out !== pclk) mismatches++;
  always @(scan_clk) if (follow_scan) #1 if (seq_out !== scan_clk || pclk_out !== scan_clk) mismatches++;

  task automatic expect_follow(string what);
    if (mismatches != 0) begin
      $display("FAIL %s: %0d edges differ from the source clock", what, mismatches);
      errors++;
    end else begin
      $display("ok   %s: output equals the source clock", what);
    end
    mismatches = 0;
  endtask

  // One capture: shift a few scan_clk cycles, stop scan_clk, drop scan_en
  task automatic capture(string what, logic at_speed, int wanted);
    int fall_time;
    test_at_speed = at_speed;
    scan_en = 1'b1;
    scan_clk_run = 1'b1;
    follow_scan = 1'b1;
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_clk_run = 1'b0;
    follow_scan = 1'b0;
    expect_follow({what, ", shift"});
    #(4 * SCAN_HALF);
    clear_counts();
    scan_en = 1'b0;
    fall_time = $time;
    #(60 * PCLK_HALF * 2);
    expect_count({what, ", capture"}, "seq_clk", seq_rises, wanted);
    expect_count({what, ", capture"}, "pclk", pclk_rises, wanted);
    if (wanted == 2) begin
      // The constraints give scan_en's paths in capture three clock periods from the fall
      expect_at_least({what, ", scan_en fall to launch"}, "seq_clk", seq_first_rise - fall_time, 3 * 2 * SEQ_HALF);
      expect_at_least({what, ", scan_en fall to launch"}, "pclk", pclk_first_rise - fall_time, 3 * 2 * PCLK_HALF);
      expect_value({what, ", launch to capture"}, "seq_clk", seq_gap, 2 * SEQ_HALF);
      expect_value({what, ", launch to capture"}, "pclk", pclk_gap, 2 * PCLK_HALF);
      expect_value({what, ", capture pulse width"}, "seq_clk", seq_width, SEQ_HALF);
      expect_value({what, ", capture pulse width"}, "pclk", pclk_width, PCLK_HALF);
    end
  endtask

  initial begin
    // Functional
    #(20 * SCAN_HALF);
    seq_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(4 * SCAN_HALF + PCLK_HALF / 2);
    clear_counts();
    follow_seq = 1'b1;
    follow_pclk = 1'b1;
    #(200 * SEQ_HALF * 2);
    follow_seq = 1'b0;
    follow_pclk = 1'b0;
    expect_follow("func");
    expect_count("func", "seq_clk", seq_rises, 200);
    expect_value("func, period", "seq_clk", seq_gap, 2 * SEQ_HALF);
    expect_value("func, period", "pclk", pclk_gap, 2 * PCLK_HALF);

    // Test
    @(negedge scan_clk);
    test_mode = 1'b1;
    capture("test_at_speed 1", 1'b1, 2);
    capture("test_at_speed 0", 1'b0, 0);
    capture("second pattern", 1'b1, 2);

    // Back to functional
    test_mode = 1'b0;
    #(10 * SCAN_HALF + PCLK_HALF / 2);
    clear_counts();
    follow_seq = 1'b1;
    follow_pclk = 1'b1;
    #(100 * PCLK_HALF * 2);
    follow_seq = 1'b0;
    follow_pclk = 1'b0;
    expect_follow("func again");
    expect_count("func again", "pclk", pclk_rises, 100);

    if (errors == 0) $display("CLOCK PULSES PASS");
    else $display("CLOCK PULSES FAIL (%0d)", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("CLOCK PULSES FAIL (watchdog)");
    $finish;
  end

endmodule
