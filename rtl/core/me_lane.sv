// Refinement lane

module me_lane
  import me_pkg::*;
#(
  parameter logic [7:0] VARIANT = 8'h0A
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          job_valid,
  output logic          job_ready,
  input  lane_job_t     job,

  input  logic          cur_valid,
  input  logic [3:0]    cur_row,
  input  logic [127:0]  cur_data,

  output logic          wreq_valid,
  input  logic          wreq_ready,
  output window_req_t   wreq,

  input  logic          wret_valid,
  input  logic [4:0]    wret_row,
  input  logic [5:0]    wret_beat,
  input  logic [63:0]   wret_data,
  input  logic [1:0]    wret_err,

  output logic          res_valid,
  input  logic          res_ready,
  output lane_result_t  res
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_CURRENT,
    SLOT_REQUEST,
    SLOT_WINDOW,
    SLOT_READY,
    SLOT_RUN
  } slot_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_RUN,
    FETCH_TAIL
  } fetch_state_t;

  // Per-slot job records
  slot_state_t slot_state [2];
  lane_job_t [1:0] slot_job;
  logic [4:0]  slot_rows [2];
  logic [6:0]  slot_beats [2];
  logic [1:0]  slot_error [2];
  logic        fill_slot;

  logic slot_mid [2];
  assign slot_mid[0] = slot_job[0].step == STEP_MID;
  assign slot_mid[1] = slot_job[1].step == STEP_MID;

  // Accept a job only when no other job is still filling its buffer, so that
  // current rows and window beats never compete for the memory write ports.
  logic filling;

  function automatic logic is_filling(input slot_state_t state);
    return state == SLOT_CURRENT || state == SLOT_REQUEST || state == SLOT_WINDOW;
  endfunction

  assign filling = is_filling(slot_state[0]) || is_filling(slot_state[1]);
  assign job_ready = !rst && !filling &&
                     (slot_state[0] == SLOT_FREE || slot_state[1] == SLOT_FREE);

  logic job_take;
  assign job_take = job_valid && job_ready;

  // Window request of the filling slot
  logic [4:0] rows_needed;
  logic [6:0] beats_needed;

  assign rows_needed  = slot_mid[fill_slot] ? 5'd8 : 5'd16;
  assign beats_needed = slot_mid[fill_slot] ? 7'd48 : 7'd96;

  always_comb begin
    wreq            = '0;
    wreq.buffer     = slot_job[fill_slot].ref_buf;
    wreq.win_x_word = slot_job[fill_slot].win_x_word;
    wreq.win_y      = slot_job[fill_slot].win_y;
    case (slot_job[fill_slot].step)
      STEP_MID:  wreq.picture = PIC_L1;
      STEP_FULL: wreq.picture = PIC_TOP;
      default:   wreq.picture = PIC_RUNG1 + 3'(slot_job[fill_slot].rung) - 3'd1;
    endcase
    wreq.words = slot_mid[fill_slot] ? 9'd5 : 9'd7;
    wreq.rows  = slot_mid[fill_slot] ? 5'd16 : 5'd24;
  end

  assign wreq_valid = slot_state[fill_slot] == SLOT_REQUEST;

  // Fetch side signals used by the slot bookkeeping
  fetch_state_t fetch_state;
  logic         fetch_slot;
  logic         fetch_start;
  logic         fetch_done;
  logic         start_slot;

  // Slot bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      fill_slot     <= 1'b0;
    end else begin

      // Take a new job into a free slot
      if (job_take) begin
        logic target;
        target = (slot_state[0] == SLOT_FREE) ? 1'b0 : 1'b1;
        fill_slot               <= target;
        slot_state[target]      <= SLOT_CURRENT;
        slot_job[target]        <= job;
        slot_rows[target]       <= '0;
        slot_beats[target]      <= '0;
        slot_error[target]      <= '0;
      end

      // Count current rows, then ask for the window
      if (!job_take && slot_state[fill_slot] == SLOT_CURRENT) begin
        if (cur_valid) begin
          slot_rows[fill_slot] <= slot_rows[fill_slot] + 5'd1;
        end
        if (slot_rows[fill_slot] + 5'(cur_valid) == rows_needed) begin
          slot_state[fill_slot] <= SLOT_REQUEST;
        end
      end

      if (slot_state[fill_slot] == SLOT_REQUEST && wreq_ready) begin
        slot_state[fill_slot] <= SLOT_WINDOW;
      end

      // Count window beats and collect their error flags
      if (slot_state[fill_slot] == SLOT_WINDOW) begin
        if (wret_valid) begin
          slot_beats[fill_slot] <= slot_beats[fill_slot] + 7'd1;
          slot_error[fill_slot] <= slot_error[fill_slot] | wret_err;
        end
        if (slot_beats[fill_slot] + 7'(wret_valid) == beats_needed) begin
          slot_state[fill_slot] <= SLOT_READY;
        end
      end

      // Hand slots to the fetch side and take them back
      if (fetch_start) begin
        slot_state[start_slot] <= SLOT_RUN;
      end
      if (fetch_done) begin
        slot_state[fetch_slot] <= SLOT_FREE;
      end
    end
  end

  // Buffer memories, two banks of 64 bits. Window beats go to both banks,
  // current rows put their low half in bank 0 and their high half in bank 1.
  // Reads and writes always address different job slots, so synthesis is
  // told not to build read-before-write logic around the memories.
  (* no_rw_check *) logic [63:0] bank0 [512];
  (* no_rw_check *) logic [63:0] bank1 [512];
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data0, write_data1;

  always_comb begin
    if (slot_state[fill_slot] == SLOT_CURRENT && !job_take) begin
      write_enable  = cur_valid;
      write_address = {1'b1, 3'b000, fill_slot, cur_row};
      write_data0   = cur_data[63:0];
      write_data1   = cur_data[127:64];
    end else begin
      write_enable  = wret_valid && slot_state[fill_slot] == SLOT_WINDOW;
      write_address = {1'b0, fill_slot, wret_row, wret_beat[1:0]};
      write_data0   = wret_data;
      write_data1   = wret_data;
    end
  end

  logic [8:0]  read_address0, read_address1;
  logic [8:0]  read_address0_q, read_address1_q;
  logic [63:0] read_data0, read_data1;

  // Register the read addresses to keep the schedule logic off the memory path
  always_ff @(posedge clk) begin
    read_address0_q <= read_address0;
    read_address1_q <= read_address1;
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      bank0[write_address] <= write_data0;
      bank1[write_address] <= write_data1;
    end
    read_data0 <= bank0[read_address0_q];
    read_data1 <= bank1[read_address1_q];
  end

  // Result accounting: a job may start only when its result is sure to
  // find the output register free, so nothing downstream ever stalls.
  logic [1:0] jobs_in_flight;
  logic       job_finished;
  logic       may_start;

  assign may_start = 2'(res_valid) + jobs_in_flight <= 2'd1;

  // Fetch sequencer. It runs five cycles ahead of the compute side, and each
  // period fetches the group that the compute side slides in the next period.
  logic [6:0] fetch_group;
  logic [3:0] fetch_cycle;
  logic [3:0] fetch_left;
  logic       fetch_mid;
  logic [1:0] fetch_shift;
  logic       period_end;
  logic       last_group;
  logic       ready_slot;
  logic       start_allowed;

  assign period_end = fetch_left == 4'd0;
  assign fetch_done = fetch_state == FETCH_RUN && period_end && last_group;

  // Registered start conditions. A slot that turns ready or a result that
  // leaves is seen one cycle late, and no condition can turn false in
  // between, because only a start or a finished job changes them.
  always_ff @(posedge clk) begin
    start_allowed <= !rst && may_start &&
                     (slot_state[0] == SLOT_READY || slot_state[1] == SLOT_READY);
    ready_slot    <= slot_state[0] != SLOT_READY;
  end

  logic fetch_boundary;
  assign fetch_boundary = fetch_state == FETCH_IDLE ||
                          (period_end && (fetch_state == FETCH_TAIL || last_group));
  assign fetch_start = fetch_boundary && start_allowed;
  assign start_slot  = ready_slot;

  // Compute descriptor of the period: the group fetched in the period before
  logic       compute_valid;
  logic       compute_slot;
  logic       compute_mid;
  logic [6:0] compute_group;

  function automatic logic [3:0] period_left(input logic mid, input logic [6:0] group);
    if (mid && (group == 7'd0 || group == 7'd9)) begin
      return 4'd11;
    end
    return 4'd8;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state   <= FETCH_IDLE;
      fetch_cycle   <= '0;
      fetch_left    <= 4'd8;
      compute_valid <= 1'b0;
      last_group    <= 1'b0;
    end else begin
      fetch_cycle <= fetch_cycle + 4'd1;
      fetch_left  <= fetch_left - 4'd1;

      if (fetch_start) begin
        fetch_state   <= FETCH_RUN;
        fetch_slot    <= start_slot;
        fetch_mid     <= slot_mid[start_slot];
        fetch_shift   <= slot_job[start_slot].win_shift;
        fetch_group   <= '0;
        fetch_cycle   <= '0;
        fetch_left    <= period_left(slot_mid[start_slot], 7'd0);
        last_group    <= 1'b0;
        compute_valid <= fetch_state == FETCH_RUN;
        compute_slot  <= fetch_slot;
        compute_mid   <= fetch_mid;
        compute_group <= fetch_group;
      end else if (fetch_state == FETCH_IDLE) begin
        fetch_cycle   <= '0;
        fetch_left    <= 4'd8;
        compute_valid <= 1'b0;
      end else if (period_end) begin
        fetch_cycle   <= '0;
        compute_valid <= fetch_state == FETCH_RUN;
        compute_slot  <= fetch_slot;
        compute_mid   <= fetch_mid;
        compute_group <= fetch_group;
        if (fetch_state == FETCH_TAIL) begin
          fetch_state <= FETCH_IDLE;
        end else if (last_group) begin
          fetch_state <= FETCH_TAIL;
          fetch_left  <= 4'd8;
        end else begin
          fetch_group <= fetch_group + 7'd1;
          fetch_left  <= period_left(fetch_mid, fetch_group + 7'd1);
          last_group  <= fetch_mid ? fetch_group == 7'd16 : fetch_group == 7'd70;
        end
      end
    end
  end

  // Read schedule of one period
  typedef struct packed {
    logic       valid;
    logic       bank;
    logic       emit;
    logic       chain_a;
    logic       chain_b;
  } window_token_t;

  typedef struct packed {
    logic       valid;
    logic       bank;
    logic [1:0] target;
  } current_token_t;

  window_token_t  window_token;
  current_token_t current_token;

  logic [3:0] full_r, full_oy;
  logic       mid_pass;
  logic [3:0] mid_oy;
  logic [4:0] window_row;
  logic [1:0] window_beat;
  logic [3:0] current_row;
  logic [1:0] row_in_group;

  assign row_in_group = 2'(fetch_cycle / 4'd3);
  assign full_r   = {1'b0, fetch_group[2:0]};
  assign full_oy  = fetch_group[6:3];
  assign mid_pass = fetch_group >= 7'd9;
  assign mid_oy   = mid_pass ? 4'(fetch_group - 7'd9) : fetch_group[3:0];

  always_comb begin
    window_token  = '0;
    current_token = '0;
    window_row    = '0;
    window_beat   = '0;
    current_row   = '0;

    if (fetch_state == FETCH_RUN) begin
      if (!fetch_mid) begin
        if (fetch_cycle < 4'd8) begin
          window_token.valid = 1'b1;
          window_beat        = fetch_cycle[1:0];
          window_row         = 5'(full_oy) + 5'(full_r) + (fetch_cycle[2] ? 5'd8 : 5'd0);
        end
        if (fetch_cycle < 4'd4) begin
          current_token.valid  = 1'b1;
          current_token.bank   = fetch_cycle[0];
          current_token.target = fetch_cycle[1:0];
          current_row          = full_r + (fetch_cycle[1] ? 4'd8 : 4'd0);
        end
        window_token.bank    = (fetch_cycle < 4'd4) ? !fetch_cycle[0] : 1'b0;
        window_token.emit    = window_beat != 2'd0;
        window_token.chain_a = window_beat == 2'd1 || window_beat == 2'd2;
        window_token.chain_b = window_beat == 2'd1 || window_beat == 2'd3;
      end else begin
        if (mid_oy == 4'd0) begin
          window_token.valid = 1'b1;
          window_beat        = 2'(fetch_cycle % 4'd3);
          window_row         = {2'b00, mid_pass, row_in_group};
          if (fetch_cycle < 4'd4) begin
            current_token.valid  = 1'b1;
            current_token.bank   = 1'b0;
            current_token.target = fetch_cycle[1:0];
            current_row          = {1'b0, mid_pass, fetch_cycle[1:0]};
          end
        end else if (fetch_cycle < 4'd3) begin
          window_token.valid = 1'b1;
          window_beat        = fetch_cycle[1:0];
          window_row         = 5'(mid_oy) + 5'd3 + (mid_pass ? 5'd4 : 5'd0);
        end
        window_token.bank    = 1'b1;
        window_token.emit    = window_beat != 2'd0;
        window_token.chain_a = window_beat == 2'd1;
        window_token.chain_b = window_beat == 2'd2;
      end
    end
  end

  logic [8:0] window_address, current_address;
  assign window_address  = {1'b0, fetch_slot, window_row, window_beat};
  assign current_address = {1'b1, 3'b000, fetch_slot, current_row};

  always_comb begin
    read_address0 = window_address;
    read_address1 = window_address;
    if (current_token.valid) begin
      if (current_token.bank) begin
        read_address1 = current_address;
      end else begin
        read_address0 = current_address;
      end
    end
  end

  // Read pipeline: address register, memory, fabric register, realigner,
  // staging
  window_token_t  [3:0] window_token_pipe;
  current_token_t [3:0] current_token_pipe;
  logic [1:0]     shift_pipe [4];
  logic [63:0]    data0_q, data1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        window_token_pipe[stage]  <= '0;
        current_token_pipe[stage] <= '0;
      end
    end else begin
      window_token_pipe[0]  <= window_token;
      current_token_pipe[0] <= current_token;
      for (int stage = 1; stage < 4; stage++) begin
        window_token_pipe[stage]  <= window_token_pipe[stage-1];
        current_token_pipe[stage] <= current_token_pipe[stage-1];
      end
    end
    shift_pipe[0] <= fetch_shift;
    for (int stage = 1; stage < 4; stage++) begin
      shift_pipe[stage] <= shift_pipe[stage-1];
    end
    data0_q <= read_data0;
    data1_q <= read_data1;
  end

  // Realign window beats by the byte offset of the window's left edge
  logic [63:0] window_beat_data, previous_beat, aligned_beat;
  logic [63:0] current_half;
  logic [127:0] beat_pair;

  assign window_beat_data = window_token_pipe[2].bank ? data1_q : data0_q;
  assign beat_pair        = {window_beat_data, previous_beat};

  always_ff @(posedge clk) begin
    if (window_token_pipe[2].valid) begin
      previous_beat <= window_beat_data;
    end
    aligned_beat <= beat_pair[8*shift_pipe[2] +: 64];
    current_half <= current_token_pipe[2].bank ? data1_q : data0_q;
  end

  // Staging chains: chain A carries the first two aligned beats of a row
  // and chain B the third, so both step sizes share one fixed wiring.
  logic [63:0] chain_a [4];
  logic [63:0] chain_b [4];
  logic [63:0] current_stage [4];

  always_ff @(posedge clk) begin
    if (window_token_pipe[3].valid && window_token_pipe[3].emit) begin
      if (window_token_pipe[3].chain_a) begin
        chain_a[0] <= chain_a[1];
        chain_a[1] <= chain_a[2];
        chain_a[2] <= chain_a[3];
        chain_a[3] <= aligned_beat;
      end
      if (window_token_pipe[3].chain_b) begin
        chain_b[0] <= chain_b[1];
        chain_b[1] <= chain_b[2];
        chain_b[2] <= chain_b[3];
        chain_b[3] <= aligned_beat;
      end
    end
    if (current_token_pipe[3].valid) begin
      current_stage[current_token_pipe[3].target] <= current_half;
    end
  end

  // Compute view: the period timing delayed by five cycles
  localparam int LAG = 5;

  logic [LAG-1:0] lag_period_end;
  logic [LAG-1:0] lag_valid;
  logic [LAG-1:0] lag_slot;
  logic [LAG-1:0] lag_mid;
  logic [LAG-1:0] lag_current_load;
  logic [6:0]     lag_group [LAG];
  logic [3:0]     lag_cycle [LAG];
  logic           current_load;

  assign current_load = fetch_state == FETCH_RUN &&
                        (!fetch_mid || fetch_group == 7'd0 || fetch_group == 7'd9);

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_valid      <= '0;
      lag_period_end <= '0;
    end else begin
      lag_valid      <= {lag_valid[LAG-2:0], compute_valid && fetch_state != FETCH_IDLE};
      lag_period_end <= {lag_period_end[LAG-2:0], fetch_state != FETCH_IDLE && period_end};
    end
    lag_slot         <= {lag_slot[LAG-2:0], compute_slot};
    lag_mid          <= {lag_mid[LAG-2:0], compute_mid};
    lag_current_load <= {lag_current_load[LAG-2:0], current_load && period_end};
    lag_group[0]     <= compute_group;
    lag_cycle[0]     <= fetch_cycle;
    for (int stage = 1; stage < LAG; stage++) begin
      lag_group[stage] <= lag_group[stage-1];
      lag_cycle[stage] <= lag_cycle[stage-1];
    end
  end

  // Job details kept per slot for the compute side
  lane_job_t [1:0] compute_job;
  logic [1:0] compute_error [2];

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      compute_job[start_slot]   <= slot_job[start_slot];
      compute_error[start_slot] <= slot_error[start_slot];
    end
  end

  // Job accounting
  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_in_flight <= '0;
    end else begin
      jobs_in_flight <= jobs_in_flight + 2'(fetch_start) - 2'(job_finished);
    end
  end

  me_lane_engine #(
    .VARIANT (VARIANT)
  ) engine (
    .clk           (clk),
    .rst           (rst),
    .period_valid  (lag_valid[LAG-1]),
    .period_end    (lag_period_end[LAG-1]),
    .period_cycle  (lag_cycle[LAG-1]),
    .period_group  (lag_group[LAG-1]),
    .period_mid    (lag_mid[LAG-1]),
    .period_slot   (lag_slot[LAG-1]),
    .current_load  (lag_current_load[LAG-1]),
    .chain_a       (chain_a),
    .chain_b       (chain_b),
    .current_stage (current_stage),
    .job_info      (compute_job),
    .job_error     (compute_error),
    .result_valid  (job_finished),
    .result        (res)
  );

  // Output handshake on the engine's result register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (job_finished) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^wret_beat[5:2];

endmodule
