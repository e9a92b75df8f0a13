// Reset synchronizer with release report
module snipe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync,
  output logic released
);

  logic stage1_q;
  logic stage2_q;
  logic released_q;

  // Assertion needs no clock, so a domain whose clock is stopped still reads
  // as in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q   <= 1'b0;
      stage2_q   <= 1'b0;
      released_q <= 1'b0;
    end else begin
      stage1_q   <= 1'b1;
      stage2_q   <= stage1_q;
      released_q <= stage2_q;
    end
  end

  assign rst_n_sync = stage2_q;
  assign released = released_q;

endmodule
