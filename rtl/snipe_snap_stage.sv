// Snapshot stage: copies the newest history entry of one lane and holds it until the request falls.
// The acknowledge rises with the copy and falls once the request is seen low, so it also tells
// the sequencer that we still hold a request from before its reset. It resets high, so a
// request still high after our own reset is not copied again until it has been seen low.
module snipe_snap_stage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          seq_ready,

  input  logic          snap_req,
  input  logic [3:0]    snap_lane,
  output logic          snap_ack,
  output logic [63:0]   snap_data,

  input  logic [1023:0] entries          // lane i in bits 64*i+63 to 64*i
);

  logic request_sync;
  logic request;

  snipe_sync u_req_sync (
    .clk,
    .d(snap_req),
    .q(request_sync)
  );

  assign request = request_sync & seq_ready;

  // Copy and acknowledge
  always_ff @(posedge clk) begin
    if (request && !snap_ack)
      snap_data <= entries[64*snap_lane +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      snap_ack <= 1'b1;
    else
      snap_ack <= request;
  end

endmodule
