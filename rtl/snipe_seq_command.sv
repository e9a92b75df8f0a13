// Lane command and snapshot handshakes on the seq_clk side.
// Each request is a level with held fields. It falls once the synchronized
// acknowledge is seen high, and the handshake ends when the acknowledge is
// seen low again. Busy and snapshot done are also given as the values they
// take at the next edge, because the condition register loads those.
module snipe_seq_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk_ready,

  input  logic        cmd_issue,
  input  logic [3:0]  cmd_opcode_in,
  input  logic [15:0] cmd_lanes_in,
  input  logic [15:0] cmd_data_in,
  input  logic [7:0]  cmd_arg_in,
  input  logic        cmd_ack_sync,
  input  logic        cmd_taken_sync,
  output logic        cmd_busy,
  output logic        cmd_busy_next,
  output logic        cmd_overrun,

  output logic        cmd_req,
  output logic [3:0]  cmd_opcode,
  output logic [15:0] cmd_lanes,
  output logic [15:0] cmd_data,
  output logic [7:0]  cmd_arg,

  input  logic        snap_request,
  input  logic [3:0]  snap_lane_in,
  input  logic        snap_ack_sync,
  input  logic [63:0] snap_data,
  output logic        snap_done_next,
  output logic        snap_overrun,
  output logic [31:0] snap_lo,
  output logic [31:0] snap_hi,

  output logic        snap_req,
  output logic [3:0]  snap_lane
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RELEASE
  } phase_t;

  phase_t      cmd_phase_q;
  phase_t      cmd_phase_next;
  logic        cmd_accept;

  phase_t      snap_phase_q;
  phase_t      snap_phase_next;
  logic        snap_accept;
  logic        snap_capture;
  logic        snap_done_q;
  logic [1:0]  snap_settle_q;
  logic [31:0] snap_lo_q;
  logic [31:0] snap_hi_q;

  // Command
  // The reset phase is RELEASE, so busy stays set after a seq_clk reset until
  // the pclk side has let go of any command from before the reset, acknowledged
  // or not. It may have taken one before pclk stopped, and would otherwise
  // answer it to our next request once pclk runs again. While the pclk domain
  // is in reset the handshake is abandoned and new commands are dropped
  // without an overrun. The pclk side leaves its reset holding the request
  // that was high then, so a command accepted while it still shows one waits
  // in HOLD with the request low until it has let go.
  assign cmd_busy = (cmd_phase_q != IDLE);
  assign cmd_accept = cmd_issue & pclk_ready & ~cmd_busy;
  assign cmd_overrun = cmd_issue & pclk_ready & cmd_busy;

  always_comb begin
    cmd_phase_next = cmd_phase_q;
    if (!pclk_ready) begin
      cmd_phase_next = IDLE;
    end else begin
      case (cmd_phase_q)
        IDLE: begin
          if (cmd_accept && (cmd_ack_sync || cmd_taken_sync)) begin
            cmd_phase_next = HOLD;
          end else if (cmd_accept) begin
            cmd_phase_next = REQUEST;
          end
        end
        HOLD: begin
          if (!cmd_ack_sync && !cmd_taken_sync) begin
            cmd_phase_next = REQUEST;
          end
        end
        REQUEST: begin
          if (cmd_ack_sync) begin
            cmd_phase_next = RELEASE;
          end
        end
        default: begin
          if (!cmd_ack_sync && !cmd_taken_sync) begin
            cmd_phase_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_phase_q <= RELEASE;
      cmd_req     <= 1'b0;
    end else begin
      cmd_phase_q <= cmd_phase_next;
      cmd_req     <= (cmd_phase_next == REQUEST);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      cmd_opcode <= cmd_opcode_in;
      cmd_lanes  <= cmd_lanes_in;
      cmd_data   <= cmd_data_in;
      cmd_arg    <= cmd_arg_in;
    end
  end

  assign cmd_busy_next = (cmd_phase_next != IDLE);

  // Snapshot
  // A new lane is held for four cycles with the acknowledge low before the
  // request rises. The pclk side acknowledges as soon as it copies, and after
  // a pclk restart it can copy once for a request from before our reset, so
  // an acknowledge seen in those cycles belongs to that one and we wait for it
  // to fall. While the pclk domain is in reset the snapshot is abandoned
  // and done stays low.
  assign snap_accept = snap_request & pclk_ready & (snap_phase_q == IDLE);
  assign snap_overrun = snap_request & pclk_ready & (snap_phase_q != IDLE);
  assign snap_capture = pclk_ready & (snap_phase_q == REQUEST) & snap_ack_sync;

  always_comb begin
    snap_phase_next = snap_phase_q;
    if (!pclk_ready) begin
      snap_phase_next = IDLE;
    end else begin
      case (snap_phase_q)
        IDLE: begin
          if (snap_accept) begin
            snap_phase_next = HOLD;
          end
        end
        HOLD: begin
          if (!snap_ack_sync && snap_settle_q == 2'd3) begin
            snap_phase_next = REQUEST;
          end
        end
        REQUEST: begin
          if (snap_ack_sync) begin
            snap_phase_next = RELEASE;
          end
        end
        default: begin
          if (!snap_ack_sync) begin
            snap_phase_next = IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    snap_done_next = snap_done_q;
    if (snap_request) begin
      snap_done_next = 1'b0;
    end else if (pclk_ready && snap_phase_q == RELEASE && !snap_ack_sync) begin
      snap_done_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_phase_q != HOLD || snap_ack_sync)
      snap_settle_q <= 2'd0;
    else if (snap_settle_q != 2'd3)
      snap_settle_q <= snap_settle_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_phase_q <= IDLE;
      snap_req     <= 1'b0;
      snap_done_q  <= 1'b0;
    end else begin
      snap_phase_q <= snap_phase_next;
      snap_req     <= (snap_phase_next == REQUEST);
      snap_done_q  <= snap_done_next;
    end
  end

  // The pclk side holds snap_data while its acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_lo_q <= '0;
      snap_hi_q <= '0;
    end else if (snap_capture) begin
      snap_lo_q <= snap_data[31:0];
      snap_hi_q <= snap_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (snap_accept) begin
      snap_lane <= snap_lane_in;
    end
  end

  assign snap_lo = snap_lo_q;
  assign snap_hi = snap_hi_q;

endmodule
