// Lane sliding engine

module me_lane_engine #(
  parameter bit SELECT = 1'b0
) (
  input  logic             clk,

  input  logic             load,
  input  logic             tail,
  input  logic             shift,
  input  logic             mid,
  input  logic [63:0]      even_word,
  input  logic [63:0]      odd_word,
  input  logic [127:0]     current,
  input  logic [7:0]       reference,
  input  logic             take_current,

  output logic [1:0][10:0] half_sum,
  output logic [1:0]       half_borrow,
  output logic [11:0]      sum,
  output logic             sum_borrow
);

  // Slide the window row. An 8x8 job keeps a second row in the low half,
  // whose last eight pixels wait in mid_tail.
  logic [7:0] window [24];
  logic [7:0] mid_tail [8];

  for (genvar k = 0; k < 24; k++) begin : position
    if (k < 16) begin : front
      logic [7:0] word_byte, next;
      assign word_byte = k < 8 ? even_word[8*(k%8) +: 8] : odd_word[8*(k%8) +: 8];
      assign next      = (k == 7 && mid) ? mid_tail[0] : window[k+1];

      always_ff @(posedge clk) begin
        if (load) begin
          window[k] <= word_byte;
        end else if (shift) begin
          window[k] <= next;
        end
      end
    end else if (k < 23) begin : back
      always_ff @(posedge clk) begin
        if (tail) begin
          window[k] <= even_word[8*(k-16) +: 8];
        end else if (shift) begin
          window[k] <= window[k+1];
        end
      end
    end else begin : last
      // Take the word byte on every shift, because the last pixel is only
      // read after a tail load.
      always_ff @(posedge clk) begin
        if (tail || shift) begin
          window[k] <= even_word[63:56];
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : second_row
    always_ff @(posedge clk) begin
      if (tail) begin
        mid_tail[k] <= odd_word[8*k +: 8];
      end else if (shift) begin
        mid_tail[k] <= k == 7 ? odd_word[63:56] : mid_tail[(k+1)%8];
      end
    end
  end

  // Add absolute differences in pairs. Each pair leaves a borrow for the
  // next adder level.
  logic [8:0] pair_sum [8];
  logic       pair_borrow [8];

  for (genvar m = 0; m < 8; m++) begin : pair
    me_lane_absadd #(
      .SELECT (SELECT)
    ) absadd (
      .a0        (current[16*m +: 8]),
      .b0        (window[2*m]),
      .a1        (current[16*m+8 +: 8]),
      .b1        (window[2*m+1]),
      .reference (reference),
      .take_a    (take_current),
      .sum       (pair_sum[m]),
      .borrow    (pair_borrow[m])
    );
  end

  // Sum the pairs in two levels
  logic [9:0]  quad_sum [4];
  logic        quad_borrow [4];
  logic [10:0] half_next [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      quad_sum[k]    <= {1'b0, pair_sum[2*k]} + {1'b0, pair_sum[2*k+1]} + 10'(pair_borrow[2*k]);
      quad_borrow[k] <= pair_borrow[2*k+1];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_next[h] = {1'b0, quad_sum[2*h]} + {1'b0, quad_sum[2*h+1]} + 11'(quad_borrow[2*h]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h]    <= half_next[h];
      half_borrow[h] <= quad_borrow[2*h+1];
    end
    sum        <= {1'b0, half_next[0]} + {1'b0, half_next[1]} + 12'(quad_borrow[1]);
    sum_borrow <= quad_borrow[3];
  end

endmodule
