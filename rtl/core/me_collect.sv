// Result collection and records

module me_collect
  import me_pkg::*;
#(
  parameter logic [7:0] VARIANT = 8'h0A,
  parameter int         LANES   = 10
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [LANES-1:0]         res_valid,
  output logic [LANES-1:0]         res_ready,
  input  lane_result_t [LANES-1:0] res,

  output logic                     ev_valid,
  output lane_result_t             ev,

  input  logic [15:0]              frame_newest,

  input  logic                     close_req,
  input  logic [6:0]               close_rows,
  input  logic                     close_cut,
  input  logic                     close_broken,
  input  logic                     close_noref,
  input  logic [23:0]              close_latency,
  output logic                     close_done,

  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [63:0]              rec,

  output logic                     parity_error,
  output logic [2:0]               records_lost
);

  localparam logic QUADRANTS = VARIANT == 8'h0B;
  localparam int   LW = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic [2:0] PER_BLOCK = QUADRANTS ? 3'd5 : 3'd1;

  typedef enum logic [2:0] {PICK, TAKE, SORT, SEND, CLOSE} state_t;

  state_t        state;
  logic [LANES-1:0] valid_q;
  logic [LW-1:0] lane_pick, lane_next;
  logic          any_valid;
  lane_result_t  held, sorted;
  logic [2:0]    part;
  logic [23:0]   sent;
  logic          frame_parity, frame_loss;

  always_ff @(posedge clk) valid_q <= res_valid;

  assign ev_valid   = state == SORT;
  assign close_done = state == CLOSE && rec_ready;
  assign ev         = sorted;

  // A result taken once the frame two after its own has started may hold lines of a newer frame,
  // so it is handled like one that read no data.
  always_comb begin
    sorted        = held;
    sorted.err[1] = held.err[1] || 16'(frame_newest - held.frame) >= 16'd2;
  end

  // The lane's result is taken through an AND-OR with res_ready, which is one-hot in TAKE. Variant A
  // lanes always return zero quadrant fields, so those are left out of the multiplexer.
  lane_result_t taken;

  always_comb begin
    taken = '0;
    for (int k = 0; k < LANES; k++)
      taken = taken | (res[k] & {$bits(lane_result_t){res_ready[k]}});
    if (!QUADRANTS) begin
      taken.qvx  = '0;
      taken.qvy  = '0;
      taken.qsad = '0;
    end
  end

  // round-robin over lanes with a result waiting: the lowest at or above the last one, else the lowest
  logic [LANES-1:0] above;

  always_comb begin
    above     = valid_q & ~((LANES'(1) << lane_next) - LANES'(1));
    any_valid = |valid_q;
    lane_pick = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (above != '0 ? above[k] : valid_q[k]) lane_pick = LW'(k);
  end

  // one vector record of the held result: the block, or quadrant index - 1
  logic [39:0] quadrant_vx, quadrant_vy;
  logic [55:0] quadrant_sad;

  assign quadrant_vx  = held.qvx;
  assign quadrant_vy  = held.qvy;
  assign quadrant_sad = held.qsad;

  function automatic logic [63:0] vector_record(input logic [2:0] index);
    logic [1:0]  quadrant;
    logic [8:0]  vx, vy;
    logic [15:0] sad;
    quadrant = 2'(index - 3'd1);
    vx  = 9'(held.vx);
    vy  = 9'(held.vy);
    sad = held.sad;
    for (int q = 0; q < 4; q++)
      if (index == 3'(q + 1)) begin
        vx  = quadrant_vx[10 * q +: 9];
        vy  = quadrant_vy[10 * q +: 9];
        sad = {2'b00, quadrant_sad[14 * q +: 14]};
      end
    return {REC_VECTOR, held.step == STEP_FULL ? 2'd0 : held.rung, index != 3'd0,
            index == 3'd0 ? 2'd0 : quadrant, held.brow, held.bcol, vx, vy, 7'd0, sad};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= PICK;
      res_ready    <= '0;
      lane_next    <= '0;
      rec_valid    <= 1'b0;
      parity_error <= 1'b0;
      records_lost <= '0;
      sent         <= '0;
      frame_parity <= 1'b0;
      frame_loss   <= 1'b0;
    end else begin
      parity_error <= 1'b0;
      records_lost <= '0;

      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
        if (rec[63:60] == REC_VECTOR) sent <= sent + 24'd1;
      end

      case (state)
        // the closing record goes out once every result of the frame has left
        PICK: begin
          if (close_req && !rec_valid) begin
            rec_valid <= 1'b1;
            rec       <= {REC_CLOSING, close_broken, close_noref, frame_parity, frame_loss || close_cut,
                          close_rows, 1'b0, sent, close_latency};
            state     <= CLOSE;
          end else if (any_valid) begin
            lane_next            <= lane_pick == LW'(LANES - 1) ? '0 : lane_pick + 1'b1;
            res_ready[lane_pick] <= 1'b1;
            state                <= TAKE;
          end
        end

        // the lane holds its result stable until this cycle's transfer
        TAKE: begin
          res_ready <= '0;
          held      <= taken;
          state     <= SORT;
        end

        SORT: begin
          part <= '0;
          if (held.err[0]) begin
            parity_error <= 1'b1;
            frame_parity <= 1'b1;
          end
          if (sorted.err[1]) begin
            records_lost <= PER_BLOCK;
            frame_loss   <= 1'b1;
          end
          if (held.step == STEP_MID || sorted.err[1]) state <= PICK;
          else state <= SEND;
        end

        SEND: if (!rec_valid || rec_ready) begin
          rec_valid <= 1'b1;
          rec       <= vector_record(QUADRANTS ? part : 3'd0);
          part      <= part + 3'd1;
          if (part == PER_BLOCK - 3'd1) state <= PICK;
        end

        // Count on while the packetizer is full, so the latency ends on the hand-over. The packetizer
        // samples the record only in the cycle in which it takes it.
        CLOSE: if (rec_ready) begin
          sent         <= '0;
          frame_parity <= 1'b0;
          frame_loss   <= 1'b0;
          state        <= PICK;
        end else begin
          rec[23:0] <= close_latency;
        end

        default: state <= PICK;
      endcase
    end
  end

endmodule
