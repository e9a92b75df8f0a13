// Microcoded sequencer issuing one microword every seq_clk cycle while running.
// The program counter holds the address of the word on the SRAM read data.
// Both candidate next addresses are formed from bank 0 and the program counter,
// so the selected condition bit is the last mux select ahead of the SRAM
// address pins. Control fields act through the registers loaded at the end of
// the microword's cycle, and bank 1 never reaches the loop.
module snipe_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk_ready,
  input  logic         cfg_ready,

  // condition unit
  input  logic [63:0]  cond,
  input  logic         cmd_ack_sync,
  input  logic         cmd_taken_sync,
  input  logic         snap_ack_sync,
  input  logic [15:0]  status_lanes,
  output logic [15:0]  active_lanes,
  output logic [15:0]  cond_lanes,
  output logic [3:0]   timer_expired_next,
  output logic [3:0]   flags_next,
  output logic         count_zero_next,
  output logic         cmd_busy_next,
  output logic         snap_done_next,
  output logic [3:0]   status_select,

  // lane commands and snapshots
  output logic         cmd_req,
  output logic [3:0]   cmd_opcode,
  output logic [15:0]  cmd_lanes,
  output logic [15:0]  cmd_data,
  output logic [7:0]   cmd_arg,
  output logic         snap_req,
  output logic [3:0]   snap_lane,
  input  logic [63:0]  snap_data,

  // register bridge from cfg_clk
  input  logic         bridge_req,
  input  logic         bridge_write,
  input  logic [11:0]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_error,

  // results memory
  output logic         results_seq_write,
  output logic [7:0]   results_seq_addr,
  output logic [31:0]  results_seq_wdata,
  output logic         results_port_access,
  output logic         results_port_write,
  output logic [7:0]   results_port_addr,
  output logic [31:0]  results_port_wdata,
  input  logic         results_port_done,
  input  logic         results_port_error,
  input  logic [31:0]  results_port_rdata
);

  // Register indices
  localparam logic [3:0] SEQ_CTRL     = 4'h0;
  localparam logic [3:0] SEQ_STATUS   = 4'h1;
  localparam logic [3:0] PRESCALE     = 4'h2;
  localparam logic [3:0] TIMER0       = 4'h4;
  localparam logic [3:0] TIMER1       = 4'h5;
  localparam logic [3:0] TIMER2       = 4'h6;
  localparam logic [3:0] TIMER3       = 4'h7;
  localparam logic [3:0] FLAGS        = 4'h8;
  localparam logic [3:0] COUNT        = 4'h9;
  localparam logic [3:0] ACTIVE_LANES = 4'hA;
  localparam logic [3:0] COND_LANES   = 4'hB;
  localparam logic [3:0] SNAP_LO      = 4'hC;
  localparam logic [3:0] SNAP_HI      = 4'hD;

  // Branch types
  localparam logic [1:0] BRANCH_NEXT = 2'd0;
  localparam logic [1:0] BRANCH_JUMP = 2'd1;
  localparam logic [1:0] BRANCH_COND = 2'd2;

  logic [127:0]     word;
  logic             unused_reserved;

  logic [7:0]       pc_q;
  logic             running_q;
  logic             start_q;
  logic             running;
  logic [7:0]       start_addr_q;

  logic [7:0]       pc_next;
  logic [7:0]       taken_addr;
  logic [7:0]       fall_addr;
  logic             cond_selected;
  logic             cond_bit;
  logic [7:0]       next_addr;

  logic             reg_access;
  logic             reg_write;
  logic [3:0]       reg_index;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic             reg_store;

  logic             run_set;
  logic             run_clear;
  logic             halt;

  logic [15:0]      prescale_q;
  logic [3:0][15:0] terminal_q;
  logic [3:0]       flags_q;
  logic [7:0]       count_q;
  logic [7:0]       count_next;
  logic             cmd_busy;
  logic [15:0]      active_lanes_q;
  logic [15:0]      cond_lanes_q;
  logic             event_q;
  logic             cmd_overrun_q;
  logic             snap_overrun_q;

  logic             cmd_overrun;
  logic             snap_overrun;
  logic [31:0]      snap_lo;
  logic [31:0]      snap_hi;

  logic             microcode_access;
  logic             microcode_write;
  logic [7:0]       microcode_word;
  logic [1:0]       microcode_offset;
  logic [31:0]      microcode_wdata;
  logic             microcode_done;
  logic [31:0]      microcode_rdata;

  logic             res_write_q;
  logic [7:0]       res_addr_q;
  logic [31:0]      res_data_q;
  logic [31:0]      res_source;

  // Microword fields
  logic [7:0]  mw_next;
  logic [6:0]  mw_cond;
  logic        mw_invert;
  logic [1:0]  mw_branch;
  logic        mw_halt;
  logic        mw_event;
  logic        mw_cmd_issue;
  logic [3:0]  mw_cmd_opcode;
  logic [15:0] mw_cmd_lanes;
  logic        mw_lanes_load;
  logic [3:0]  mw_timer_start;
  logic [3:0]  mw_flag_set;
  logic [3:0]  mw_flag_clear;
  logic        mw_count_load;
  logic        mw_count_dec;
  logic        mw_snap_req;
  logic        mw_res_write;
  logic [15:0] mw_cmd_data;
  logic [7:0]  mw_cmd_arg;
  logic [7:0]  mw_count_value;
  logic [3:0]  mw_snap_lane;
  logic        mw_snap_by_count;
  logic [7:0]  mw_res_addr;
  logic        mw_res_by_count;
  logic [1:0]  mw_res_source;
  logic [3:0]  mw_status_sel;

  assign mw_next          = word[7:0];
  assign mw_cond          = word[14:8];
  assign mw_invert        = word[15];
  assign mw_branch        = word[17:16];
  assign mw_halt          = word[18];
  assign mw_event         = word[19];
  assign mw_cmd_issue     = word[20];
  assign mw_cmd_opcode    = word[24:21];
  assign mw_cmd_lanes     = word[40:25];
  assign mw_lanes_load    = word[41];
  assign mw_timer_start   = word[45:42];
  assign mw_flag_set      = word[49:46];
  assign mw_flag_clear    = word[53:50];
  assign mw_count_load    = word[54];
  assign mw_count_dec     = word[55];
  assign mw_snap_req      = word[56];
  assign mw_res_write     = word[57];
  assign mw_cmd_data      = word[79:64];
  assign mw_cmd_arg       = word[87:80];
  assign mw_count_value   = word[95:88];
  assign mw_snap_lane     = word[99:96];
  assign mw_snap_by_count = word[100];
  assign mw_res_addr      = word[108:101];
  assign mw_res_by_count  = word[109];
  assign mw_res_source    = word[111:110];
  assign mw_status_sel    = word[115:112];

  // Reserved bits
  assign unused_reserved = ^{word[127:116], word[63:58]};

  // Next address
  assign pc_next = pc_q + 8'd1;

  always_comb begin
    case (mw_branch)
      BRANCH_NEXT: begin
        taken_addr = pc_next;
        fall_addr  = pc_next;
      end
      BRANCH_JUMP: begin
        taken_addr = mw_next;
        fall_addr  = mw_next;
      end
      BRANCH_COND: begin
        taken_addr = mw_next;
        fall_addr  = pc_next;
      end
      default: begin
        taken_addr = pc_next;
        fall_addr  = pc_q;
      end
    endcase
  end

  assign cond_selected = ~mw_cond[6] & cond[mw_cond[5:0]];
  assign cond_bit = cond_selected ^ mw_invert;
  assign next_addr = cond_bit ? taken_addr : fall_addr;

  // Run control
  assign reg_store = reg_access & reg_write & ~reg_error;
  // Writing RUN with 1 while running has no effect, START included
  assign run_set = reg_store & (reg_index == SEQ_CTRL) & reg_wdata[0] & ~running;
  assign run_clear = reg_store & (reg_index == SEQ_CTRL) & ~reg_wdata[0];
  assign halt = running_q & (mw_halt | run_clear);
  assign running = running_q | start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_q      <= '0;
      running_q <= 1'b0;
      start_q   <= 1'b0;
    end else begin
      start_q <= run_set;
      if (run_set) begin
        pc_q <= reg_wdata[15:8];
      end else if (running_q) begin
        pc_q <= next_addr;
      end
      if (start_q) begin
        running_q <= 1'b1;
      end else if (halt) begin
        running_q <= 1'b0;
      end
    end
  end

  snipe_microcode u_microcode (
    .clk           (clk),
    .rst_n         (rst_n),
    .loop_select   (running_q),
    .loop_addr     (next_addr),
    .word          (word),
    .start         (run_set),
    .start_addr    (reg_wdata[15:8]),
    .access        (microcode_access),
    .access_write  (microcode_write),
    .access_word   (microcode_word),
    .access_offset (microcode_offset),
    .access_wdata  (microcode_wdata),
    .access_done   (microcode_done),
    .access_rdata  (microcode_rdata)
  );

  // Sequencer registers
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_index)
      SEQ_CTRL: begin
        reg_rdata[0]    = running;
        reg_rdata[15:8] = start_addr_q;
      end
      SEQ_STATUS: begin
        reg_rdata[7:0] = pc_q;
        reg_rdata[8]   = running;
        reg_rdata[9]   = event_q;
        reg_rdata[10]  = cmd_overrun_q;
        reg_rdata[11]  = cmd_busy;
        reg_rdata[12]  = snap_overrun_q;
      end
      PRESCALE: begin
        reg_rdata[15:0] = prescale_q;
      end
      TIMER0, TIMER1, TIMER2, TIMER3: begin
        reg_rdata[15:0] = terminal_q[reg_index[1:0]];
      end
      FLAGS: begin
        reg_rdata[3:0] = flags_q;
      end
      COUNT: begin
        reg_rdata[7:0] = count_q;
        reg_error      = reg_write;
      end
      ACTIVE_LANES: begin
        reg_rdata[15:0] = active_lanes_q;
      end
      COND_LANES: begin
        reg_rdata[15:0] = cond_lanes_q;
        reg_error       = reg_write;
      end
      SNAP_LO: begin
        reg_rdata = snap_lo;
        reg_error = reg_write;
      end
      SNAP_HI: begin
        reg_rdata = snap_hi;
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_addr_q   <= '0;
      prescale_q     <= 16'd849;
      terminal_q     <= {4{16'hFFFF}};
      active_lanes_q <= 16'hFFFF;
    end else if (reg_store) begin
      case (reg_index)
        SEQ_CTRL: begin
          if (!running || !reg_wdata[0]) begin
            start_addr_q <= reg_wdata[15:8];
          end
        end
        PRESCALE: prescale_q <= reg_wdata[15:0];
        TIMER0, TIMER1, TIMER2, TIMER3: terminal_q[reg_index[1:0]] <= reg_wdata[15:0];
        ACTIVE_LANES: active_lanes_q <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Status bits
  // A microword setting a bit in the same cycle as the clearing write wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q        <= 1'b0;
      cmd_overrun_q  <= 1'b0;
      snap_overrun_q <= 1'b0;
    end else begin
      if (running_q && mw_event) begin
        event_q <= 1'b1;
      end else if (reg_store && reg_index == SEQ_STATUS && reg_wdata[9]) begin
        event_q <= 1'b0;
      end
      if (cmd_overrun) begin
        cmd_overrun_q <= 1'b1;
      end else if (reg_store && reg_index == SEQ_STATUS && reg_wdata[10]) begin
        cmd_overrun_q <= 1'b0;
      end
      if (snap_overrun) begin
        snap_overrun_q <= 1'b1;
      end else if (reg_store && reg_index == SEQ_STATUS && reg_wdata[12]) begin
        snap_overrun_q <= 1'b0;
      end
    end
  end

  // Flags
  // The condition register loads flags_next and count_next, so the next
  // microword already sees a change.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (running_q && mw_flag_set[i]) begin
        flags_next[i] = 1'b1;
      end else if (running_q && mw_flag_clear[i]) begin
        flags_next[i] = 1'b0;
      end else if (reg_store && reg_index == FLAGS) begin
        flags_next[i] = reg_wdata[i];
      end else begin
        flags_next[i] = flags_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags_next;
    end
  end

  // Loop counter and condition lanes
  always_comb begin
    if (running_q && mw_count_load) begin
      count_next = mw_count_value;
    end else if (running_q && mw_count_dec && count_q != 8'd0) begin
      count_next = count_q - 8'd1;
    end else begin
      count_next = count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= '0;
      cond_lanes_q <= '0;
    end else begin
      count_q <= count_next;
      if (running_q && mw_lanes_load) begin
        cond_lanes_q <= mw_cmd_lanes;
      end
    end
  end

  // Timers
  snipe_seq_timers u_timers (
    .clk          (clk),
    .rst_n        (rst_n),
    .prescale     (prescale_q),
    .terminal     (terminal_q),
    .start        (mw_timer_start & {4{running_q}}),
    .expired_next (timer_expired_next)
  );

  // Commands and snapshots
  snipe_seq_command u_command (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk_ready     (pclk_ready),
    .cmd_issue      (running_q & mw_cmd_issue),
    .cmd_opcode_in  (mw_cmd_opcode),
    .cmd_lanes_in   (mw_cmd_lanes),
    .cmd_data_in    (mw_cmd_data),
    .cmd_arg_in     (mw_cmd_arg),
    .cmd_ack_sync   (cmd_ack_sync),
    .cmd_taken_sync (cmd_taken_sync),
    .cmd_busy       (cmd_busy),
    .cmd_busy_next  (cmd_busy_next),
    .cmd_overrun    (cmd_overrun),
    .cmd_req        (cmd_req),
    .cmd_opcode     (cmd_opcode),
    .cmd_lanes      (cmd_lanes),
    .cmd_data       (cmd_data),
    .cmd_arg        (cmd_arg),
    .snap_request   (running_q & mw_snap_req),
    .snap_lane_in   (mw_snap_by_count ? count_q[3:0] : mw_snap_lane),
    .snap_ack_sync  (snap_ack_sync),
    .snap_data      (snap_data),
    .snap_done_next (snap_done_next),
    .snap_overrun   (snap_overrun),
    .snap_lo        (snap_lo),
    .snap_hi        (snap_hi),
    .snap_req       (snap_req),
    .snap_lane      (snap_lane)
  );

  // Results write request
  always_comb begin
    case (mw_res_source)
      2'd0:    res_source = snap_lo;
      2'd1:    res_source = snap_hi;
      2'd2:    res_source = {16'h0000, status_lanes};
      default: res_source = {16'h0000, mw_cmd_data};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_write_q <= 1'b0;
    end else begin
      res_write_q <= running_q & mw_res_write;
    end
  end

  always_ff @(posedge clk) begin
    if (running_q && mw_res_write) begin
      res_addr_q <= mw_res_addr + (mw_res_by_count ? count_q : 8'd0);
      res_data_q <= res_source;
    end
  end

  assign results_seq_write = res_write_q;
  assign results_seq_addr = res_addr_q;
  assign results_seq_wdata = res_data_q;

  // Register bridge
  snipe_seq_bridge u_bridge (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_ready        (cfg_ready),
    .req              (bridge_req),
    .write            (bridge_write),
    .addr             (bridge_addr),
    .wdata            (bridge_wdata),
    .ack              (bridge_ack),
    .rdata            (bridge_rdata),
    .error            (bridge_error),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .running          (running),
    .microcode_access (microcode_access),
    .microcode_write  (microcode_write),
    .microcode_word   (microcode_word),
    .microcode_offset (microcode_offset),
    .microcode_wdata  (microcode_wdata),
    .microcode_done   (microcode_done),
    .microcode_rdata  (microcode_rdata),
    .results_access   (results_port_access),
    .results_write    (results_port_write),
    .results_addr     (results_port_addr),
    .results_wdata    (results_port_wdata),
    .results_done     (results_port_done),
    .results_error    (results_port_error),
    .results_rdata    (results_port_rdata)
  );

  // Condition unit inputs
  assign active_lanes = active_lanes_q;
  assign cond_lanes = cond_lanes_q;
  assign count_zero_next = (count_next == 8'd0);
  assign status_select = mw_status_sel;

endmodule
