// Far side of the register bridge in pclk: central registers and the lane register read port.
// An access is started once per request, its write is done and its acknowledge raised three
// cycles later, and the acknowledge is held with the read data and error until the request
// falls. Lane words are read in one
// cycle from every lane register, so a word is never split by a lane command. reg_taken is
// high from the start of an access until the request is seen low, so the port raises no
// new request while we still hold an old one.
module snipe_pclk_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  output logic         reg_taken,

  // central state
  input  logic [1:0]   pipe_rate,
  input  logic         dll_link_up,
  input  logic [1:0]   dll_link_rate,
  input  logic [2:0]   last_pattern,
  input  logic [15:0]  active_lanes,
  input  logic         aligned,
  input  logic         realign,
  input  logic         parity_error,
  input  logic         rx_delivered,
  output logic [11:0]  skp_interval,

  // lane read port
  output logic [15:0]  lane_select,
  output logic [4:0]   lane_offset,
  input  logic [511:0] lane_words       // lane i in bits 32*i+31 to 32*i
);

  // Central addresses
  localparam logic [11:0] ADDR_LINK = 12'h080;
  localparam logic [11:0] ADDR_DESKEW = 12'h081;
  localparam logic [11:0] ADDR_SKP_INTERVAL = 12'h082;
  localparam logic [11:0] ADDR_RX_WORDS = 12'h083;

  logic        request_sync;
  logic        request;
  logic        start;
  logic        lane_space;
  logic [3:0]  lane;
  logic        known;
  logic        writable;
  logic [31:0] central_word;
  logic [31:0] lane_word;

  logic        taken_q;
  logic        answer_q;
  logic        finish_q;
  logic        finish;
  logic        lane_read_q;
  logic        error_q;
  logic [31:0] central_q;
  logic        realign_event_q;
  logic        parity_event_q;
  logic [31:0] rx_words_q;
  logic [19:0] wdata_unused;

  snipe_sync u_req_sync (
    .clk,
    .d(reg_req),
    .q(request_sync)
  );

  assign request = request_sync & cfg_ready;
  assign wdata_unused = reg_wdata[31:12];
  assign start = request & ~taken_q;
  assign finish = request & finish_q;

  // Decode, lane i at 0x100 + 32*i
  assign lane_space = (reg_addr[11:10] == 2'b00) && (reg_addr[9] != reg_addr[8]);
  assign lane = {~reg_addr[8], reg_addr[7:5]};
  assign known = lane_space || (reg_addr >= ADDR_LINK && reg_addr <= ADDR_RX_WORDS);
  assign writable = (reg_addr == ADDR_DESKEW) || (reg_addr == ADDR_SKP_INTERVAL);

  always_comb begin
    case (reg_addr)
      ADDR_LINK: central_word = {active_lanes, 5'h00, last_pattern, 3'h0, dll_link_rate, dll_link_up, pipe_rate};
      ADDR_DESKEW: central_word = {29'h00000000, parity_event_q, realign_event_q, aligned};
      ADDR_SKP_INTERVAL: central_word = {20'h00000, skp_interval};
      ADDR_RX_WORDS: central_word = rx_words_q;
      default: central_word = 32'h00000000;
    endcase
  end

  // Access sequence
  // After a pclk restart the request and our view of cfg_clk can be two edges
  // old, so a write is done and the acknowledge raised no earlier than the
  // third edge after the start, with the request still high. A request still
  // high after our own reset is not started again until it has been seen low.
  // A reset or a fallen request drops the acknowledge but keeps the read data
  // and error, which the port can still take through its synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b1;
      answer_q <= 1'b0;
      finish_q <= 1'b0;
      lane_read_q <= 1'b0;
      error_q <= 1'b0;
      lane_select <= 16'h0000;
      lane_offset <= 5'd0;
      reg_ack <= 1'b0;
    end else if (!request) begin
      taken_q <= 1'b0;
      answer_q <= 1'b0;
      finish_q <= 1'b0;
      lane_read_q <= 1'b0;
      lane_select <= 16'h0000;
      reg_ack <= 1'b0;
    end else begin
      answer_q <= start;
      finish_q <= answer_q;
      if (start) begin
        taken_q <= 1'b1;
        error_q <= !known || (reg_write && !writable);
        lane_read_q <= lane_space && !reg_write;
        lane_select <= (lane_space && !reg_write) ? (16'h0001 << lane) : 16'h0000;
        lane_offset <= reg_addr[4:0];
      end
      if (answer_q) begin
        reg_error <= error_q;
        if (error_q || reg_write)
          reg_rdata <= 32'h00000000;
        else if (lane_read_q)
          reg_rdata <= lane_word;
        else
          reg_rdata <= central_q;
        lane_select <= 16'h0000;
      end
      if (finish_q)
        reg_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      central_q <= central_word;
  end

  assign reg_taken = taken_q;

  // Gather of the selected lane word
  always_comb begin
    lane_word = 32'h00000000;
    for (int index = 0; index < 16; index++)
      lane_word = lane_word | lane_words[32*index +: 32];
  end

  // Writable registers, a new event wins over its W1C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skp_interval <= 12'd370;
      realign_event_q <= 1'b0;
      parity_event_q <= 1'b0;
    end else begin
      if (finish && reg_write && reg_addr == ADDR_SKP_INTERVAL)
        skp_interval <= reg_wdata[11:0];

      if (realign)
        realign_event_q <= 1'b1;
      else if (finish && reg_write && reg_addr == ADDR_DESKEW && reg_wdata[1])
        realign_event_q <= 1'b0;

      if (parity_error)
        parity_event_q <= 1'b1;
      else if (finish && reg_write && reg_addr == ADDR_DESKEW && reg_wdata[2])
        parity_event_q <= 1'b0;
    end
  end

  // Delivered word count, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_words_q <= 32'h00000000;
    else if (rx_delivered)
      rx_words_q <= rx_words_q + 32'h00000001;
  end

endmodule
