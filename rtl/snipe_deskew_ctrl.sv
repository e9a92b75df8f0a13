// Deskew read controller.
// Unaligned, it opens a window with the first marker written after 12 cycles without one,
// and each lane notes its first marker in the window and its first later marker of another
// kind. In the first cycle in which every active lane has noted a marker of one kind it
// reads all lanes at their markers of that kind, which makes it aligned; a window in which
// no kind is complete 12 cycles after it opened is dropped. Aligned, it reads every lane in
// each cycle in which every active lane has a word. Words read together must agree on the
// marker bit, and a mismatch or a lane overflow counts a realign event and starts it again
// unaligned. A lane added to the active set restarts it unaligned without the event, and
// the word then in flight is not delivered.
module snipe_deskew_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] active,
  input  logic [15:0] has_word,
  input  logic [47:0] marker_kinds,      // lane i in bits 3*i+2 to 3*i: other, SDS, EIEOS
  input  logic [15:0] marker_written,
  input  logic [15:0] overflow,
  input  logic [15:0] read_marker,

  output logic        read,
  output logic [2:0]  read_kind,
  output logic        aligned,
  output logic        restart,
  output logic        accept,
  output logic        deliver,
  output logic        deliver_valid,
  output logic        realign
);

  // The copies of one marker are written at most 11 cycles apart across the lanes,
  // while one lane can write two markers only 4 words apart. A window opened after 12
  // quiet cycles starts at the earliest copy of a marker, whose other copies all come
  // within the next 11 cycles, so each lane's first marker of a kind in it is the same
  // marker. A marker that only some lanes write shows up as a kind that never completes.
  localparam logic [3:0] QUIET_CYCLES = 4'd12;
  localparam logic [3:0] WINDOW_CYCLES = 4'd11;

  logic        any_active;
  logic        every_word;
  logic        every_marker;
  logic [2:0]  complete;
  logic [2:0]  chosen;
  logic        any_marker;
  logic        quiet;
  logic        lane_added;
  logic        window_expired;
  logic        markers_agree;
  logic        read_pending_q;
  logic        window_q;
  logic [3:0]  quiet_count_q;
  logic [3:0]  window_count_q;
  logic [15:0] active_q;

  assign any_active = (active != 16'h0000);
  assign every_word = any_active && ((has_word | ~active) == 16'hFFFF);
  // Kinds noted on every active lane, EIEOS first
  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      logic [15:0] noted;
      for (int lane = 0; lane < 16; lane++)
        noted[lane] = marker_kinds[3*lane + kind];
      complete[kind] = any_active && ((noted | ~active) == 16'hFFFF);
    end
  end

  assign chosen = complete[0] ? 3'b001 : complete[1] ? 3'b010 : complete[2] ? 3'b100 : 3'b000;
  assign every_marker = (complete != 3'b000);
  assign any_marker = ((marker_written & active) != 16'h0000);

  // Marker window
  assign quiet = (quiet_count_q == QUIET_CYCLES);
  assign accept = quiet | window_q;
  assign window_expired = window_q && (window_count_q == 4'd0) && !every_marker;

  always_ff @(posedge clk) begin
    if (!rst_n || lane_added || any_marker)
      quiet_count_q <= 4'd0;
    else if (!quiet)
      quiet_count_q <= quiet_count_q + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lane_added || aligned || read || window_expired) begin
      window_q <= 1'b0;
      window_count_q <= WINDOW_CYCLES;
    end else if (window_q) begin
      window_count_q <= window_count_q - 4'd1;
    end else if (quiet && any_marker) begin
      window_q <= 1'b1;
    end
  end

  // Broadcast read enable, one cycle from the lane flags to the macro pins
  assign read = aligned ? every_word : every_marker;
  assign read_kind = aligned ? 3'b000 : chosen;

  // Held markers are dropped on an added lane and on an expired window
  assign lane_added = ((active & ~active_q) != 16'h0000);
  assign restart = lane_added | window_expired;

  // Check of the words read in the previous cycle
  assign deliver = read_pending_q & aligned & ~lane_added;
  assign markers_agree = ((read_marker & active) == 16'h0000) || ((read_marker & active) == active);
  assign deliver_valid = deliver & markers_agree;
  assign realign = aligned && !lane_added && ((deliver && !markers_agree) || ((overflow & active) != 16'h0000));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      read_pending_q <= 1'b0;
      active_q <= 16'hFFFF;
    end else begin
      read_pending_q <= read;
      active_q <= active;
      if (lane_added)
        aligned <= 1'b0;
      else if (aligned)
        aligned <= !realign;
      else
        aligned <= read;
    end
  end

endmodule
