// Register bridge, seq_clk side.
// The request from the register port is synchronized once and its held fields
// are copied when it is first seen. The access goes to the sequencer
// registers, the microcode or the results memory, each of which ends it within
// a bounded number of cycles, and the acknowledge rises with its read data and
// error status held until the request falls. An access whose request fell
// before it ended gets no acknowledge, and the bridge goes back to idle. After
// our own reset a request still high is not taken again until it has been seen
// low, because the port may already hold our acknowledge from before the reset.
module snipe_seq_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_ready,

  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        error,

  output logic        reg_access,
  output logic        reg_write,
  output logic [3:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  input  logic        running,
  output logic        microcode_access,
  output logic        microcode_write,
  output logic [7:0]  microcode_word,
  output logic [1:0]  microcode_offset,
  output logic [31:0] microcode_wdata,
  input  logic        microcode_done,
  input  logic [31:0] microcode_rdata,

  output logic        results_access,
  output logic        results_write,
  output logic [7:0]  results_addr,
  output logic [31:0] results_wdata,
  input  logic        results_done,
  input  logic        results_error,
  input  logic [31:0] results_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DISPATCH,
    WAIT,
    ACK
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        req_live;
  logic        withdrawn_q;
  logic        dropped;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;

  logic        to_microcode;
  logic        to_results;
  logic        to_registers;

  snipe_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign req_live = req_sync & cfg_ready;

  // Held request fields
  always_ff @(posedge clk) begin
    if (state_q == IDLE && req_live) begin
      write_q <= write;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // Target decode
  assign to_microcode = (addr_q[11:10] == 2'b01);
  assign to_results = (addr_q[11:8] == 4'h3);
  assign to_registers = ~to_microcode & ~to_results;

  assign reg_access = (state_q == DISPATCH) & to_registers;
  assign reg_write = write_q;
  assign reg_index = addr_q[3:0];
  assign reg_wdata = wdata_q;

  assign microcode_access = (state_q == DISPATCH) & to_microcode & ~running;
  assign microcode_write = write_q;
  assign microcode_word = addr_q[9:2];
  assign microcode_offset = addr_q[1:0];
  assign microcode_wdata = wdata_q;

  assign results_access = (state_q == DISPATCH) & to_results;
  assign results_write = write_q;
  assign results_addr = addr_q[7:0];
  assign results_wdata = wdata_q;

  // Withdrawn request
  // A cfg_clk reset drops the request while an access is under way, and the
  // port can raise its next request before the access ends. That request must
  // not take the old answer, and the port must not see an acknowledge pulse,
  // so a dropped access ends without one.
  always_ff @(posedge clk) begin
    if (!rst_n || state_q == IDLE) begin
      withdrawn_q <= 1'b0;
    end else if (!req_live) begin
      withdrawn_q <= 1'b1;
    end
  end

  assign dropped = withdrawn_q | ~req_live;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ACK;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_live) begin
            state_q <= DISPATCH;
          end
        end
        DISPATCH: begin
          if ((to_registers || (to_microcode && running)) && dropped) begin
            state_q <= IDLE;
          end else if (to_registers || (to_microcode && running)) begin
            state_q <= ACK;
            ack_q   <= 1'b1;
          end else begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if ((microcode_done || results_done) && dropped) begin
            state_q <= IDLE;
          end else if (microcode_done || results_done) begin
            state_q <= ACK;
            ack_q   <= 1'b1;
          end
        end
        default: begin
          if (!req_live) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Answer, held while ack is high
  always_ff @(posedge clk) begin
    if (state_q == DISPATCH) begin
      rdata_q <= to_registers ? reg_rdata : '0;
      error_q <= to_registers ? reg_error : (to_microcode & running);
    end else if (state_q == WAIT) begin
      rdata_q <= to_microcode ? microcode_rdata : results_rdata;
      error_q <= to_results & results_error;
    end
  end

  assign ack = ack_q;
  assign rdata = rdata_q;
  assign error = error_q;

endmodule
