// Deskew read controller.
// Unaligned, it waits until every active lane holds a marker and no active lane has
// written one for 12 cycles, and then reads all lanes at their newest marker, which
// makes it aligned. Aligned, it reads every lane in each cycle in which every active
// lane has a word. Words read together must agree on the marker bit, and a mismatch or
// a lane overflow counts a realign event and starts it again unaligned. A lane added to
// the active set restarts it unaligned without the event, and the word then in flight
// is not delivered.
module snipe_deskew_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] active,
  input  logic [15:0] has_word,
  input  logic [15:0] marker_seen,
  input  logic [15:0] marker_written,
  input  logic [15:0] overflow,
  input  logic [15:0] read_marker,

  output logic        read,
  output logic        aligned,
  output logic        restart,
  output logic        deliver,
  output logic        deliver_valid,
  output logic        realign
);

  // The markers of one stream position are written up to 11 cycles apart across the
  // lanes, while one lane can write two markers only 4 words apart. After 12 cycles
  // without a marker write, every lane's newest marker is the same position.
  localparam logic [3:0] QUIET_CYCLES = 4'd12;

  logic        any_active;
  logic        every_word;
  logic        every_marker;
  logic        quiet;
  logic        markers_agree;
  logic        read_pending_q;
  logic [3:0]  quiet_count_q;
  logic [15:0] active_q;

  assign any_active = (active != 16'h0000);
  assign every_word = any_active && ((has_word | ~active) == 16'hFFFF);
  assign every_marker = any_active && ((marker_seen | ~active) == 16'hFFFF);

  // Quiet window after the newest marker write
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count_q <= 4'd0;
    else if ((marker_written & active) != 16'h0000)
      quiet_count_q <= QUIET_CYCLES;
    else if (quiet_count_q != 4'd0)
      quiet_count_q <= quiet_count_q - 4'd1;
  end

  assign quiet = (quiet_count_q == 4'd0);

  // Broadcast read enable, one cycle from the lane flags to the macro pins
  assign read = aligned ? every_word : (every_marker & quiet);

  // A lane added to the active set
  assign restart = ((active & ~active_q) != 16'h0000);

  // Check of the words read in the previous cycle
  assign deliver = read_pending_q & aligned & ~restart;
  assign markers_agree = ((read_marker & active) == 16'h0000) || ((read_marker & active) == active);
  assign deliver_valid = deliver & markers_agree;
  assign realign = aligned && !restart && ((deliver && !markers_agree) || ((overflow & active) != 16'h0000));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      read_pending_q <= 1'b0;
      active_q <= 16'hFFFF;
    end else begin
      read_pending_q <= read;
      active_q <= active;
      if (restart)
        aligned <= 1'b0;
      else if (aligned)
        aligned <= !realign;
      else
        aligned <= read;
    end
  end

endmodule
