// Pyramid levels L1 and L2

module me_pyramid
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_abort,

  output logic        l1_valid,
  output logic [15:0] l1_data,
  output logic        l1_sof,
  output logic        l1_eol,
  output logic        l1_eof,
  output logic        l1_abort,

  output logic        l2_valid,
  output logic [15:0] l2_data,
  output logic        l2_sof,
  output logic        l2_eol,
  output logic        l2_eof,
  output logic        l2_abort
);

  localparam int TOP_HP   = (TOP_H + 15) / 16 * 16;
  localparam int PAIRS    = TOP_W / 2;
  localparam int L1_BEATS = TOP_W / 4;
  localparam int XW       = $clog2(PAIRS);
  localparam int JW       = $clog2(L1_BEATS);

  // track the input position
  logic [XW-1:0] count_x, top_x;
  logic [10:0]   count_y, top_y;
  logic          pixel_beat;

  assign pixel_beat = in_valid && !in_abort;
  assign top_x      = in_sof ? '0 : count_x;
  assign top_y      = in_sof ? '0 : count_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_x <= '0;
      count_y <= '0;
    end else if (in_valid && in_abort) begin
      count_x <= '0;
      count_y <= '0;
    end else if (pixel_beat) begin
      if (in_eof) begin
        count_x <= '0;
        count_y <= '0;
      end else if (in_eol) begin
        count_x <= '0;
        count_y <= top_y + 1'b1;
      end else begin
        count_x <= top_x + 1'b1;
      end
    end
  end

  // sum pairs of even top lines
  (* no_rw_check *) logic [8:0] top_sums [PAIRS];
  logic [8:0] top_sum_read;

  always_ff @(posedge clk) begin
    if (pixel_beat && !top_y[0]) top_sums[top_x] <= {1'b0, in_data[7:0]} + {1'b0, in_data[15:8]};
    top_sum_read <= top_sums[top_x];
  end

  // register stage 1
  logic          s1_pixel, s1_abort, s1_restart;
  logic [8:0]    s1_sum;
  logic [XW-1:0] s1_x;
  logic [10:0]   s1_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_pixel   <= 1'b0;
      s1_abort   <= 1'b0;
      s1_restart <= 1'b0;
    end else begin
      s1_pixel   <= pixel_beat && top_y[0];
      s1_abort   <= in_valid && in_abort;
      s1_restart <= pixel_beat && in_sof;
    end
    s1_sum <= {1'b0, in_data[7:0]} + {1'b0, in_data[15:8]};
    s1_x   <= top_x;
    s1_y   <= top_y;
  end

  // average and pack L1
  logic [9:0] l1_total;
  logic [7:0] l1_pixel, l1_held;
  logic       l1_active;
  logic       l1_last_pair;

  assign l1_total     = {1'b0, top_sum_read} + {1'b0, s1_sum} + 10'd2;
  assign l1_pixel     = 8'(l1_total >> 2);
  assign l1_last_pair = s1_x == XW'(PAIRS - 1);

  always_ff @(posedge clk) begin
    if (s1_pixel && !s1_x[0]) l1_held <= l1_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid  <= 1'b0;
      l1_abort  <= 1'b0;
      l1_sof    <= 1'b0;
      l1_eol    <= 1'b0;
      l1_eof    <= 1'b0;
      l1_active <= 1'b0;
    end else begin
      l1_valid <= 1'b0;
      l1_abort <= 1'b0;
      l1_sof   <= 1'b0;
      l1_eol   <= 1'b0;
      l1_eof   <= 1'b0;

      // A new frame inside a frame ends the partial L1 picture first.
      if (s1_abort || s1_restart && l1_active) begin
        l1_valid  <= 1'b1;
        l1_abort  <= 1'b1;
        l1_active <= 1'b0;
      end else if (s1_pixel && s1_x[0]) begin
        l1_valid <= 1'b1;
        l1_sof   <= s1_y == 11'd1 && s1_x == XW'(1);
        l1_eol   <= l1_last_pair;
        l1_eof   <= l1_last_pair && s1_y == 11'(TOP_HP - 1);
        if (s1_y == 11'd1 && s1_x == XW'(1)) l1_active <= 1'b1;
        else if (l1_last_pair && s1_y == 11'(TOP_HP - 1)) l1_active <= 1'b0;
      end
    end
    l1_data <= {l1_pixel, l1_held};
  end

  // carry the L1 position
  logic [JW-1:0] l1_j;
  logic [9:0]    l1_y;
  logic          l1_restart;

  always_ff @(posedge clk) begin
    l1_j       <= JW'(s1_x >> 1);
    l1_y       <= s1_y[10:1];
    l1_restart <= !rst && s1_restart;
  end

  // sum pairs of even L1 lines
  (* no_rw_check *) logic [8:0] l1_sums [L1_BEATS];
  logic [8:0] l1_sum_read;
  logic       l1_pixel_beat;

  assign l1_pixel_beat = l1_valid && !l1_abort;

  always_ff @(posedge clk) begin
    if (l1_pixel_beat && !l1_y[0]) l1_sums[l1_j] <= {1'b0, l1_data[7:0]} + {1'b0, l1_data[15:8]};
    l1_sum_read <= l1_sums[l1_j];
  end

  // register stage 3
  logic          s3_pixel, s3_abort, s3_restart;
  logic [8:0]    s3_sum;
  logic [JW-1:0] s3_j;
  logic [9:0]    s3_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_pixel   <= 1'b0;
      s3_abort   <= 1'b0;
      s3_restart <= 1'b0;
    end else begin
      s3_pixel   <= l1_pixel_beat && l1_y[0];
      s3_abort   <= l1_valid && l1_abort;
      s3_restart <= l1_restart;
    end
    s3_sum <= {1'b0, l1_data[7:0]} + {1'b0, l1_data[15:8]};
    s3_j   <= l1_j;
    s3_y   <= l1_y;
  end

  // average and pack L2
  logic [9:0] l2_total;
  logic [7:0] l2_pixel, l2_held;
  logic       l2_active, l2_last_pair, l2_first, l2_last_line;

  assign l2_total     = {1'b0, l1_sum_read} + {1'b0, s3_sum} + 10'd2;
  assign l2_pixel     = 8'(l2_total >> 2);
  assign l2_last_pair = s3_j == JW'(L1_BEATS - 1);
  assign l2_first     = s3_y == 10'd1 && s3_j == JW'(1);
  assign l2_last_line = s3_y == 10'(TOP_HP / 2 - 1);

  always_ff @(posedge clk) begin
    if (s3_pixel && !s3_j[0]) l2_held <= l2_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid  <= 1'b0;
      l2_abort  <= 1'b0;
      l2_sof    <= 1'b0;
      l2_eol    <= 1'b0;
      l2_eof    <= 1'b0;
      l2_active <= 1'b0;
    end else begin
      l2_valid <= 1'b0;
      l2_abort <= 1'b0;
      l2_sof   <= 1'b0;
      l2_eol   <= 1'b0;
      l2_eof   <= 1'b0;

      if (s3_abort || s3_restart && l2_active) begin
        l2_valid  <= 1'b1;
        l2_abort  <= 1'b1;
        l2_active <= 1'b0;
      end else if (s3_pixel && s3_j[0]) begin
        l2_valid <= 1'b1;
        l2_sof   <= l2_first;
        l2_eol   <= l2_last_pair;
        l2_eof   <= l2_last_pair && l2_last_line;
        if (l2_first) l2_active <= 1'b1;
        else if (l2_last_pair && l2_last_line) l2_active <= 1'b0;
      end
    end
    l2_data <= {l2_pixel, l2_held};
  end

endmodule
