// Lane slice: receive pipeline, parser, history, status, command receiver and transmit pipeline.
// Receive words pass the PIPE input register, the descrambler and the parser, which hands
// the deskew write word to the lane's buffer. Transmit words are built from the block type
// given by the common schedule, scrambled and registered at the PIPE outputs.
module snipe_lane #(
  parameter int LANE = 0,
  parameter int HISTORY_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // PIPE receive
  input  logic [31:0] pipe_rx_data,
  input  logic [1:0]  pipe_rx_sync_header,
  input  logic        pipe_rx_start_block,
  input  logic        pipe_rx_data_valid,
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_elec_idle,
  input  logic [2:0]  pipe_rx_status,

  // PIPE transmit
  output logic [31:0] pipe_tx_data,
  output logic [1:0]  pipe_tx_sync_header,
  output logic        pipe_tx_start_block,
  output logic        pipe_tx_data_valid,
  output logic        pipe_tx_elec_idle,
  output logic [17:0] pipe_tx_deemph,

  // deskew write
  output logic        write_request,
  output logic [45:0] write_word,

  // common transmit timing and held command
  input  logic        tx_gap,
  input  logic [1:0]  tx_word,
  input  logic [3:0]  tx_type,
  input  logic [1:0]  pipe_rate,
  input  logic        tx_apply,
  input  logic [3:0]  cmd_opcode,
  input  logic        cmd_select,
  input  logic [15:0] cmd_data,
  input  logic [7:0]  cmd_arg,

  // transmit payload
  input  logic [31:0] tx_payload,
  input  logic        tx_payload_valid,

  // status, snapshot and register read
  output logic [11:0] status,
  output logic [63:0] snap_entry,
  input  logic        read_select,
  input  logic [4:0]  read_offset,
  output logic [31:0] read_word
);

  localparam int SEED_INDEX = LANE % 8;
  localparam logic [22:0] SEED = (SEED_INDEX == 0) ? 23'h1DBFBC :
                                 (SEED_INDEX == 1) ? 23'h0607BB :
                                 (SEED_INDEX == 2) ? 23'h1EC760 :
                                 (SEED_INDEX == 3) ? 23'h18C0DB :
                                 (SEED_INDEX == 4) ? 23'h010F12 :
                                 (SEED_INDEX == 5) ? 23'h19CFC9 :
                                 (SEED_INDEX == 6) ? 23'h0277CE : 23'h1BB807;

  // Input register
  logic [31:0] in_data;
  logic [1:0]  in_sync_header;
  logic        in_start_block;
  logic        in_data_valid;
  logic        in_valid;
  logic        in_elec_idle;
  logic [2:0]  in_status;

  snipe_rx_input u_rx_input (
    .clk,
    .rst_n,
    .pipe_data(pipe_rx_data),
    .pipe_sync_header(pipe_rx_sync_header),
    .pipe_start_block(pipe_rx_start_block),
    .pipe_data_valid(pipe_rx_data_valid),
    .pipe_valid(pipe_rx_valid),
    .pipe_elec_idle(pipe_rx_elec_idle),
    .pipe_status(pipe_rx_status),
    .data(in_data),
    .sync_header(in_sync_header),
    .start_block(in_start_block),
    .data_valid(in_data_valid),
    .valid(in_valid),
    .elec_idle(in_elec_idle),
    .status(in_status)
  );

  // Descramble
  logic        rx_taken;
  logic [31:0] rx_data;
  logic [1:0]  rx_block_header;
  logic        rx_block_start;
  logic [2:0]  rx_word_index;
  logic [5:0]  rx_kind;
  logic        rx_sync_ok;
  logic        rx_sync_error;
  logic        rx_elec_idle;
  logic        rx_phy_error;

  snipe_rx_descramble #(
    .SEED(SEED)
  ) u_descramble (
    .clk,
    .rst_n,
    .in_data,
    .in_sync_header,
    .in_start_block,
    .in_data_valid,
    .in_valid,
    .in_elec_idle,
    .in_status,
    .taken(rx_taken),
    .data(rx_data),
    .block_header(rx_block_header),
    .block_start(rx_block_start),
    .word_index(rx_word_index),
    .kind(rx_kind),
    .sync_ok(rx_sync_ok),
    .sync_error(rx_sync_error),
    .elec_idle(rx_elec_idle),
    .phy_error(rx_phy_error)
  );

  // Parse
  logic        push;
  logic [75:0] entry;
  logic        data_start;

  snipe_os_parser u_parser (
    .clk,
    .rst_n,
    .taken(rx_taken),
    .data(rx_data),
    .block_header(rx_block_header),
    .block_start(rx_block_start),
    .word_index(rx_word_index),
    .kind(rx_kind),
    .push,
    .entry,
    .data_start,
    .write_request,
    .write_word
  );

  // History
  logic [HISTORY_DEPTH*76-1:0] entries;
  logic [3:0]                  count;

  snipe_lane_history #(
    .HISTORY_DEPTH(HISTORY_DEPTH)
  ) u_history (
    .clk,
    .rst_n,
    .push,
    .entry,
    .entries,
    .count
  );

  // Command receiver
  logic        build_gap;
  logic [1:0]  build_word;
  logic [3:0]  build_type;
  logic [11:0] status_clear;
  logic [5:0]  pre;
  logic [5:0]  post;
  logic [3:0]  preset;
  logic [5:0]  cursor;
  logic [7:0]  link;
  logic [7:0]  n_fts;
  logic [7:0]  rate;
  logic [7:0]  control;
  logic [1:0]  eq_control;
  logic [15:0] margin;

  snipe_cmd_receiver u_cmd_receiver (
    .clk,
    .rst_n,
    .tx_gap,
    .tx_word,
    .tx_type,
    .tx_apply,
    .cmd_opcode,
    .cmd_select,
    .cmd_data,
    .cmd_arg,
    .build_gap,
    .build_word,
    .build_type,
    .status_clear,
    .pre,
    .post,
    .preset,
    .cursor,
    .link,
    .n_fts,
    .rate,
    .control,
    .eq_control,
    .margin
  );

  // Status and error counters
  logic [15:0] sync_errors;
  logic [15:0] phy_errors;

  snipe_lane_status u_status (
    .clk,
    .rst_n,
    .push,
    .entry_type(entry[3:0]),
    .entry_link(entry[11:4]),
    .entry_speed_change(entry[35]),
    .entry_eq_control(entry[45:44]),
    .data_start,
    .sync_ok(rx_sync_ok),
    .sync_error(rx_sync_error),
    .elec_idle(rx_elec_idle),
    .phy_error(rx_phy_error),
    .clear(status_clear),
    .own_link(link),
    .status,
    .sync_errors,
    .phy_errors
  );

  // Newest entry as {rate, lane, link, 4'b0, type, symbols 6 to 9}
  assign snap_entry = {entries[35:28], entries[19:4], 4'h0, entries[3:0], entries[75:44]};

  snipe_lane_regs #(
    .HISTORY_DEPTH(HISTORY_DEPTH)
  ) u_lane_regs (
    .select(read_select),
    .offset(read_offset),
    .status,
    .sync_errors,
    .phy_errors,
    .pre,
    .post,
    .preset,
    .cursor,
    .link,
    .n_fts,
    .rate,
    .control,
    .count,
    .entries,
    .read_word
  );

  // Transmit build and scramble
  logic [31:0] build_data;
  logic [1:0]  build_sync_header;
  logic        build_start_block;
  logic        build_data_valid;
  logic        build_elec_idle;
  logic        build_scramble;
  logic        build_eieos_end;
  logic [31:0] scrambled;

  snipe_tx_builder #(
    .LANE_NUMBER(8'(LANE))
  ) u_tx_builder (
    .gap(build_gap),
    .word(build_word),
    .block_type(build_type),
    .pipe_rate,
    .pre,
    .post,
    .preset,
    .cursor,
    .link,
    .n_fts,
    .rate,
    .control,
    .eq_control,
    .margin,
    .payload(tx_payload),
    .payload_valid(tx_payload_valid),
    .data(build_data),
    .sync_header(build_sync_header),
    .start_block(build_start_block),
    .data_valid(build_data_valid),
    .elec_idle(build_elec_idle),
    .scramble(build_scramble),
    .eieos_end(build_eieos_end)
  );

  snipe_scrambler #(
    .SEED(SEED)
  ) u_scrambler (
    .clk,
    .rst_n,
    .in_data(build_data),
    .scramble(build_scramble),
    .reseed(build_eieos_end),
    .out_data(scrambled)
  );

  snipe_tx_output u_tx_output (
    .clk,
    .rst_n,
    .data(scrambled),
    .sync_header(build_sync_header),
    .start_block(build_start_block),
    .data_valid(build_data_valid),
    .elec_idle(build_elec_idle),
    .deemph({post, cursor, pre}),
    .pipe_data(pipe_tx_data),
    .pipe_sync_header(pipe_tx_sync_header),
    .pipe_start_block(pipe_tx_start_block),
    .pipe_data_valid(pipe_tx_data_valid),
    .pipe_elec_idle(pipe_tx_elec_idle),
    .pipe_deemph(pipe_tx_deemph)
  );

endmodule
