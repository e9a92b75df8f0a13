// pclk domain: lane slices, deskew, transmit input, command stage and lane registers
module snipe_pclk_core #(
  parameter int HISTORY_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,          // synchronized pclk reset, used synchronously
  input  logic         scan_en,        // test enable of the clock gates

  // other domains seen from pclk (synchronized here by the reset unit)
  input  logic         seq_ready,      // seq_clk domain out of reset
  input  logic         cfg_ready,      // cfg_clk domain out of reset

  // PIPE
  input  logic [511:0] pipe_rx_data,
  input  logic [31:0]  pipe_rx_sync_header,
  input  logic [15:0]  pipe_rx_start_block,
  input  logic [15:0]  pipe_rx_data_valid,
  input  logic [15:0]  pipe_rx_valid,
  input  logic [15:0]  pipe_rx_elec_idle,
  input  logic [47:0]  pipe_rx_status,
  output logic [511:0] pipe_tx_data,
  output logic [31:0]  pipe_tx_sync_header,
  output logic [15:0]  pipe_tx_start_block,
  output logic [15:0]  pipe_tx_data_valid,
  output logic [15:0]  pipe_tx_elec_idle,
  output logic [287:0] pipe_tx_deemph,
  output logic [1:0]   pipe_rate,

  // DLL
  output logic [511:0] dll_rx_data,
  output logic         dll_rx_valid,
  output logic         dll_rx_start_block,
  output logic         dll_rx_block_type,
  input  logic [511:0] dll_tx_data,
  input  logic         dll_tx_valid,
  output logic         dll_tx_ready,
  output logic         dll_link_up,
  output logic [1:0]   dll_link_rate,

  // lane commands from seq_clk: held bus, four-phase level request
  input  logic         cmd_req,
  input  logic [3:0]   cmd_opcode,
  input  logic [15:0]  cmd_lanes,
  input  logic [15:0]  cmd_data,
  input  logic [7:0]   cmd_arg,
  output logic         cmd_ack,        // pclk register
  output logic         cmd_taken,      // pclk register, high from capture until req is seen low

  // snapshots to seq_clk: four-phase, data held while ack is high
  input  logic         snap_req,
  input  logic [3:0]   snap_lane,
  output logic         snap_ack,       // pclk register
  output logic [63:0]  snap_data,      // pclk registers, loaded as ack rises and held until req falls

  // lane status to seq_clk: level bits, pclk registers
  output logic [191:0] lane_status,    // lane i in bits 12*i+11 to 12*i
  output logic         deskew_aligned, // pclk register

  // register access from cfg_clk: four-phase, request fields held
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,        // pclk register
  output logic [31:0]  reg_rdata,      // pclk registers, held while ack is high
  output logic         reg_error,      // pclk register: unmapped address or write to a read-only register
  output logic         reg_taken       // pclk register, high from the start of an access until req is seen low
);

  // Transmit counter and schedule
  logic [11:0]  skp_interval;
  logic         counter_gap;
  logic [1:0]   counter_word;
  logic         counter_block_start;
  logic         counter_skp;
  logic         apply;
  logic [1:0]   pipe_rate_next;
  logic [3:0]   held_opcode;
  logic [15:0]  held_lanes;
  logic [15:0]  held_data;
  logic [7:0]   held_arg;
  logic         tx_gap;
  logic [1:0]   tx_word;
  logic [63:0]  tx_type;
  logic         tx_apply;
  logic         ready_next;

  snipe_tx_counter u_tx_counter (
    .clk,
    .rst_n,
    .skp_interval,
    .gap(counter_gap),
    .word(counter_word),
    .block_start(counter_block_start),
    .skp(counter_skp)
  );

  snipe_tx_schedule u_tx_schedule (
    .clk,
    .rst_n,
    .gap(counter_gap),
    .word(counter_word),
    .block_start(counter_block_start),
    .skp(counter_skp),
    .apply,
    .cmd_opcode(held_opcode),
    .cmd_lanes(held_lanes),
    .cmd_pattern(held_arg[2:0]),
    .tx_gap,
    .tx_word,
    .tx_type,
    .tx_apply,
    .ready_next
  );

  // Commands and link outputs
  logic [15:0]  active_lanes;
  logic [2:0]   last_pattern;

  snipe_cmd_stage u_cmd_stage (
    .clk,
    .rst_n,
    .seq_ready,
    .cmd_req,
    .cmd_opcode,
    .cmd_lanes,
    .cmd_data,
    .cmd_arg,
    .cmd_ack,
    .cmd_taken,
    .block_start(counter_block_start),
    .apply,
    .held_opcode,
    .held_lanes,
    .held_data,
    .held_arg,
    .pipe_rate,
    .pipe_rate_next,
    .dll_link_up,
    .dll_link_rate,
    .active_lanes,
    .last_pattern
  );

  // Transmit input
  logic [511:0] tx_payload;
  logic         tx_payload_valid;

  snipe_tx_input u_tx_input (
    .clk,
    .rst_n,
    .dll_tx_data,
    .dll_tx_valid,
    .dll_tx_ready,
    .ready_next,
    .payload(tx_payload),
    .payload_valid(tx_payload_valid)
  );

  // Lane slices and deskew buffers
  logic [15:0]   write_request;
  logic [735:0]  write_word;
  logic [1023:0] snap_entries;
  logic [15:0]   lane_select;
  logic [4:0]    lane_offset;
  logic [511:0]  lane_words;
  logic          read;
  logic [15:0]   has_word;
  logic [47:0]   marker_kinds;
  logic [2:0]    read_kind;
  logic [15:0]   marker_written;
  logic [15:0]   overflow;
  logic          restart;
  logic          accept;
  logic [735:0]  read_words;
  logic [15:0]   read_marker;

  for (genvar i = 0; i < 16; i++) begin : u_lane
    snipe_lane #(
      .LANE(i),
      .HISTORY_DEPTH(HISTORY_DEPTH)
    ) u_slice (
      .clk,
      .rst_n,
      .pipe_rx_data(pipe_rx_data[32*i +: 32]),
      .pipe_rx_sync_header(pipe_rx_sync_header[2*i +: 2]),
      .pipe_rx_start_block(pipe_rx_start_block[i]),
      .pipe_rx_data_valid(pipe_rx_data_valid[i]),
      .pipe_rx_valid(pipe_rx_valid[i]),
      .pipe_rx_elec_idle(pipe_rx_elec_idle[i]),
      .pipe_rx_status(pipe_rx_status[3*i +: 3]),
      .pipe_tx_data(pipe_tx_data[32*i +: 32]),
      .pipe_tx_sync_header(pipe_tx_sync_header[2*i +: 2]),
      .pipe_tx_start_block(pipe_tx_start_block[i]),
      .pipe_tx_data_valid(pipe_tx_data_valid[i]),
      .pipe_tx_elec_idle(pipe_tx_elec_idle[i]),
      .pipe_tx_deemph(pipe_tx_deemph[18*i +: 18]),
      .write_request(write_request[i]),
      .write_word(write_word[46*i +: 46]),
      .tx_gap,
      .tx_word,
      .tx_type(tx_type[4*i +: 4]),
      .pipe_rate(pipe_rate_next),
      .tx_apply,
      .cmd_opcode(held_opcode),
      .cmd_select(held_lanes[i]),
      .cmd_data(held_data),
      .cmd_arg(held_arg),
      .tx_payload(tx_payload[32*i +: 32]),
      .tx_payload_valid,
      .status(lane_status[12*i +: 12]),
      .snap_entry(snap_entries[64*i +: 64]),
      .read_select(lane_select[i]),
      .read_offset(lane_offset),
      .read_word(lane_words[32*i +: 32])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : u_deskew_lane
    snipe_deskew_lane u_buffer (
      .clk,
      .rst_n,
      .scan_en,
      .write_request(write_request[i]),
      .write_word(write_word[46*i +: 46]),
      .aligned(deskew_aligned),
      .restart,
      .accept,
      .read,
      .read_kind,
      .has_word(has_word[i]),
      .marker_kinds(marker_kinds[3*i +: 3]),
      .marker_written(marker_written[i]),
      .overflow(overflow[i]),
      .read_word(read_words[46*i +: 46])
    );

    assign read_marker[i] = read_words[46*i + 36];
  end

  // Deskew read controller and output register
  logic deliver;
  logic deliver_valid;
  logic realign;
  logic parity_error;

  snipe_deskew_ctrl u_deskew_ctrl (
    .clk,
    .rst_n,
    .active(active_lanes),
    .has_word,
    .marker_kinds,
    .marker_written,
    .overflow,
    .read_marker,
    .read,
    .read_kind,
    .aligned(deskew_aligned),
    .restart,
    .accept,
    .deliver,
    .deliver_valid,
    .realign
  );

  snipe_rx_output u_rx_output (
    .clk,
    .rst_n,
    .read_words,
    .active(active_lanes),
    .deliver,
    .deliver_valid,
    .dll_rx_data,
    .dll_rx_valid,
    .dll_rx_start_block,
    .dll_rx_block_type,
    .parity_error
  );

  // Snapshots
  snipe_snap_stage u_snap_stage (
    .clk,
    .rst_n,
    .seq_ready,
    .snap_req,
    .snap_lane,
    .snap_ack,
    .snap_data,
    .entries(snap_entries)
  );

  // Pclk registers
  snipe_pclk_regs u_regs (
    .clk,
    .rst_n,
    .cfg_ready,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .reg_error,
    .reg_taken,
    .pipe_rate,
    .dll_link_up,
    .dll_link_rate,
    .last_pattern,
    .active_lanes,
    .aligned(deskew_aligned),
    .realign,
    .parity_error,
    .rx_delivered(dll_rx_valid),
    .skp_interval,
    .lane_select,
    .lane_offset,
    .lane_words
  );

endmodule
