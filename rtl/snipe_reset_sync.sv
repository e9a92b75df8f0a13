// Reset synchronizer with release report
module snipe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync,
  output logic released
);

  logic [STAGES-1:0] stage_q;
  logic              released_q;

  // Assertion needs no clock, so a domain whose clock is stopped still reads
  // as in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q    <= '0;
      released_q <= 1'b0;
    end else begin
      stage_q    <= {stage_q[STAGES-2:0], 1'b1};
      released_q <= stage_q[STAGES-1];
    end
  end

  assign rst_n_sync = stage_q[STAGES-1];
  assign released = released_q;

endmodule
