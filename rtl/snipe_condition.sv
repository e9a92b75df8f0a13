// Condition unit with the lane status synchronizers and the condition register.
// Status bits arrive as held levels from the pclk lanes and are synchronized
// here, beside the sequencer, and read as zero while the pclk domain is in
// reset. Every seq_clk cycle the lane reductions and the next values of the
// sequencer's own state are loaded into the condition register, whose layout
// is the COND coding of the microword.
module snipe_condition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk_ready,

  input  logic [191:0] lane_status,
  input  logic         deskew_aligned,
  input  logic         cmd_ack,
  input  logic         cmd_taken,
  input  logic         snap_ack,

  input  logic [15:0]  active_lanes,
  input  logic [15:0]  cond_lanes,
  input  logic [3:0]   timer_expired_next,
  input  logic [3:0]   flags_next,
  input  logic         count_zero_next,
  input  logic         cmd_busy_next,
  input  logic         snap_done_next,
  input  logic [3:0]   status_select,

  output logic [63:0]  cond,
  output logic         cmd_ack_sync,
  output logic         cmd_taken_sync,
  output logic         snap_ack_sync,
  output logic [15:0]  status_lanes
);

  logic [191:0] status_sync;
  logic         aligned_sync;
  logic         cmd_ack_raw;
  logic         cmd_taken_raw;
  logic         snap_ack_raw;

  logic [191:0] status;
  logic [11:0]  all_lanes;
  logic [11:0]  any_lane;
  logic [11:0]  mask_lanes;

  logic [11:0]  all_q;
  logic [11:0]  any_q;
  logic [11:0]  mask_q;
  logic [3:0]   timer_q;
  logic [3:0]   flag_q;
  logic         count_zero_q;
  logic         cmd_busy_q;
  logic         cmd_ack_q;
  logic         snap_done_q;
  logic         pclk_ready_q;
  logic         aligned_q;

  // Synchronizers
  snipe_sync #(.WIDTH(192)) u_sync_status (
    .clk (clk),
    .d   (lane_status),
    .q   (status_sync)
  );

  snipe_sync u_sync_aligned (
    .clk (clk),
    .d   (deskew_aligned),
    .q   (aligned_sync)
  );

  snipe_sync u_sync_cmd_ack (
    .clk (clk),
    .d   (cmd_ack),
    .q   (cmd_ack_raw)
  );

  snipe_sync u_sync_cmd_taken (
    .clk (clk),
    .d   (cmd_taken),
    .q   (cmd_taken_raw)
  );

  snipe_sync u_sync_snap_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_raw)
  );

  // Nothing from pclk counts while that domain is in reset
  assign status = status_sync & {192{pclk_ready}};
  assign cmd_ack_sync = cmd_ack_raw & pclk_ready;
  assign cmd_taken_sync = cmd_taken_raw & pclk_ready;
  assign snap_ack_sync = snap_ack_raw & pclk_ready;

  // Lane reductions
  for (genvar k = 0; k < 12; k++) begin : g_status_bit
    logic [15:0] lanes;

    for (genvar i = 0; i < 16; i++) begin : g_lane
      assign lanes[i] = status[12*i+k];
    end

    assign all_lanes[k] = (|active_lanes) & (&(lanes | ~active_lanes));
    assign any_lane[k] = |(lanes & active_lanes);
    assign mask_lanes[k] = (|cond_lanes) & (&(lanes | ~cond_lanes));
  end

  // STATUS_SEL values 12 to 15 select zero
  for (genvar i = 0; i < 16; i++) begin : g_lane_select
    logic [15:0] lane_word;

    assign lane_word = {4'b0000, status[12*i +: 12]};
    assign status_lanes[i] = lane_word[status_select];
  end

  // Condition register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_q        <= '0;
      any_q        <= '0;
      mask_q       <= '0;
      timer_q      <= '0;
      flag_q       <= '0;
      count_zero_q <= 1'b0;
      cmd_busy_q   <= 1'b0;
      cmd_ack_q    <= 1'b0;
      snap_done_q  <= 1'b0;
      pclk_ready_q <= 1'b0;
      aligned_q    <= 1'b0;
    end else begin
      all_q        <= all_lanes;
      any_q        <= any_lane;
      mask_q       <= mask_lanes;
      timer_q      <= timer_expired_next;
      flag_q       <= flags_next;
      count_zero_q <= count_zero_next;
      cmd_busy_q   <= cmd_busy_next;
      cmd_ack_q    <= cmd_ack_sync;
      snap_done_q  <= snap_done_next;
      pclk_ready_q <= pclk_ready;
      aligned_q    <= aligned_sync & pclk_ready;
    end
  end

  // COND coding, constants left out of the register
  assign cond = {
    1'b1,
    1'b0,
    aligned_q,
    pclk_ready_q,
    snap_done_q,
    cmd_ack_q,
    cmd_busy_q,
    count_zero_q,
    flag_q,
    timer_q,
    4'b0000,
    mask_q,
    4'b0000,
    any_q,
    4'b0000,
    all_q
  };

endmodule
