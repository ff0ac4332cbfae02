// Level synchronizer

module me_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  initial begin
    meta = INIT;
    q    = INIT;
  end

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
