// Pipelined ZBT SRAM, 1M x 36

`timescale 1ps/1ps

module zbt_sram #(
  parameter string NAME = "sram",
  parameter int CLOCK_TO_OUT = 2500,
  parameter int OUTPUT_HOLD = 1000
) (
  input  logic        clk,
  input  logic [19:0] a,
  inout  wire  [35:0] dq,
  input  logic        ce_n, we_n, oe_n, adv_n, cen_n,
  input  logic [3:0]  bw_n
);

  logic [35:0] memory [1 << 20];

  typedef struct packed {
    logic        active;
    logic        write;
    logic [19:0] address;
    logic [3:0]  byte_enable_n;
  } operation_t;

  operation_t stage [3];
  logic [35:0] drive_data;
  logic        drive;
  int          reads, writes;

  assign dq = (drive && !oe_n) ? drive_data : 'z;

  // start with odd parity everywhere, as a powered-up part may, so a read of a word no frame wrote shows
  initial begin
    for (int i = 0; i < (1 << 20); i++) memory[i] = 36'h0_0000_0001;
    for (int i = 0; i < 3; i++) stage[i] = '0;
    drive = 1'b0;
    reads = 0;
    writes = 0;
  end

  // accept a command; read data leave after the next edge, write data are taken two edges later
  always @(posedge clk) begin
    if (!cen_n) begin
      operation_t next;
      if (!adv_n) begin
        next.active = !ce_n;
        next.write = !we_n;
        next.address = a;
        next.byte_enable_n = bw_n;
      end else begin
        next = stage[0];
        next.address[1:0] = stage[0].address[1:0] + 2'd1;
        next.byte_enable_n = bw_n;
      end

      if (stage[1].active && stage[1].write) begin
        for (int b = 0; b < 4; b++)
          if (!stage[1].byte_enable_n[b]) memory[stage[1].address][9*b +: 9] = dq[9*b +: 9];
        writes++;
      end

      if (stage[0].active && !stage[0].write) begin
        logic [35:0] value;
        value = memory[stage[0].address];
        reads++;
        fork
          begin
            #(OUTPUT_HOLD);
            drive = 1'b0;
            #(CLOCK_TO_OUT - OUTPUT_HOLD);
            drive_data = value;
            drive = 1'b1;
          end
        join_none
      end else begin
        fork
          begin
            #(OUTPUT_HOLD);
            drive = 1'b0;
          end
        join_none
      end

      stage[1] = stage[0];
      stage[0] = next;
    end
  end

  // flip one stored bit to plant a parity error
  task automatic corrupt(input logic [19:0] address, input int bit_index);
    memory[address][bit_index] = !memory[address][bit_index];
  endtask

endmodule
