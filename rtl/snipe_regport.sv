// Register port on cfg_clk.
// An access is taken from the port, decoded, and either answered from the
// port registers or passed over a four-phase bridge to seq_clk or pclk. An
// access to a domain in reset is refused at once. A pclk access that gets no
// answer within 256 cycles ends with an error, while its bridge keeps the
// request up until the late handshake ends or pclk is reset. A new pclk
// request waits until the pclk side has let go of the last one.
module snipe_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_ready,
  input  logic        pclk_ready,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  output logic        seq_req,
  output logic        seq_write,
  output logic [11:0] seq_addr,
  output logic [31:0] seq_wdata,
  input  logic        seq_ack,
  input  logic [31:0] seq_rdata,
  input  logic        seq_error,

  output logic        pclk_req,
  output logic        pclk_write,
  output logic [11:0] pclk_addr,
  output logic [31:0] pclk_wdata,
  input  logic        pclk_ack,
  input  logic [31:0] pclk_rdata,
  input  logic        pclk_error,
  input  logic        pclk_taken
);

  localparam logic [31:0] BLOCK_ID = 32'h534E_4C01;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SEQ_LAUNCH,
    SEQ_WAIT,
    PCLK_LAUNCH,
    PCLK_WAIT,
    ACK
  } state_t;

  state_t      state_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;

  logic [31:0] scratch_q;
  logic [1:0]  errors_q;
  logic        timed_out_q;
  logic [7:0]  wait_count_q;

  logic        seq_ack_sync;
  logic        seq_req_q;

  logic        pclk_ack_sync;
  logic        pclk_taken_sync;
  logic        pclk_req_q;
  logic        pclk_write_q;
  logic [11:0] pclk_addr_q;
  logic [31:0] pclk_wdata_q;
  logic        pclk_idle;
  logic        pclk_launch;
  logic        pclk_timeout;

  logic        to_local;
  logic        to_seq;
  logic        to_pclk;
  logic [31:0] local_rdata;
  logic        local_error;

  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        refuse_reset;
  logic        timeout_fire;

  // Acknowledge synchronizers
  snipe_sync u_sync_seq_ack (
    .clk (clk),
    .d   (seq_ack),
    .q   (seq_ack_sync)
  );

  snipe_sync u_sync_pclk_ack (
    .clk (clk),
    .d   (pclk_ack),
    .q   (pclk_ack_sync)
  );

  snipe_sync u_sync_pclk_taken (
    .clk (clk),
    .d   (pclk_taken),
    .q   (pclk_taken_sync)
  );

  // Address decode
  assign to_local = (addr_q[11:4] == 8'h00);
  assign to_seq = (addr_q[11:4] == 8'h01) | (addr_q[11:8] == 4'h3) | (addr_q[11:10] == 2'b01);
  assign to_pclk = (addr_q[11:4] == 8'h08) | (addr_q[11:8] == 4'h1) | (addr_q[11:8] == 4'h2);

  // Port registers
  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (addr_q[3:0])
      4'h0: begin
        local_rdata = BLOCK_ID;
        local_error = write_q;
      end
      4'h1: begin
        local_rdata = scratch_q;
      end
      4'h2: begin
        local_rdata[2:0] = {timed_out_q, pclk_ready, seq_ready};
        local_error      = write_q;
      end
      4'h3: begin
        local_rdata[1:0] = errors_q;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // Access sequence
  // A request dropped by our reset or withdrawn while pclk was stopped can
  // still be held on the pclk side, which would answer it to the next one.
  assign pclk_idle = ~pclk_req_q & ~pclk_ack_sync & ~pclk_taken_sync;
  assign pclk_timeout = (wait_count_q == 8'hFF);

  always_comb begin
    answer       = 1'b0;
    answer_rdata = '0;
    answer_error = 1'b0;
    refuse_reset = 1'b0;
    timeout_fire = 1'b0;
    pclk_launch  = 1'b0;
    case (state_q)
      DECODE: begin
        if (to_local) begin
          answer       = 1'b1;
          answer_rdata = local_rdata;
          answer_error = local_error;
        end else if (to_seq) begin
          refuse_reset = ~seq_ready;
        end else if (to_pclk) begin
          refuse_reset = ~pclk_ready;
          answer       = pclk_ready & timed_out_q;
          answer_error = 1'b1;
        end else begin
          answer       = 1'b1;
          answer_error = 1'b1;
        end
      end
      SEQ_LAUNCH: begin
        refuse_reset = ~seq_ready;
      end
      SEQ_WAIT: begin
        refuse_reset = ~seq_ready;
        answer       = seq_ready & seq_ack_sync;
        answer_rdata = seq_rdata;
        answer_error = seq_error;
      end
      PCLK_LAUNCH: begin
        refuse_reset = ~pclk_ready;
        pclk_launch  = pclk_ready & pclk_idle;
        timeout_fire = pclk_ready & ~pclk_idle & pclk_timeout;
        answer       = timeout_fire;
        answer_error = 1'b1;
      end
      PCLK_WAIT: begin
        refuse_reset = ~pclk_ready;
        timeout_fire = pclk_ready & ~pclk_ack_sync & pclk_timeout;
        answer       = pclk_ready & (pclk_ack_sync | pclk_timeout);
        answer_rdata = pclk_rdata;
        answer_error = pclk_ack_sync ? pclk_error : 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (answer || refuse_reset) begin
      state_q <= ACK;
    end else begin
      case (state_q)
        IDLE: begin
          if (cfg_req) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (to_seq) begin
            state_q <= SEQ_LAUNCH;
          end else begin
            state_q <= PCLK_LAUNCH;
          end
        end
        SEQ_LAUNCH: begin
          if (!seq_ack_sync) begin
            state_q <= SEQ_WAIT;
          end
        end
        PCLK_LAUNCH: begin
          if (pclk_launch) begin
            state_q <= PCLK_WAIT;
          end
        end
        ACK: begin
          state_q <= IDLE;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && cfg_req) begin
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= '0;
    end else if (state_q == DECODE) begin
      wait_count_q <= '0;
    end else if (state_q == PCLK_LAUNCH || state_q == PCLK_WAIT) begin
      wait_count_q <= wait_count_q + 8'd1;
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
    end else if (answer || refuse_reset) begin
      ack_q   <= 1'b1;
      rdata_q <= (write_q || answer_error || refuse_reset) ? 32'h0 : answer_rdata;
      error_q <= answer_error | refuse_reset;
    end else begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
    end
  end

  // The acknowledge falls with the reset at once, without a clock edge
  assign cfg_ack = ack_q & rst_n;
  assign cfg_rdata = rdata_q;
  assign cfg_error = error_q;

  // SCRATCH and ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
      errors_q  <= '0;
    end else begin
      if (state_q == DECODE && to_local && write_q && addr_q[3:0] == 4'h1) begin
        scratch_q <= wdata_q;
      end
      if (state_q == DECODE && to_local && write_q && addr_q[3:0] == 4'h3) begin
        errors_q <= errors_q & ~wdata_q[1:0];
      end else begin
        if (timeout_fire) begin
          errors_q[0] <= 1'b1;
        end
        if (refuse_reset) begin
          errors_q[1] <= 1'b1;
        end
      end
    end
  end

  // seq_clk bridge
  // The port fields stay unchanged until the next access is taken, and the
  // seq_clk side copies them as soon as it sees the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_req_q <= 1'b0;
    end else if (state_q == SEQ_LAUNCH && seq_ready && !seq_ack_sync) begin
      seq_req_q <= 1'b1;
    end else if (seq_ack_sync || !seq_ready) begin
      seq_req_q <= 1'b0;
    end
  end

  assign seq_req = seq_req_q;
  assign seq_write = write_q;
  assign seq_addr = addr_q;
  assign seq_wdata = wdata_q;

  // pclk bridge
  // A timed-out request stays up with its fields until the pclk side answers
  // or pclk is reset, and further pclk accesses are refused meanwhile. The
  // outstanding flag resets to 1 and clears once the pclk side is idle, so it
  // holds through a cfg_clk reset until the pclk side has let go of any old
  // request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pclk_req_q  <= 1'b0;
      timed_out_q <= 1'b1;
    end else if (!pclk_ready) begin
      pclk_req_q  <= 1'b0;
      timed_out_q <= 1'b0;
    end else begin
      if (pclk_launch) begin
        pclk_req_q <= 1'b1;
      end else if (pclk_ack_sync) begin
        pclk_req_q <= 1'b0;
      end
      if (timeout_fire) begin
        timed_out_q <= 1'b1;
      end else if (pclk_idle) begin
        timed_out_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pclk_launch) begin
      pclk_write_q <= write_q;
      pclk_addr_q  <= addr_q;
      pclk_wdata_q <= wdata_q;
    end
  end

  assign pclk_req = pclk_req_q;
  assign pclk_write = pclk_write_q;
  assign pclk_addr = pclk_addr_q;
  assign pclk_wdata = pclk_wdata_q;

endmodule
