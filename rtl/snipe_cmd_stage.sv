// Central command stage: command handshake, apply on the block boundary, link outputs.
// The request is synchronized once here and the held command is applied on the next block
// start of the common counter, in the schedule, in every lane and in the link registers.
// The acknowledge rises ACK_DELAY cycles after that edge, which is at least two cycles
// after the lanes' status bits have changed, and falls when the request falls. cmd_taken
// is high from the capture until the request is seen low, so the sequencer raises no new
// request while we still hold one from before its reset.
module snipe_cmd_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_ready,

  input  logic        cmd_req,
  input  logic [3:0]  cmd_opcode,
  input  logic [15:0] cmd_lanes,
  input  logic [15:0] cmd_data,
  input  logic [7:0]  cmd_arg,
  output logic        cmd_ack,
  output logic        cmd_taken,

  input  logic        block_start,
  output logic        apply,

  // held command to the schedule and the lanes
  output logic [3:0]  held_opcode,
  output logic [15:0] held_lanes,
  output logic [15:0] held_data,
  output logic [7:0]  held_arg,

  output logic [1:0]  pipe_rate,
  output logic [1:0]  pipe_rate_next,
  output logic        dll_link_up,
  output logic [1:0]  dll_link_rate,
  output logic [15:0] active_lanes,
  output logic [2:0]  last_pattern
);

  // Lanes change status two cycles after apply and link match one cycle later
  localparam int ACK_DELAY = 6;

  // Opcodes
  localparam logic [3:0] OP_TX_PATTERN = 4'd0;
  localparam logic [3:0] OP_SET_RATE = 4'd5;
  localparam logic [3:0] OP_LINK_STATUS = 4'd6;
  localparam logic [3:0] OP_LANE_ENABLE = 4'd8;

  logic                 request_sync;
  logic                 request;
  logic                 busy_q;
  logic                 pending_q;
  logic                 armed_q;
  logic [ACK_DELAY-1:0] delay_q;

  snipe_sync u_req_sync (
    .clk,
    .d(cmd_req),
    .q(request_sync)
  );

  assign request = request_sync & seq_ready;
  assign apply = pending_q & armed_q & block_start & request;

  // Handshake
  // After a pclk restart the request and our view of seq_clk can be two edges
  // old, so a command is applied no earlier than the third edge after its
  // capture, with the request still high. A request still high after our own
  // reset is not taken again until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
      pending_q <= 1'b0;
      armed_q <= 1'b0;
      delay_q <= '0;
      cmd_ack <= 1'b0;
    end else if (!request) begin
      busy_q <= 1'b0;
      pending_q <= 1'b0;
      armed_q <= 1'b0;
      delay_q <= '0;
      cmd_ack <= 1'b0;
    end else begin
      armed_q <= busy_q;
      if (!busy_q) begin
        busy_q <= 1'b1;
        pending_q <= 1'b1;
      end else if (apply) begin
        pending_q <= 1'b0;
      end
      delay_q <= {delay_q[ACK_DELAY-2:0], apply};
      if (delay_q[ACK_DELAY-1])
        cmd_ack <= 1'b1;
    end
  end

  assign cmd_taken = busy_q;

  // Command held from capture until the next request
  always_ff @(posedge clk) begin
    if (request && !busy_q) begin
      held_opcode <= cmd_opcode;
      held_lanes <= cmd_lanes;
      held_data <= cmd_data;
      held_arg <= cmd_arg;
    end
  end

  // Rate of the next cycle
  // The lanes build each transmit word a cycle before it is on the pins, so
  // an EIEOS word takes the rate that pipe_rate will show with it.
  assign pipe_rate_next = (apply && held_opcode == OP_SET_RATE) ? held_arg[1:0] : pipe_rate;

  // Link outputs and active lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_rate <= 2'd0;
      dll_link_up <= 1'b0;
      dll_link_rate <= 2'd0;
      active_lanes <= 16'hFFFF;
      last_pattern <= 3'd0;
    end else if (apply) begin
      case (held_opcode)
        OP_TX_PATTERN: last_pattern <= held_arg[2:0];
        OP_SET_RATE: pipe_rate <= held_arg[1:0];
        OP_LINK_STATUS: begin
          dll_link_up <= held_arg[0];
          dll_link_rate <= held_arg[2:1];
        end
        OP_LANE_ENABLE: active_lanes <= held_lanes;
        default: begin
        end
      endcase
    end
  end

endmodule
