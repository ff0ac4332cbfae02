// Coarse candidate array

module me_coarse_array (
  input  logic         clk,
  input  logic         rst,

  input  logic         slide_valid,
  input  logic         slide_first,
  input  logic         slide_last,
  input  logic [127:0] current,
  input  logic [127:0] current_lower,
  input  logic [639:0] patch,
  input  logic [12:0]  row_ok,
  input  logic [1:0]   column_ok,
  input  logic [12:0]  row_sign,
  input  logic [90:0]  row_distance,
  input  logic [13:0]  column_distance,
  input  logic [6:0]   row_base,
  input  logic [6:0]   column_base,

  output logic         best_valid,
  output logic [11:0]  best_sad,
  output logic [6:0]   best_dx,
  output logic [6:0]   best_dy
);

  // Thirteen candidate rows by two candidate columns, 16 pixels each.
  // The patch holds 16 rows of 5 pixels, row r at [40*r +: 40].
  localparam int ROWS = 13;
  localparam int LEAVES = 2 * ROWS;
  localparam int KEY_W = 22;
  localparam int DEPTH = 11;

  // The cost is the SAD plus twice the distance to the predictor
  typedef struct packed {
    logic        invalid;
    logic [12:0] cost;
    logic [7:0]  distance;
    logic [3:0]  row;
    logic        column;
  } entry_t;

  // Carry the slide tags along the datapath
  logic [DEPTH-1:0] valid_pipe, first_pipe, last_pipe;
  logic [6:0]       row_base_pipe [DEPTH];
  logic [6:0]       column_base_pipe [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], slide_valid};
    end
    first_pipe          <= {first_pipe[DEPTH-2:0], slide_first};
    last_pipe           <= {last_pipe[DEPTH-2:0], slide_last};
    row_base_pipe[0]    <= row_base;
    column_base_pipe[0] <= column_base;
    for (int stage = 1; stage < DEPTH; stage++) begin
      row_base_pipe[stage]    <= row_base_pipe[stage-1];
      column_base_pipe[stage] <= column_base_pipe[stage-1];
    end
  end

  // Stage 1: absolute differences, summed in pairs and then in fours
  logic [8:0] pair [ROWS][2][8];
  logic       pair_borrow [ROWS][2][8];

  for (genvar i = 0; i < ROWS; i++) begin : candidate_row
    logic [127:0] block;
    assign block = (i < 7) ? current : current_lower;

    for (genvar j = 0; j < 2; j++) begin : candidate_column
      for (genvar k = 0; k < 8; k++) begin : pixel_pair
        localparam int ROW = k / 2;
        localparam int COLUMN = 2 * (k % 2);

        me_lane_absadd absadd (
          .a0     (block[8*(4*ROW+COLUMN) +: 8]),
          .b0     (patch[8*(5*(i+ROW)+j+COLUMN) +: 8]),
          .a1     (block[8*(4*ROW+COLUMN+1) +: 8]),
          .b1     (patch[8*(5*(i+ROW)+j+COLUMN+1) +: 8]),
          .reference (8'h00),
          .take_a (1'b1),
          .sum    (pair[i][j][k]),
          .borrow (pair_borrow[i][j][k])
        );
      end
    end
  end

  // Each borrow enters the following adder as its carry
  logic [9:0]  level2 [ROWS][2][4];
  logic        level2_borrow [ROWS][2][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 4; k++) begin
          level2[i][j][k] <= {1'b0, pair[i][j][2*k]} + {1'b0, pair[i][j][2*k+1]} +
                             10'(pair_borrow[i][j][2*k]);
          level2_borrow[i][j][k] <= pair_borrow[i][j][2*k+1];
        end
      end
    end
  end

  // Stage 2: the rest of the adder tree. Each carry sits below a one in
  // the other operand, which keeps every sum a single two-operand adder,
  // because yosys would otherwise merge the three adders into one
  // multi-operand sum built from LUTs.
  logic [11:0] level3 [ROWS][2][2];
  logic [11:0] level4 [ROWS][2];
  logic        level4_borrow [ROWS][2];

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 2; k++) begin
          level3[i][j][k] = {1'b0, level2[i][j][2*k], 1'b1} +
                            {1'b0, level2[i][j][2*k+1], level2_borrow[i][j][2*k]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < 2; j++) begin
        level4[i][j] <= {1'b0, level3[i][j][0][11:1]} + {1'b0, level3[i][j][1][11:1]} +
                        12'(level2_borrow[i][j][1]);
        level4_borrow[i][j] <= level2_borrow[i][j][3];
      end
    end
  end

  // Delay the per-slide side information to the end of the tree, and sum
  // the row and column distances of each candidate on the way
  logic [12:0] row_ok_q [2];
  logic [1:0]  column_ok_q [2];
  logic [12:0] row_sign_q;
  logic [90:0] row_distance_q;
  logic [13:0] column_distance_q;
  logic [7:0]  distance [LEAVES];

  always_ff @(posedge clk) begin
    row_ok_q[0]       <= row_ok;
    column_ok_q[0]    <= column_ok;
    row_ok_q[1]       <= row_ok_q[0];
    column_ok_q[1]    <= column_ok_q[0];
    row_sign_q        <= row_sign;
    row_distance_q    <= row_distance;
    column_distance_q <= column_distance;
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < 2; j++) begin
        distance[2*i+j] <= 8'(row_distance_q[7*i +: 7]) + 8'(column_distance_q[7*j +: 7]) +
                           8'(row_sign_q[i]);
      end
    end
  end

  // Stage 3: candidate keys in raster order. One adder places the cost
  // above the distance and takes the last borrow into the cost.
  entry_t [LEAVES-1:0] leaf;

  for (genvar i = 0; i < ROWS; i++) begin : leaf_row
    for (genvar j = 0; j < 2; j++) begin : leaf_column
      logic [20:0] key;

      assign key = {1'b0, level4[i][j], 8'd0} +
                   {4'd0, distance[2*i+j], level4_borrow[i][j], distance[2*i+j]};

      always_ff @(posedge clk) begin
        leaf[2*i+j].cost     <= key[20:8];
        leaf[2*i+j].distance <= key[7:0];
        leaf[2*i+j].invalid  <= !(row_ok_q[1][i] && column_ok_q[1][j]);
        leaf[2*i+j].row      <= 4'(i);
        leaf[2*i+j].column   <= 1'(j);
      end
    end
  end

  // Keep the left entry on a tie because it comes first in raster order
  function automatic entry_t pick(input entry_t left, input entry_t right);
    logic [KEY_W-1:0] left_key, right_key;
    left_key  = {left.invalid, left.cost, left.distance};
    right_key = {right.invalid, right.cost, right.distance};
    return (right_key < left_key) ? right : left;
  endfunction

  // Stages 4 to 6: tournament over the 26 candidates, two rounds in each
  // of the first two stages
  entry_t [6:0] round2, round2_next;
  entry_t [1:0] round4, round4_next;
  entry_t slide_best;

  always_comb begin
    entry_t round1 [13];
    for (int k = 0; k < 13; k++) begin
      round1[k] = pick(leaf[2*k], leaf[2*k+1]);
    end
    for (int k = 0; k < 6; k++) begin
      round2_next[k] = pick(round1[2*k], round1[2*k+1]);
    end
    round2_next[6] = round1[12];
  end

  always_ff @(posedge clk) begin
    round2 <= round2_next;
    round4 <= round4_next;
    slide_best <= pick(round4[0], round4[1]);
  end

  always_comb begin
    entry_t round3 [4];
    for (int k = 0; k < 3; k++) begin
      round3[k] = pick(round2[2*k], round2[2*k+1]);
    end
    round3[3] = round2[6];
    for (int k = 0; k < 2; k++) begin
      round4_next[k] = pick(round3[2*k], round3[2*k+1]);
    end
  end

  // Stages 7 to 10: delay the winner to keep the array latency of the
  // deeper tree it replaced
  entry_t [3:0] best_delay;

  always_ff @(posedge clk) begin
    best_delay <= {best_delay[2:0], slide_best};
  end

  // Stage 11: absolute candidate position of the slide's winner
  localparam int LAST = DEPTH - 1;

  logic [6:0]       slide_row, slide_column;
  logic [KEY_W-1:0] slide_key;

  always_ff @(posedge clk) begin
    slide_row    <= row_base_pipe[LAST-1] + 7'(best_delay[3].row);
    slide_column <= column_base_pipe[LAST-1] + 7'(best_delay[3].column);
    slide_key    <= {best_delay[3].invalid, best_delay[3].cost, best_delay[3].distance};
  end

  // Stage 12: running minimum over the slides of one block
  logic [KEY_W-1:0] best_key;
  logic [6:0]       best_row, best_column;
  logic             take;

  assign take = first_pipe[LAST] || (slide_key < best_key) ||
                (slide_key == best_key && {slide_row, slide_column} < {best_row, best_column});

  always_ff @(posedge clk) begin
    if (valid_pipe[LAST] && take) begin
      best_key    <= slide_key;
      best_row    <= slide_row;
      best_column <= slide_column;
    end
    best_valid <= !rst && valid_pipe[LAST] && last_pipe[LAST];
  end

  // Recover the SAD from the cost
  assign best_sad = 12'(best_key[20:8] - {4'd0, best_key[7:0], 1'b0});
  assign best_dx  = best_column - 7'd32;
  assign best_dy  = best_row - 7'd32;

endmodule
