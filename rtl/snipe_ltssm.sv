// Snipe-LTSSM top: link-training sequencer and 16-lane ordered-set layer
module snipe_ltssm #(
  parameter int HISTORY_DEPTH = 2
) (
  // clocks and resets
  input  logic         seq_clk,
  input  logic         pclk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         seq_rst_n,
  input  logic         pclk_rst_n,
  input  logic         cfg_rst_n,

  // PIPE receive
  input  logic [511:0] pipe_rx_data,
  input  logic [31:0]  pipe_rx_sync_header,
  input  logic [15:0]  pipe_rx_start_block,
  input  logic [15:0]  pipe_rx_data_valid,
  input  logic [15:0]  pipe_rx_valid,
  input  logic [15:0]  pipe_rx_elec_idle,
  input  logic [47:0]  pipe_rx_status,

  // PIPE transmit
  output logic [511:0] pipe_tx_data,
  output logic [31:0]  pipe_tx_sync_header,
  output logic [15:0]  pipe_tx_start_block,
  output logic [15:0]  pipe_tx_data_valid,
  output logic [15:0]  pipe_tx_elec_idle,
  output logic [287:0] pipe_tx_deemph,
  output logic [1:0]   pipe_rate,

  // data link layer
  output logic [511:0] dll_rx_data,
  output logic         dll_rx_valid,
  output logic         dll_rx_start_block,
  output logic         dll_rx_block_type,
  input  logic [511:0] dll_tx_data,
  input  logic         dll_tx_valid,
  output logic         dll_tx_ready,
  output logic         dll_link_up,
  output logic [1:0]   dll_link_rate,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_at_speed,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  logic         seq_clock;
  logic         pclk_clock;
  logic         cfg_clock;
  logic         seq_reset_n;
  logic         pclk_reset_n;
  logic         cfg_reset_n;
  logic         seq_pclk_ready;
  logic         seq_cfg_ready;
  logic         pclk_seq_ready;
  logic         pclk_cfg_ready;
  logic         cfg_seq_ready;
  logic         cfg_pclk_ready;

  logic         seq_req;
  logic         seq_write;
  logic [11:0]  seq_addr;
  logic [31:0]  seq_wdata;
  logic         seq_ack;
  logic [31:0]  seq_rdata;
  logic         seq_error;

  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         reg_taken;

  logic         cmd_req;
  logic [3:0]   cmd_opcode;
  logic [15:0]  cmd_lanes;
  logic [15:0]  cmd_data;
  logic [7:0]   cmd_arg;
  logic         cmd_ack;
  logic         cmd_taken;
  logic         snap_req;
  logic [3:0]   snap_lane;
  logic         snap_ack;
  logic [63:0]  snap_data;
  logic [191:0] lane_status;
  logic         deskew_aligned;

  logic [63:0]  cond;
  logic         cmd_ack_sync;
  logic         cmd_taken_sync;
  logic         snap_ack_sync;
  logic [15:0]  status_lanes;
  logic [15:0]  active_lanes;
  logic [15:0]  cond_lanes;
  logic [3:0]   timer_expired_next;
  logic [3:0]   flags_next;
  logic         count_zero_next;
  logic         cmd_busy_next;
  logic         snap_done_next;
  logic [3:0]   status_select;

  logic         results_seq_write;
  logic [7:0]   results_seq_addr;
  logic [31:0]  results_seq_wdata;
  logic         results_port_access;
  logic         results_port_write;
  logic [7:0]   results_port_addr;
  logic [31:0]  results_port_wdata;
  logic         results_port_done;
  logic         results_port_error;
  logic [31:0]  results_port_rdata;

  logic         unused_scan_in;

  // Clocks and resets
  snipe_clocks u_clocks (
    .seq_clk         (seq_clk),
    .pclk            (pclk),
    .cfg_clk         (cfg_clk),
    .scan_clk        (scan_clk),
    .seq_rst_n       (seq_rst_n),
    .pclk_rst_n      (pclk_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_at_speed   (test_at_speed),
    .seq_clk_out     (seq_clock),
    .pclk_out        (pclk_clock),
    .cfg_clk_out     (cfg_clock),
    .seq_rst_n_sync  (seq_reset_n),
    .pclk_rst_n_sync (pclk_reset_n),
    .cfg_rst_n_sync  (cfg_reset_n),
    .seq_pclk_ready  (seq_pclk_ready),
    .seq_cfg_ready   (seq_cfg_ready),
    .pclk_seq_ready  (pclk_seq_ready),
    .pclk_cfg_ready  (pclk_cfg_ready),
    .cfg_seq_ready   (cfg_seq_ready),
    .cfg_pclk_ready  (cfg_pclk_ready)
  );

  // Register port
  snipe_regport u_regport (
    .clk        (cfg_clock),
    .rst_n      (cfg_reset_n),
    .seq_ready  (cfg_seq_ready),
    .pclk_ready (cfg_pclk_ready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error),
    .seq_req    (seq_req),
    .seq_write  (seq_write),
    .seq_addr   (seq_addr),
    .seq_wdata  (seq_wdata),
    .seq_ack    (seq_ack),
    .seq_rdata  (seq_rdata),
    .seq_error  (seq_error),
    .pclk_req   (reg_req),
    .pclk_write (reg_write),
    .pclk_addr  (reg_addr),
    .pclk_wdata (reg_wdata),
    .pclk_ack   (reg_ack),
    .pclk_rdata (reg_rdata),
    .pclk_error (reg_error),
    .pclk_taken (reg_taken)
  );

  // Sequencer
  snipe_sequencer u_sequencer (
    .clk                 (seq_clock),
    .rst_n               (seq_reset_n),
    .pclk_ready          (seq_pclk_ready),
    .cfg_ready           (seq_cfg_ready),
    .cond                (cond),
    .cmd_ack_sync        (cmd_ack_sync),
    .cmd_taken_sync      (cmd_taken_sync),
    .snap_ack_sync       (snap_ack_sync),
    .status_lanes        (status_lanes),
    .active_lanes        (active_lanes),
    .cond_lanes          (cond_lanes),
    .timer_expired_next  (timer_expired_next),
    .flags_next          (flags_next),
    .count_zero_next     (count_zero_next),
    .cmd_busy_next       (cmd_busy_next),
    .snap_done_next      (snap_done_next),
    .status_select       (status_select),
    .cmd_req             (cmd_req),
    .cmd_opcode          (cmd_opcode),
    .cmd_lanes           (cmd_lanes),
    .cmd_data            (cmd_data),
    .cmd_arg             (cmd_arg),
    .snap_req            (snap_req),
    .snap_lane           (snap_lane),
    .snap_data           (snap_data),
    .bridge_req          (seq_req),
    .bridge_write        (seq_write),
    .bridge_addr         (seq_addr),
    .bridge_wdata        (seq_wdata),
    .bridge_ack          (seq_ack),
    .bridge_rdata        (seq_rdata),
    .bridge_error        (seq_error),
    .results_seq_write   (results_seq_write),
    .results_seq_addr    (results_seq_addr),
    .results_seq_wdata   (results_seq_wdata),
    .results_port_access (results_port_access),
    .results_port_write  (results_port_write),
    .results_port_addr   (results_port_addr),
    .results_port_wdata  (results_port_wdata),
    .results_port_done   (results_port_done),
    .results_port_error  (results_port_error),
    .results_port_rdata  (results_port_rdata)
  );

  snipe_condition u_condition (
    .clk                (seq_clock),
    .rst_n              (seq_reset_n),
    .pclk_ready         (seq_pclk_ready),
    .lane_status        (lane_status),
    .deskew_aligned     (deskew_aligned),
    .cmd_ack            (cmd_ack),
    .cmd_taken          (cmd_taken),
    .snap_ack           (snap_ack),
    .active_lanes       (active_lanes),
    .cond_lanes         (cond_lanes),
    .timer_expired_next (timer_expired_next),
    .flags_next         (flags_next),
    .count_zero_next    (count_zero_next),
    .cmd_busy_next      (cmd_busy_next),
    .snap_done_next     (snap_done_next),
    .status_select      (status_select),
    .cond               (cond),
    .cmd_ack_sync       (cmd_ack_sync),
    .cmd_taken_sync     (cmd_taken_sync),
    .snap_ack_sync      (snap_ack_sync),
    .status_lanes       (status_lanes)
  );

  snipe_results u_results (
    .clk         (seq_clock),
    .rst_n       (seq_reset_n),
    .scan_en     (scan_en),
    .seq_write   (results_seq_write),
    .seq_addr    (results_seq_addr),
    .seq_wdata   (results_seq_wdata),
    .port_access (results_port_access),
    .port_write  (results_port_write),
    .port_addr   (results_port_addr),
    .port_wdata  (results_port_wdata),
    .port_done   (results_port_done),
    .port_error  (results_port_error),
    .port_rdata  (results_port_rdata)
  );

  // pclk domain
  snipe_pclk_core #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_pclk_core (
    .clk                 (pclk_clock),
    .rst_n               (pclk_reset_n),
    .scan_en             (scan_en),
    .seq_ready           (pclk_seq_ready),
    .cfg_ready           (pclk_cfg_ready),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .pipe_rx_status      (pipe_rx_status),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_tx_deemph      (pipe_tx_deemph),
    .pipe_rate           (pipe_rate),
    .dll_rx_data         (dll_rx_data),
    .dll_rx_valid        (dll_rx_valid),
    .dll_rx_start_block  (dll_rx_start_block),
    .dll_rx_block_type   (dll_rx_block_type),
    .dll_tx_data         (dll_tx_data),
    .dll_tx_valid        (dll_tx_valid),
    .dll_tx_ready        (dll_tx_ready),
    .dll_link_up         (dll_link_up),
    .dll_link_rate       (dll_link_rate),
    .cmd_req             (cmd_req),
    .cmd_opcode          (cmd_opcode),
    .cmd_lanes           (cmd_lanes),
    .cmd_data            (cmd_data),
    .cmd_arg             (cmd_arg),
    .cmd_ack             (cmd_ack),
    .cmd_taken           (cmd_taken),
    .snap_req            (snap_req),
    .snap_lane           (snap_lane),
    .snap_ack            (snap_ack),
    .snap_data           (snap_data),
    .lane_status         (lane_status),
    .deskew_aligned      (deskew_aligned),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .reg_taken           (reg_taken)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
