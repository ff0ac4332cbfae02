// Register stage

module me_skid #(
  parameter int WIDTH = 8,
  parameter bit SKID  = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (SKID) begin : g_skid

    // The spare entry takes the beat already sent when the output stalls. This lets the
    // ready toward the sender come straight from a flip-flop.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    assign in_ready = !spare_valid;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
      end else if (!out_valid || out_ready) begin
        out_valid   <= spare_valid || in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!out_valid || out_ready) out_data <= spare_valid ? spare_data : in_data;
      if (!spare_valid) spare_data <= in_data;
    end

  end else begin : g_plain

    // No ready, the receiver takes every beat.
    assign in_ready = 1'b1;

    always_ff @(posedge clk) begin
      if (rst || clear) out_valid <= 1'b0;
      else out_valid <= in_valid;
      out_data <= in_data;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_ready = out_ready;

  end

endmodule
