// Reset synchronizer

module me_sync_reset (
  input  logic clk,
  input  logic request,
  output logic rst
);

  // Assert at once, so a domain whose clock has stopped is already in reset on
  // its first edge back, and release on this clock. The request must come
  // straight from a flip-flop.
  logic [1:0] stage;

  initial begin
    stage = '1;
    rst   = 1'b1;
  end

  always_ff @(posedge clk or posedge request)
    if (request) begin
      stage <= '1;
      rst   <= 1'b1;
    end else begin
      stage <= {stage[0], 1'b0};
      rst   <= stage[1];
    end

endmodule
