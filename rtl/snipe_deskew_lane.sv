// Deskew buffer of one lane: write side, pointers and its fakeregfile_32x46.
// Words are issued to the write register on one edge and written on the next, and the
// write pointer seen by the read controller moves with the write. While the controller
// is unaligned the lane notes, while accept is high, the first marker it writes and the
// first later one of another kind (EIEOS, SDS or other). The read pointer stands on the
// first, or follows the write pointer if none is noted, and the aligning read takes the
// second instead when the controller picks its kind. Noted markers are forgotten whenever
// the controller is aligned or restarts. A dropped write holds the overflow flag until the
// next first marker, so it can not slip past an alignment made in the same cycle.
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
  input  logic [2:0]  read_kind,

  output logic        has_word,
  output logic [2:0]  marker_kinds,
  output logic        marker_written,
  output logic        overflow,
  output logic [45:0] read_word
);

  localparam int MARKER_BIT = 36;
  localparam int EIEOS_BIT = 39;
  localparam int SDS_BIT = 41;

  logic        full;
  logic        drop;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [45:0] write_data_q;
  logic [5:0]  issue_pointer_q;
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic        write_clock;
  logic [2:0]  written_kind;
  logic        marker_seen;
  logic        take_first;
  logic        take_second;
  logic [2:0]  first_kind_q;
  logic [2:0]  second_kind_q;
  logic [5:0]  second_pointer_q;
  logic [5:0]  read_address;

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

  // Noted markers
  // Kinds are one-hot: EIEOS, SDS, other (the first word after a SKP of any
  // other block).
  assign marker_written = write_enable_q & write_data_q[MARKER_BIT];
  assign written_kind = {~write_data_q[EIEOS_BIT] & ~write_data_q[SDS_BIT], write_data_q[SDS_BIT], write_data_q[EIEOS_BIT]};
  assign marker_seen = (first_kind_q != 3'b000);
  assign take_first = marker_written & accept & ~marker_seen;
  assign take_second = marker_written & accept & marker_seen & (second_kind_q == 3'b000) & (written_kind != first_kind_q);
  assign marker_kinds = first_kind_q | second_kind_q;

  // The aligning read starts from the noted marker of the chosen kind
  assign read_address = ((read_kind & second_kind_q) != 3'b000) ? second_pointer_q : read_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      first_kind_q <= 3'b000;
      second_kind_q <= 3'b000;
      overflow <= 1'b0;
    end else begin
      write_pointer_q <= issue_pointer_q;

      if (read)
        read_pointer_q <= read_address + 6'd1;
      else if (!aligned && take_first)
        read_pointer_q <= write_address_q;
      else if (!aligned && !marker_seen)
        read_pointer_q <= write_pointer_q;

      if (aligned || restart || (drop && !read)) begin
        first_kind_q <= 3'b000;
        second_kind_q <= 3'b000;
      end else if (take_first) begin
        first_kind_q <= written_kind;
      end else if (take_second) begin
        second_kind_q <= written_kind;
      end

      if (drop)
        overflow <= 1'b1;
      else if (!aligned && take_first)
        overflow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_second)
      second_pointer_q <= write_address_q;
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
    .raddr_in(read_address[4:0]),
    .ren_in(read),
    .wdata_in(write_data_q),
    .waddr_in(write_address_q[4:0]),
    .wen_in(write_enable_q),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(write_clock)
  );

endmodule
