// Lane sliding engines and minima

module me_lane_engine
  import me_pkg::*;
#(
  parameter logic [7:0] VARIANT = 8'h0A
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         period_valid,
  input  logic         period_end,
  input  logic [3:0]   period_cycle,
  input  logic [6:0]   period_group,
  input  logic         period_mid,
  input  logic         period_slot,
  input  logic         current_load,
  input  logic [63:0]  chain_a [4],
  input  logic [63:0]  chain_b [4],
  input  logic [63:0]  current_stage [4],
  input  lane_job_t [1:0] job_info,
  input  logic [1:0]   job_error [2],

  output logic         result_valid,
  output lane_result_t result
);

  localparam bit QUADRANTS = VARIANT == 8'h0B;

  // Window rows slide one pixel a cycle. In the 8x8 step each engine holds
  // two rows, so the tail of the first row enters at pixel 7.
  logic [7:0] window [2][16];
  logic [7:0] tail [2][8];
  logic [7:0] first_tail [2][8];
  logic [7:0] current [2][16];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (period_end) begin
        for (int k = 0; k < 8; k++) begin
          window[e][k]     <= chain_a[2*e][8*k +: 8];
          window[e][k+8]   <= chain_a[2*e+1][8*k +: 8];
          tail[e][k]       <= chain_b[2*e+1][8*k +: 8];
          first_tail[e][k] <= chain_b[2*e][8*k +: 8];
        end
      end else if (period_cycle < 4'd8) begin
        for (int k = 0; k < 15; k++) begin
          window[e][k] <= window[e][k+1];
        end
        window[e][15] <= tail[e][0];
        if (period_mid) begin
          window[e][7] <= first_tail[e][0];
        end
        for (int k = 0; k < 7; k++) begin
          tail[e][k]       <= tail[e][k+1];
          first_tail[e][k] <= first_tail[e][k+1];
        end
      end

      if (period_end && current_load) begin
        for (int k = 0; k < 8; k++) begin
          current[e][k]   <= current_stage[2*e][8*k +: 8];
          current[e][k+8] <= current_stage[2*e+1][8*k +: 8];
        end
      end
    end
  end

  // Tag of the candidate slid this cycle
  typedef struct packed {
    logic        valid;
    logic        slot;
    logic        mid;
    logic        first;
    logic        final_;
    logic        opening;
    logic        closing;
    logic [3:0]  ox;
    logic [3:0]  oy;
  } tag_t;

  tag_t slide_tag;

  always_comb begin
    logic       pass;
    logic [3:0] oy;
    pass = period_group >= 7'd9;
    oy   = period_mid ? (pass ? 4'(period_group - 7'd9) : period_group[3:0]) : period_group[6:3];

    slide_tag.valid   = period_valid && period_cycle < 4'd9;
    slide_tag.slot    = period_slot;
    slide_tag.mid     = period_mid;
    slide_tag.ox      = period_cycle;
    slide_tag.oy      = oy;
    slide_tag.first   = period_mid ? !pass : period_group[2:0] == 3'd0;
    slide_tag.final_  = period_mid ? pass : period_group[2:0] == 3'd7;
    slide_tag.opening = slide_tag.final_ && oy == 4'd0 && period_cycle == 4'd0;
    slide_tag.closing = slide_tag.final_ && oy == 4'd8 && period_cycle == 4'd8;
  end

  // Pair adders: 16 per engine pair, four per quadrant
  logic [8:0] pair_sum [4][4];
  logic       pair_borrow [4][4];

  for (genvar e = 0; e < 2; e++) begin : engine
    for (genvar m = 0; m < 8; m++) begin : pair
      me_lane_absadd absadd (
        .a0     (current[e][2*m]),
        .b0     (window[e][2*m]),
        .a1     (current[e][2*m+1]),
        .b1     (window[e][2*m+1]),
        .sum    (pair_sum[2*e+m/4][m%4]),
        .borrow (pair_borrow[2*e+m/4][m%4])
      );
    end
  end

  localparam int DEPTH = 7;
  tag_t [DEPTH-1:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[0] <= slide_tag;
      for (int stage = 1; stage < DEPTH; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // Adder tree, every borrow taken as a carry-in further down
  logic [8:0]  level1 [4][4];
  logic        level1_borrow [4][4];
  logic [9:0]  level2 [4][2];
  logic        level2_borrow [4][2];
  logic [10:0] quadrant [4];
  logic        quadrant_borrow [4];
  logic [11:0] half [2];
  logic        half_borrow [2];
  logic [12:0] total;
  logic        total_borrow;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        level1[q][k]        <= pair_sum[q][k];
        level1_borrow[q][k] <= pair_borrow[q][k];
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        level2[q][k] <= {1'b0, level1[q][2*k]} + {1'b0, level1[q][2*k+1]} +
                        10'(level1_borrow[q][2*k]);
        level2_borrow[q][k] <= level1_borrow[q][2*k+1];
      end
      quadrant[q] <= {1'b0, level2[q][0]} + {1'b0, level2[q][1]} + 11'(level2_borrow[q][0]);
      quadrant_borrow[q] <= level2_borrow[q][1];
    end
    for (int k = 0; k < 2; k++) begin
      half[k] <= {1'b0, quadrant[2*k]} + {1'b0, quadrant[2*k+1]} + 12'(quadrant_borrow[2*k]);
      half_borrow[k] <= quadrant_borrow[2*k+1];
    end
    total        <= {1'b0, half[0]} + {1'b0, half[1]} + 13'(half_borrow[0]);
    total_borrow <= half_borrow[1];
  end

  // Distance of each candidate to the unclamped centre
  logic signed [11:0] offset_x, offset_y;
  logic [11:0]        magnitude_x, magnitude_y;
  logic [12:0]        distance;

  always_ff @(posedge clk) begin
    offset_x <= 12'(job_info[tag[2].slot].cc_x) - 12'(job_info[tag[2].slot].c_x) +
                12'(tag[2].ox) - 12'sd4;
    offset_y <= 12'(job_info[tag[2].slot].cc_y) - 12'(job_info[tag[2].slot].c_y) +
                12'(tag[2].oy) - 12'sd4;
    magnitude_x <= offset_x[11] ? 12'(-offset_x) : 12'(offset_x);
    magnitude_y <= offset_y[11] ? 12'(-offset_y) : 12'(offset_y);
    distance <= {1'b0, magnitude_x} + {1'b0, magnitude_y};
  end

  // Accumulate over block rows. The 16x16 steps keep one candidate row in
  // a nine-entry ring, the 8x8 step keeps its first pass in a small memory.
  logic [15:0] ring [9];
  (* ram_style = "distributed" *) logic [12:0] first_pass [81];
  logic [6:0]  candidate_index;
  logic [15:0] base;
  logic [15:0] sad;

  // Index the first-pass memory one stage early, without a multiplier
  always_ff @(posedge clk) begin
    candidate_index <= {tag[3].oy, 3'b000} + 7'(tag[3].oy) + 7'(tag[3].ox);
  end

  always_comb begin
    if (tag[4].first) begin
      base = '0;
    end else if (tag[4].mid) begin
      base = {3'b000, first_pass[candidate_index]};
    end else begin
      base = ring[0];
    end
  end

  always_ff @(posedge clk) begin
    sad <= base + {3'b000, total} + 16'(total_borrow);
    if (tag[4].valid) begin
      for (int k = 0; k < 8; k++) begin
        ring[k] <= ring[k+1];
      end
      ring[8] <= base + {3'b000, total} + 16'(total_borrow);
      if (tag[4].mid && tag[4].first) begin
        first_pass[candidate_index] <= 13'({3'b000, total} + 16'(total_borrow));
      end
    end
  end

  // Running minimum. Candidates close in raster order, so a later one wins
  // only on a strictly smaller SAD or distance.
  logic [28:0] best_key;
  logic [3:0]  best_ox, best_oy;
  logic [28:0] key;

  assign key = {sad, distance};

  always_ff @(posedge clk) begin
    if (tag[5].valid && tag[5].final_ && (tag[5].opening || key < best_key)) begin
      best_key <= key;
      best_ox  <= tag[5].ox;
      best_oy  <= tag[5].oy;
    end
  end

  // Quadrant minima of variant B
  logic [26:0] quadrant_best_key [4];
  logic [3:0]  quadrant_best_ox [4];
  logic [3:0]  quadrant_best_oy [4];

  if (QUADRANTS) begin : variant_b
    logic [10:0] quadrant_delay [2][4];
    logic        quadrant_borrow_delay [2][4];
    logic [13:0] quadrant_ring [4][9];
    logic [13:0] quadrant_base [4];
    logic [13:0] quadrant_sad [4];
    logic [26:0] quadrant_key [4];

    always_ff @(posedge clk) begin
      quadrant_delay[0]        <= quadrant;
      quadrant_borrow_delay[0] <= quadrant_borrow;
      quadrant_delay[1]        <= quadrant_delay[0];
      quadrant_borrow_delay[1] <= quadrant_borrow_delay[0];
    end

    for (genvar q = 0; q < 4; q++) begin : quadrant_track
      assign quadrant_base[q] = tag[4].first ? '0 : quadrant_ring[q][0];
      assign quadrant_key[q]  = {quadrant_sad[q], distance};

      always_ff @(posedge clk) begin
        quadrant_sad[q] <= quadrant_base[q] + {3'b000, quadrant_delay[1][q]} +
                           14'(quadrant_borrow_delay[1][q]);
        if (tag[4].valid) begin
          for (int k = 0; k < 8; k++) begin
            quadrant_ring[q][k] <= quadrant_ring[q][k+1];
          end
          quadrant_ring[q][8] <= quadrant_base[q] + {3'b000, quadrant_delay[1][q]} +
                                 14'(quadrant_borrow_delay[1][q]);
        end
        if (tag[5].valid && tag[5].final_ && !tag[5].mid &&
            (tag[5].opening || quadrant_key[q] < quadrant_best_key[q])) begin
          quadrant_best_key[q] <= quadrant_key[q];
          quadrant_best_ox[q]  <= tag[5].ox;
          quadrant_best_oy[q]  <= tag[5].oy;
        end
      end
    end
  end else begin : variant_a
    for (genvar q = 0; q < 4; q++) begin : quadrant_track
      assign quadrant_best_key[q] = '0;
      assign quadrant_best_ox[q]  = '0;
      assign quadrant_best_oy[q]  = '0;
    end
  end

  // Result of the job whose last candidate just closed
  lane_job_t info;
  logic      unused;
  assign info   = job_info[tag[6].slot];
  assign unused = ^{info.win_x_word, info.win_shift, info.win_y, info.c_x, info.c_y, info.ref_buf};

  always_ff @(posedge clk) begin
    result_valid <= !rst && tag[6].valid && tag[6].closing;

    if (tag[6].valid && tag[6].closing) begin
      result       <= '0;
      result.step  <= info.step;
      result.rung  <= info.rung;
      result.bcol  <= info.bcol;
      result.brow  <= info.brow;
      result.frame <= info.frame;
      result.vx    <= info.cc_x + 10'(best_ox) - 10'sd4;
      result.vy    <= info.cc_y + 10'(best_oy) - 10'sd4;
      result.sad   <= best_key[28:13];
      result.err   <= job_error[tag[6].slot];
      if (QUADRANTS && !tag[6].mid) begin
        for (int q = 0; q < 4; q++) begin
          result.qvx[q]  <= info.cc_x + 10'(quadrant_best_ox[q]) - 10'sd4;
          result.qvy[q]  <= info.cc_y + 10'(quadrant_best_oy[q]) - 10'sd4;
          result.qsad[q] <= quadrant_best_key[q][26:13];
        end
      end
    end
  end

endmodule
