// Small designs for the primitive model check

// 128-bit store read every cycle, as in me_store
module check_wide (
  input  logic         clk,
  input  logic         write,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data
);
  logic [127:0] cells [512];

  always_ff @(posedge clk) begin
    if (write) cells[write_address] <= write_data;
    read_data <= cells[read_address];
  end
endmodule

// 16-bit memory with a read enable
module check_narrow (
  input  logic        clk,
  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [15:0] read_data
);
  logic [15:0] cells [1024];

  always_ff @(posedge clk) begin
    if (write) cells[write_address] <= write_data;
    if (read) read_data <= cells[read_address];
  end
endmodule

// byte lanes
module check_bytes (
  input  logic        clk,
  input  logic [3:0]  write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);
  logic [31:0] cells [512];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      if (write[i]) cells[write_address][8*i +: 8] <= write_data[8*i +: 8];
    read_data <= cells[read_address];
  end
endmodule

// write and read on their own clocks, as in a crossing FIFO
module check_two_clocks (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);
  logic [35:0] cells [512];

  always_ff @(posedge write_clk)
    if (write) cells[write_address] <= write_data;

  always_ff @(posedge read_clk)
    read_data <= cells[read_address];
endmodule

// unsigned, signed, constant and mixed products
module check_multiply (
  input  logic [15:0]        a,
  input  logic [11:0]        b,
  input  logic signed [15:0] c,
  input  logic signed [9:0]  d,
  input  logic [10:0]        e,
  input  logic signed [8:0]  f,
  input  logic [7:0]         g,
  output logic [27:0]        unsigned_product,
  output logic signed [25:0] signed_product,
  output logic [20:0]        constant_product,
  output logic signed [17:0] mixed_product
);
  assign unsigned_product = a * b;
  assign signed_product = c * d;
  assign constant_product = e * 11'd480;
  assign mixed_product = f * $signed({1'b0, g});
endmodule
