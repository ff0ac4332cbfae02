// Result collection and records

module me_collect
  import me_pkg::*;
#(
  parameter logic [7:0] VARIANT = 8'h0A,
  parameter int         LANES   = 10,
  parameter int         TOP_W   = 1920,
  parameter int         TOP_H   = 1080
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [LANES-1:0]         res_valid,
  output logic [LANES-1:0]         res_ready,
  input  lane_result_t [LANES-1:0] res,

  output logic                     ev_valid,
  output lane_result_t             ev,

  input  logic [15:0]              frame_newest,

  input  logic                     coarse_valid,
  input  logic [6:0]               coarse_bcol,
  input  logic [3:0]               coarse_brow,
  input  logic [1:0]               coarse_err,
  input  logic                     overwrite,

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
  localparam int TBW = TOP_W / 16;
  localparam int TBH = (TOP_H + 15) / 16;

  // records of a block: the 16x16 vector, its quadrants in B, then the activity record
  localparam logic [2:0] ACTIVITY_PART = QUADRANTS ? 3'd5 : 3'd1;
  localparam logic [2:0] PER_BLOCK     = ACTIVITY_PART + 3'd1;

  typedef enum logic [2:0] {PICK, GRANT, TAKE, LOOK, READ, SORT, SEND, CLOSE} state_t;

  state_t        state;
  logic [LANES-1:0] valid_q;
  logic [LANES-1:0] grant, take_select;
  logic [LW-1:0] lane_pick, lane_next;
  logic          any_valid;
  lane_result_t  held, sorted;
  logic          measure_only;
  logic [2:0]    part, last_part;
  logic [23:0]   sent;
  logic          frame_parity, frame_loss, frame_nodata, frame_overwrite;

  always_ff @(posedge clk) valid_q <= res_valid;

  assign close_done = state == CLOSE && rec_ready;

  // A result taken once the frame two after its own has started may hold lines of a newer frame,
  // so it is handled like one that read no data.
  logic stale;

  always_comb begin
    stale         = 16'(frame_newest - held.frame) >= 16'd2;
    sorted        = held;
    sorted.err[1] = held.err[1] || stale;
  end

  // Register the sorted result before the dispatcher, because the lanes' results are held far
  // from the dispatcher's FIFO, and the stale test and the FIFO count did not fit one cycle.
  always_ff @(posedge clk) begin
    if (rst) ev_valid <= 1'b0;
    else ev_valid <= state == SORT;
    ev <= sorted;
  end

  // Error bits that each top-rung block passes on from its coarse, mid and full steps, kept for
  // sixteen block rows, which the dispatcher's eight rows of source vectors never outrun. A coarse
  // result replaces the entry, and the block's mid and full results add their own errors.
  function automatic logic [6:0] source_index(input logic [1:0] rung, input logic [6:0] index, input int limit);
    logic [12:0] position;
    case (rung)
      2'd1:    position = ({1'b0, index, 5'd0} + {2'b0, index, 4'd0} + 13'd24) >> 5;
      2'd2:    position = {5'd0, index, 1'b1};
      2'd3:    position = ({1'b0, index, 5'd0} + {2'b0, index, 4'd0} + 13'd24) >> 4;
      default: position = 13'(index);
    endcase
    return int'(position) > limit - 1 ? 7'(limit - 1) : 7'(position);
  endfunction

  logic [1:0]  chain_table [2048];
  logic [10:0] chain_address, table_address, coarse_address;
  logic [1:0]  chain_read, table_data, coarse_bits;
  logic        table_write, coarse_pending, sort_write;
  logic [1:0]  record_errors;

  always_ff @(posedge clk) begin
    if (table_write) chain_table[table_address] <= table_data;
    chain_read <= chain_table[chain_address];
  end

  // The coarse entry waits a cycle when a result is sorted in the same cycle. Only mid and full
  // steps (step bit 1 clear) add to the entry.
  assign sort_write    = state == SORT && !stale && !held.step[1];
  assign table_write   = sort_write || coarse_pending;
  assign table_address = sort_write ? {held.brow[3:0], held.bcol} : coarse_address;
  assign table_data    = sort_write ? chain_read | held.err : coarse_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_pending <= 1'b0;
    end else if (coarse_valid) begin
      coarse_pending <= 1'b1;
      coarse_address <= {coarse_brow, coarse_bcol};
      coarse_bits    <= coarse_err;
    end else if (!sort_write) begin
      coarse_pending <= 1'b0;
    end
  end

  // Register the pick as a one-hot grant, then copy it into res_ready and into a select of its own.
  // The res_ready flip-flops are placed by their lanes and see no logic, because the round-robin
  // pick into res_ready in one cycle missed the core clock on the wire across the device.
  me_copy_reg #(.WIDTH(LANES), .CLEAR(1'b1)) ready_copies (
    .clk, .rst, .d(grant), .q(res_ready)
  );

  always_ff @(posedge clk) begin
    if (rst) take_select <= '0;
    else take_select <= grant;
  end

  // The lane's result is taken through an AND-OR with take_select, which is one-hot in TAKE. Variant A
  // lanes always return zero quadrant fields, so those are left out of the multiplexer.
  lane_result_t taken;

  always_comb begin
    taken = '0;
    for (int k = 0; k < LANES; k++)
      taken = taken | (res[k] & {$bits(lane_result_t){take_select[k]}});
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
            index == 3'd0 ? 2'd0 : quadrant, held.brow, held.bcol, vx, vy, 5'd0, record_errors, sad};
  endfunction

  // activity record of the held result
  logic [63:0] activity_record;

  assign activity_record = {REC_ACTIVITY, held.rung, 3'd0, held.brow, held.bcol, 17'd0, held.mean, held.activity};

  assign measure_only = held.step == STEP_ACTIVITY;
  assign last_part    = measure_only ? 3'd0 : ACTIVITY_PART;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= PICK;
      grant        <= '0;
      lane_next    <= '0;
      rec_valid    <= 1'b0;
      parity_error <= 1'b0;
      records_lost <= '0;
      sent            <= '0;
      frame_parity    <= 1'b0;
      frame_loss      <= 1'b0;
      frame_nodata    <= 1'b0;
      frame_overwrite <= 1'b0;
    end else begin
      grant        <= '0;
      parity_error <= 1'b0;
      records_lost <= '0;
      if (overwrite) frame_overwrite <= 1'b1;

      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
        if (rec[63:60] != REC_CLOSING) sent <= sent + 24'd1;
      end

      case (state)
        // the closing record goes out once every result of the frame has left
        PICK: begin
          if (close_req && !rec_valid) begin
            rec_valid       <= 1'b1;
            rec             <= {REC_CLOSING, close_broken, close_noref, frame_parity, frame_loss || close_cut,
                                close_rows, frame_overwrite || overwrite, frame_nodata, sent[22:0], close_latency};
            frame_overwrite <= 1'b0;
            state           <= CLOSE;
          end else if (any_valid) begin
            lane_next        <= lane_pick == LW'(LANES - 1) ? '0 : lane_pick + 1'b1;
            grant[lane_pick] <= 1'b1;
            state            <= GRANT;
          end
        end

        GRANT: state <= TAKE;

        // the lane holds its result stable until this cycle's transfer
        TAKE: begin
          held  <= taken;
          state <= LOOK;
        end

        // Look up the bits the result inherits: its own block's for a top-rung step, the source
        // block's for a lower rung.
        LOOK: begin
          chain_address <= held.step == STEP_RUNG
                         ? {4'(source_index(held.rung, held.brow, TBH)), source_index(held.rung, held.bcol, TBW)}
                         : {held.brow[3:0], held.bcol};
          state <= READ;
        end

        READ: state <= SORT;

        // An activity-only result has no search, so it inherits no error bits. A dropped result
        // loses its whole block, or its single record when it is activity-only.
        SORT: begin
          part          <= '0;
          record_errors <= {chain_read[1], held.err[0] || chain_read[0]};
          if (!stale && !measure_only && (held.err[0] || chain_read[0])) begin
            parity_error <= 1'b1;
            frame_parity <= 1'b1;
          end
          if (!stale && !measure_only && chain_read[1]) frame_nodata <= 1'b1;
          if (sorted.err[1]) begin
            records_lost <= measure_only ? 3'd1 : PER_BLOCK;
            frame_loss   <= 1'b1;
          end
          if (held.step == STEP_MID || sorted.err[1]) state <= PICK;
          else state <= SEND;
        end

        // send the block back to back, the activity record last
        SEND: if (!rec_valid || rec_ready) begin
          rec_valid <= 1'b1;
          rec       <= part == last_part ? activity_record : vector_record(QUADRANTS ? part : 3'd0);
          part      <= part + 3'd1;
          if (part == last_part) state <= PICK;
        end

        // Count on while the packetizer is full, so the latency ends on the hand-over. The packetizer
        // samples the record only in the cycle in which it takes it.
        CLOSE: if (rec_ready) begin
          sent         <= '0;
          frame_parity <= 1'b0;
          frame_loss   <= 1'b0;
          frame_nodata <= 1'b0;
          state        <= PICK;
        end else begin
          rec[23:0]       <= close_latency;
          rec[48]         <= rec[48] || overwrite;
          frame_overwrite <= 1'b0;
        end

        default: state <= PICK;
      endcase
    end
  end

endmodule
