// Transmit word of one lane from the block type and word index
module snipe_tx_builder #(
  parameter logic [7:0] LANE_NUMBER = 8'd0
) (
  input  logic        gap,
  input  logic [1:0]  word,
  input  logic [3:0]  block_type,
  input  logic [1:0]  pipe_rate,

  input  logic [5:0]  pre,
  input  logic [5:0]  post,
  input  logic [3:0]  preset,
  input  logic [5:0]  cursor,
  input  logic [7:0]  link,
  input  logic [7:0]  n_fts,
  input  logic [7:0]  rate,
  input  logic [7:0]  control,
  input  logic [1:0]  eq_control,
  input  logic [15:0] margin,

  input  logic [31:0] payload,
  input  logic        payload_valid,

  output logic [31:0] data,
  output logic [1:0]  sync_header,
  output logic        start_block,
  output logic        data_valid,
  output logic        elec_idle,
  output logic        scramble,
  output logic        eieos_end
);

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

  logic [7:0]  ts_id;
  logic [7:0]  ts_pad;
  logic [31:0] ts_word;
  logic [31:0] eieos_word;
  logic [31:0] block_word;

  assign ts_id = (block_type == TS2) ? 8'h2D : 8'h1E;
  assign ts_pad = (block_type == TS2) ? 8'h45 : 8'h4A;

  always_comb begin
    case (word)
      2'd0: ts_word = {n_fts, LANE_NUMBER, link, ts_id};
      2'd1: ts_word = {2'b00, pre, 1'b0, preset, 1'b0, eq_control, control, rate};
      2'd2: ts_word = {ts_pad, ts_pad, 2'b00, post, 2'b00, cursor};
      default: ts_word = {4{ts_pad}};
    endcase
  end

  // EIEOS runs of 00h and FFh symbols: one at 8 GT/s, two at 16 GT/s, four above
  always_comb begin
    case (pipe_rate)
      2'd0: eieos_word = 32'hFF00FF00;
      2'd1: eieos_word = 32'hFFFF0000;
      default: eieos_word = word[0] ? 32'hFFFFFFFF : 32'h00000000;
    endcase
  end

  always_comb begin
    case (block_type)
      TS1, TS2: block_word = ts_word;
      EIEOS: block_word = eieos_word;
      EIOS: block_word = 32'h66666666;
      SDS: block_word = (word == 2'd0) ? 32'h555555E1 : 32'h55555555;
      DATA: block_word = payload_valid ? payload : 32'h00000000;
      SKP: block_word = (word == 2'd3) ? 32'h000000E1 : 32'hAAAAAAAA;
      CONTROL_SKP: block_word = (word == 2'd3) ? {8'h00, margin, 8'h78} : 32'hAAAAAAAA;
      default: block_word = 32'h00000000;
    endcase
  end

  assign data = gap ? 32'h00000000 : block_word;
  assign start_block = !gap && (word == 2'd0) && (block_type != IDLE);
  assign sync_header = !start_block ? 2'b00 : (block_type == DATA) ? 2'b10 : 2'b01;
  assign data_valid = !gap;
  assign elec_idle = (block_type == IDLE);
  assign scramble = !gap && (block_type == DATA);
  assign eieos_end = !gap && (block_type == EIEOS) && (word == 2'd3);

endmodule
