// Lane candidate sums and minima

module me_lane_score #(
  parameter bit QUADRANTS = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    tag_valid,
  input  logic                    tag_slot,
  input  logic                    tag_mid,
  input  logic                    tag_first,
  input  logic                    tag_final,
  input  logic                    tag_last,
  input  logic [3:0]              tag_ox,
  input  logic [3:0]              tag_oy,

  input  logic [1:0][10:0]        early_half,
  input  logic [1:0]              early_half_borrow,
  input  logic [11:0]             early_sum,
  input  logic                    early_sum_borrow,
  input  logic [1:0][10:0]        late_half,
  input  logic [1:0]              late_half_borrow,
  input  logic [11:0]             late_sum,
  input  logic                    late_sum_borrow,

  input  logic                    info_write,
  input  logic                    info_slot,
  input  logic signed [9:0]       info_cc_x,
  input  logic signed [9:0]       info_cc_y,
  input  logic [3:0]              info_near_x,
  input  logic [3:0]              info_near_y,

  output logic                    done,
  output logic                    done_slot,
  output logic [15:0]             best_sad,
  output logic signed [9:0]       best_vx,
  output logic signed [9:0]       best_vy,
  output logic [3:0][13:0]        quadrant_sad,
  output logic signed [3:0][9:0]  quadrant_vx,
  output logic signed [3:0][9:0]  quadrant_vy
);

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       mid;
    logic       first;
    logic       final_;
    logic       last;
    logic [3:0] ox;
    logic [3:0] oy;
  } candidate_t;

  candidate_t tag, tag_total, tag_sad;

  assign tag = '{valid: tag_valid, slot: tag_slot, mid: tag_mid, first: tag_first, final_: tag_final,
                 last: tag_last, ox: tag_ox, oy: tag_oy};

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_total <= '0;
      tag_sad   <= '0;
    end else begin
      tag_total <= tag;
      tag_sad   <= tag_total;
    end
  end

  // Delay the early engine
  logic [1:0][10:0] early_half_q [2];
  logic [1:0]       early_half_borrow_q [2];

  always_ff @(posedge clk) begin
    early_half_q[0]        <= early_half;
    early_half_borrow_q[0] <= early_half_borrow;
    early_half_q[1]        <= early_half_q[0];
    early_half_borrow_q[1] <= early_half_borrow_q[0];
  end

  // Add both engines
  logic [11:0] early_sum_q [2];
  logic        early_sum_borrow_q [2];
  logic [12:0] total;
  logic        total_borrow;

  always_ff @(posedge clk) begin
    early_sum_q[0]        <= early_sum;
    early_sum_borrow_q[0] <= early_sum_borrow;
    early_sum_q[1]        <= early_sum_q[0];
    early_sum_borrow_q[1] <= early_sum_borrow_q[0];
    total                 <= {1'b0, early_sum_q[1]} + {1'b0, late_sum} + 13'(early_sum_borrow_q[1]);
    total_borrow          <= late_sum_borrow;
  end

  // Keep each slot's centre
  (* ram_style = "logic" *) logic [27:0] centre [2];

  always_ff @(posedge clk) begin
    if (info_write) centre[info_slot] <= {info_cc_x, info_cc_y, info_near_x, info_near_y};
  end

  // Compute distance and vector. The distance leaves out a constant of the
  // job, which keeps the order of the candidates.
  logic signed [9:0] centre_x, centre_y;
  logic [3:0]        near_x, near_y;
  logic [4:0]        offset_x, offset_y;
  logic [3:0]        step_x, step_y;
  logic [4:0]        distance, distance_q;
  logic signed [9:0] vector_x, vector_y, vector_x_q, vector_y_q;

  assign {centre_x, centre_y, near_x, near_y} = centre[tag.slot];

  always_comb begin
    offset_x = {1'b0, tag.ox} - {1'b0, near_x};
    offset_y = {1'b0, tag.oy} - {1'b0, near_y};
    step_x   = offset_x[4] ? 4'(-offset_x) : offset_x[3:0];
    step_y   = offset_y[4] ? 4'(-offset_y) : offset_y[3:0];
  end

  always_ff @(posedge clk) begin
    distance   <= {1'b0, step_x} + {1'b0, step_y};
    vector_x   <= centre_x + 10'(tag.ox) - 10'sd4;
    vector_y   <= centre_y + 10'(tag.oy) - 10'sd4;
    distance_q <= distance;
    vector_x_q <= vector_x;
    vector_y_q <= vector_y;
  end

  // Accumulate block rows
  (* ram_style = "distributed" *) logic [15:0] ring [16];
  logic [15:0] sad, sad_next;

  me_lane_accumulate #(
    .WIDTH  (16),
    .ADDEND (13)
  ) accumulate (
    .base   (ring[tag_total.ox]),
    .keep   (!tag_total.first),
    .preset (16'd0),
    .addend (total),
    .carry  (total_borrow),
    .sum    (sad_next)
  );

  always_ff @(posedge clk) begin
    sad <= sad_next;
    if (tag_total.valid) ring[tag_total.ox] <= sad_next;
  end

  // Track the running minimum. A later candidate wins only on a smaller key,
  // because candidates finish in raster order.
  logic [20:0] best_key;
  logic        opening;

  assign opening = tag_sad.oy == 4'd0 && tag_sad.ox == 4'd0;

  always_ff @(posedge clk) begin
    if (tag_sad.valid && tag_sad.final_ && (opening || {sad, distance_q} < best_key)) begin
      best_key <= {sad, distance_q};
      best_vx  <= vector_x_q;
      best_vy  <= vector_y_q;
    end
  end

  assign best_sad = best_key[20:5];

  logic unused;
  assign unused = ^{tag_sad.mid, tag_sad.first};

  always_ff @(posedge clk) begin
    done      <= !rst && tag_sad.valid && tag_sad.last && tag_sad.ox == 4'd8;
    done_slot <= tag_sad.slot;
  end

  // Track quadrant minima of variant B
  if (QUADRANTS) begin : variant_b
    logic [3:0][10:0] part;
    logic [3:0]       part_borrow;
    logic [13:0]      part_sad [4];
    logic [18:0]      part_key [4];
    logic             part_opening;

    assign part         = {late_half, early_half_q[1]};
    assign part_borrow  = {late_half_borrow, early_half_borrow_q[1]};
    assign part_opening = tag_total.oy == 4'd0 && tag_total.ox == 4'd0;

    // Keep the four quadrant rings in one memory, which packs 56 bits into
    // 14 distributed RAMs instead of 16.
    (* ram_style = "distributed" *) logic [3:0][13:0] part_ring [16];
    logic [3:0][13:0] part_base, part_next;

    assign part_base = part_ring[tag.ox];

    always_ff @(posedge clk) begin
      if (tag.valid && !tag.mid) part_ring[tag.ox] <= part_next;
    end

    for (genvar q = 0; q < 4; q++) begin : quadrant
      me_lane_accumulate #(
        .WIDTH  (14),
        .ADDEND (11)
      ) accumulate (
        .base   (part_base[q]),
        .keep   (!tag.first),
        .preset (14'd0),
        .addend (part[q]),
        .carry  (part_borrow[q]),
        .sum    (part_next[q])
      );

      always_ff @(posedge clk) begin
        part_sad[q] <= part_next[q];
      end

      always_ff @(posedge clk) begin
        if (tag_total.valid && tag_total.final_ && !tag_total.mid &&
            (part_opening || {part_sad[q], distance} < part_key[q])) begin
          part_key[q]    <= {part_sad[q], distance};
          quadrant_vx[q] <= vector_x;
          quadrant_vy[q] <= vector_y;
        end
      end

      assign quadrant_sad[q] = part_key[q][18:5];
    end
  end else begin : variant_a
    logic unused_halves;

    assign unused_halves = ^{early_half_q[1], early_half_borrow_q[1], late_half, late_half_borrow};
    assign quadrant_sad = '0;
    assign quadrant_vx  = '0;
    assign quadrant_vy  = '0;
  end

endmodule
