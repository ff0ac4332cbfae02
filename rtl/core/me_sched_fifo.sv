// Scheduler FIFO

module me_sched_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [DEPTH_LOG2:0]   count
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;
  logic                from_memory;

  // refill the head register, the memory being empty when both pointers match
  assign from_memory = (!head_valid || pop) && write_pointer != read_pointer;

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    if (from_memory) head_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (from_memory) read_pointer <= read_pointer + 1'b1;
      if (!head_valid || pop) head_valid <= write_pointer != read_pointer;
      count <= count + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(pop && head_valid);
    end
  end

`ifndef SYNTHESIS
  // Every user holds its push back before the FIFO is full, so a push at DEPTH entries is an
  // error even with a pop in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst) assert (!push || count < (DEPTH_LOG2+1)'(DEPTH)) else $error("push into a full FIFO");
  end
`endif

endmodule
