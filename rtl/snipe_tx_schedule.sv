// Transmit schedule: per-lane pattern and the block type every lane sends next.
// Block types are chosen for all lanes at once on each block start of the common counter,
// after the command applied on that boundary, so all lanes change block type on the same
// boundary. The timing is registered here once and fanned out to the lanes.
module snipe_tx_schedule (
  input  logic        clk,
  input  logic        rst_n,

  // common counter
  input  logic        gap,
  input  logic [1:0]  word,
  input  logic        block_start,
  input  logic        skp,

  // command applied on this boundary
  input  logic        apply,
  input  logic [3:0]  cmd_opcode,
  input  logic [15:0] cmd_lanes,
  input  logic [2:0]  cmd_pattern,

  // to the lanes
  output logic        tx_gap,
  output logic [1:0]  tx_word,
  output logic [63:0] tx_type,        // lane i in bits 4*i+3 to 4*i
  output logic        tx_apply,

  output logic        ready_next
);

  // Opcodes
  localparam logic [3:0] OP_TX_PATTERN = 4'd0;
  localparam logic [3:0] OP_MARGIN_TX = 4'd7;

  // Patterns
  localparam logic [2:0] PAT_IDLE = 3'd0;
  localparam logic [2:0] PAT_TS1 = 3'd1;
  localparam logic [2:0] PAT_TS2 = 3'd2;
  localparam logic [2:0] PAT_EIEOS = 3'd3;
  localparam logic [2:0] PAT_EIOS = 3'd4;
  localparam logic [2:0] PAT_DATA = 3'd5;

  // Block types
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] TS1 = 4'd1;
  localparam logic [3:0] TS2 = 4'd2;
  localparam logic [3:0] EIEOS = 4'd3;
  localparam logic [3:0] EIOS = 4'd4;
  localparam logic [3:0] SDS = 4'd5;
  localparam logic [3:0] DATA = 4'd6;
  localparam logic [3:0] SKP = 4'd7;
  localparam logic [3:0] CONTROL_SKP = 4'd8;

  // A packed array: as an unpacked one, synthesis mapped it as a memory with
  // two 24-bit words, whose bits the rtl check could not pair with the RTL's.
  logic [15:0][2:0] pattern_q;
  logic [15:0] sds_due_q;
  logic [15:0] eios_sent_q;
  logic [15:0] margin_due_q;

  logic [2:0]  pattern [16];
  logic [15:0] sds_due;
  logic [15:0] eios_sent;
  logic [15:0] margin_due;
  logic [3:0]  next_type [16];
  logic [15:0] next_data;
  logic [15:0] current_data;

  // Pattern state after the command of this boundary
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      pattern[lane] = pattern_q[lane];
      sds_due[lane] = sds_due_q[lane];
      eios_sent[lane] = eios_sent_q[lane];
      margin_due[lane] = margin_due_q[lane];
      if (apply && cmd_lanes[lane] && cmd_opcode == OP_TX_PATTERN) begin
        pattern[lane] = (cmd_pattern > PAT_DATA) ? PAT_IDLE : cmd_pattern;
        sds_due[lane] = (cmd_pattern == PAT_DATA);
        eios_sent[lane] = 1'b0;
      end
      if (apply && cmd_lanes[lane] && cmd_opcode == OP_MARGIN_TX)
        margin_due[lane] = 1'b1;
    end
  end

  // Block type of the next block
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (pattern[lane] == PAT_IDLE || (pattern[lane] == PAT_EIOS && eios_sent[lane]))
        next_type[lane] = IDLE;
      else if (skp && margin_due[lane])
        next_type[lane] = CONTROL_SKP;
      else if (skp)
        next_type[lane] = SKP;
      else begin
        case (pattern[lane])
          PAT_TS1: next_type[lane] = TS1;
          PAT_TS2: next_type[lane] = TS2;
          PAT_EIEOS: next_type[lane] = EIEOS;
          PAT_EIOS: next_type[lane] = EIOS;
          default: next_type[lane] = sds_due[lane] ? SDS : DATA;
        endcase
      end
      next_data[lane] = (next_type[lane] == DATA);
      current_data[lane] = (tx_type[4*lane +: 4] == DATA);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 16; lane++)
        pattern_q[lane] <= PAT_IDLE;
      sds_due_q <= 16'h0000;
      eios_sent_q <= 16'h0000;
      margin_due_q <= 16'h0000;
    end else if (block_start) begin
      for (int lane = 0; lane < 16; lane++) begin
        pattern_q[lane] <= pattern[lane];
        sds_due_q[lane] <= sds_due[lane] && (next_type[lane] != SDS);
        eios_sent_q[lane] <= eios_sent[lane] || (next_type[lane] == EIOS);
        margin_due_q[lane] <= margin_due[lane] && (next_type[lane] != CONTROL_SKP) && (next_type[lane] != IDLE);
      end
    end
  end

  // Timing and block types to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_gap <= 1'b1;
      tx_word <= 2'd0;
      tx_type <= '0;
      tx_apply <= 1'b0;
    end else begin
      tx_gap <= gap;
      tx_word <= word;
      tx_apply <= apply;
      if (block_start) begin
        for (int lane = 0; lane < 16; lane++)
          tx_type[4*lane +: 4] <= next_type[lane];
      end
    end
  end

  // Ready goes with the slot that tx_type holds in the next cycle
  assign ready_next = !gap && (block_start ? (next_data != 16'h0000) : (current_data != 16'h0000));

endmodule
