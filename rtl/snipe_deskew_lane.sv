// Deskew buffer of one lane: write side, pointers and its fakeregfile_32x46.
// Words are issued to the write register on one edge and written on the next, and the
// write pointer seen by the read controller moves with the write. While the controller
// is unaligned the lane takes the first marker it writes while accept is high, and the
// read pointer stands on it, or follows the write pointer if none is held, so an aligning
// read needs no address mux. The held marker is forgotten whenever the controller is
// aligned or restarts. A dropped write holds the overflow flag until the next marker
// taken, so it can not slip past an alignment made in the same cycle.
module snipe_deskew_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_request,
  input  logic [45:0] write_word,

  input  logic        aligned,
  input  logic        restart,
  input  logic        accept,
  input  logic        read,

  output logic        has_word,
  output logic        marker_seen,
  output logic        marker_written,
  output logic        overflow,
  output logic [45:0] read_word
);

  localparam int MARKER_BIT = 36;

  logic        full;
  logic        drop;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [45:0] write_data_q;
  logic [5:0]  issue_pointer_q;
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic        write_clock;
  logic        take_marker;

  // A lane holds at most 32 unread words
  assign full = (issue_pointer_q[4:0] == read_pointer_q[4:0]) && (issue_pointer_q[5] != read_pointer_q[5]);
  assign drop = write_request & full;

  // Write register next to the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= 6'd0;
      issue_pointer_q <= 6'd0;
    end else begin
      write_enable_q <= write_request & ~full;
      if (write_request && !full) begin
        write_address_q <= issue_pointer_q;
        issue_pointer_q <= issue_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= write_word;
  end

  // Pointers seen by the read controller
  assign marker_written = write_enable_q & write_data_q[MARKER_BIT];
  assign take_marker = marker_written & accept & ~marker_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      marker_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      write_pointer_q <= issue_pointer_q;

      if (read)
        read_pointer_q <= read_pointer_q + 6'd1;
      else if (!aligned && take_marker)
        read_pointer_q <= write_address_q;
      else if (!aligned && !marker_seen)
        read_pointer_q <= write_pointer_q;

      if (aligned || restart || (drop && !read))
        marker_seen <= 1'b0;
      else if (take_marker)
        marker_seen <= 1'b1;

      if (drop)
        overflow <= 1'b1;
      else if (!aligned && take_marker)
        overflow <= 1'b0;
    end
  end

  assign has_word = (write_pointer_q != read_pointer_q);

  // Write clock gate
  // The read port stays on the free clock, because its enable is gathered
  // across the lane row in the cycle before the edge.
  snipe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable_q | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  fakeregfile_32x46 u_ram (
    .rdata_out(read_word),
    .raddr_in(read_pointer_q[4:0]),
    .ren_in(read),
    .wdata_in(write_data_q),
    .waddr_in(write_address_q[4:0]),
    .wen_in(write_enable_q),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(write_clock)
  );

endmodule
